include = "signoff/tsf_aligner.limits.toml"
design = "designs/tsf_aligner.json"

[files]
synth = "build/tsf_aligner/1_synth.v"
def = "build/tsf_aligner/9_final.def"
gds = "build/tsf_aligner/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsf_aligner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_aligner.shift.sdc"]

# port budgets of the integration notes, section Partition budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "xing_*"
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]
name = "map_bits"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "map_valid"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "map_last"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "map_xing"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
