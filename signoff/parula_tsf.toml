include = ["signoff/parula_tsf.limits.toml", "signoff/parula_tsf.power.toml"]
design = "design.json"

[files]
synth = "build/parula_tsf/1_synth.v"
def = "build/parula_tsf/9_final.def"
gds = "build/parula_tsf/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/parula_tsf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parula_tsf.shift.sdc"]

# budgets of the ports that the specification leaves to the block
# The core reset counts as the hits and the AXI reset as the AXI port. Scan ports are idle in
# the functional mode, and every port gets a fifth of the tester's period in the shift mode.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.432]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.768]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hardened partitions, by the hand-off that the top was built on (make parula_tsf-views)
[[macro]]
name = "tsf_slice"
lef = "build/parula_tsf/views/tsf_slice/tsf_slice.lef"
gds = "build/parula_tsf/views/tsf_slice/tsf_slice.gds"
lib = { slow = "build/parula_tsf/views/tsf_slice/tsf_slice_SS.lib", typical = "build/parula_tsf/views/tsf_slice/tsf_slice_TT.lib", fast = "build/parula_tsf/views/tsf_slice/tsf_slice_FF.lib" }

[[macro]]
name = "tsf_aligner"
lef = "build/parula_tsf/views/tsf_aligner/tsf_aligner.lef"
gds = "build/parula_tsf/views/tsf_aligner/tsf_aligner.gds"
lib = { slow = "build/parula_tsf/views/tsf_aligner/tsf_aligner_SS.lib", typical = "build/parula_tsf/views/tsf_aligner/tsf_aligner_TT.lib", fast = "build/parula_tsf/views/tsf_aligner/tsf_aligner_FF.lib" }

# memories inside the partitions, with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and its chains stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose low bit is 0, as the interface states in its section AXI4-Lite behaviour"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole words and address bits 1:0 are ignored, as the interface states in its section Register map"
