include = "signoff/tsf_slice.limits.toml"
design = "designs/tsf_slice.json"

[files]
synth = "build/tsf_slice/1_synth.v"
def = "build/tsf_slice/9_final.def"
gds = "build/tsf_slice/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_slice.shift.sdc"]

# port budgets of the integration notes, section Partition budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "map_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = "map_last"
modes = ["func", "shift"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = "map_bits"
modes = ["func", "shift"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "cfg_threshold4"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "cfg_mask_count"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "mask_wr_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "mask_wr_index"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "mask_wr_data"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "res_valid"
modes = ["func", "shift"]
output_ns = [-0.040, 0.500]

[[timing.port]]
name = "res_data"
modes = ["func", "shift"]
output_ns = [-0.040, 0.500]

[[timing.port]]
name = "res_shift"
modes = ["func", "shift"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "mask_wr_done"
modes = ["func", "shift"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["map_bits[0]", "map_bits[18]", "map_bits[19]", "map_bits[20]", "map_bits[21]", "map_bits[39]",
         "map_bits[40]", "map_bits[58]", "map_bits[59]", "map_bits[60]", "map_bits[61]", "map_bits[79]"]
reason = "map wires that no compare window reads, as the specification's section Slice, Windows lists them"
