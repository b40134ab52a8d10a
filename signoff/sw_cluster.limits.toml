kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ingress*", "egress*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ingress_gbps"
min = 64.0

[[goal]]
figure = "bench_egress_gbps"
min = 64.0

[[goal]]
figure = "bench_slowest_output_vectors_per_cycle"
min = 1.0

# outline at RTL freeze: four tile columns and two rows at 46%, 12 um channels, south strip
[[goal]]
figure = "die_area_um2"
max = 259000
