# Parula-TSF top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.959
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.918
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.432]

[[timing.port]]
name = "xing_*"
modes = ["func"]
input_ns = [0.0, 0.432]

[[timing.port]]
name = "seg_*"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.768]
output_ns = [0.0, 0.768]

[[goal]]
figure = "bench_pass_cycles"
max = 208

[[goal]]
figure = "die_area_um2"
max = 80100
