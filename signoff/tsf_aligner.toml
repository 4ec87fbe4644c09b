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
name = "hit_valid"
modes = ["func", "shift"]
input_ns = [-0.020, 0.660]

[[timing.port]]
name = "hit_data"
modes = ["func", "shift"]
input_ns = [-0.020, 0.660]

[[timing.port]]
name = "xing_strobe"
modes = ["func", "shift"]
input_ns = [-0.020, 0.660]

[[timing.port]]
name = "xing_number"
modes = ["func", "shift"]
input_ns = [-0.020, 0.660]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "cal_wr_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "cal_wr_index"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "cal_wr_data"
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = "cal_rd_index"
modes = ["func", "shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "count_select"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "cal_rd_data"
modes = ["func", "shift"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "count_value"
modes = ["func", "shift"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "aligned"
modes = ["func", "shift"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "map_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "map_last"
modes = ["func", "shift"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "map_xing"
modes = ["func", "shift"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "map_bits"
modes = ["func", "shift"]
output_ns = [-0.025, 0.470]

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
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["map_bits[0]", "map_bits[1]", "map_bits[20]", "map_bits[21]", "map_bits[40]", "map_bits[41]",
         "map_bits[60]", "map_bits[61]", "map_bits[258]", "map_bits[259]", "map_bits[278]", "map_bits[279]",
         "map_bits[298]", "map_bits[299]", "map_bits[318]", "map_bits[319]"]
reason = "cells beyond the superlayer's edges, which the specification's section Aligner, Maps to the slices sets to 0"
