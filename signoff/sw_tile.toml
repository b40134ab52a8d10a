include = "signoff/sw_tile.limits.toml"
design = "designs/sw_tile.json"

[files]
synth = "build/sw_tile/synth/sw_tile.v"
def = "build/sw_tile/final.def"
gds = "build/sw_tile/results/asap7/sw_tile/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sw_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sw_tile.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The tile's share of each mesh link and ring hop, kept at the same figures
# while the clock is slowed for shift. Outputs hold their value 25 ps past the
# mean clock arrival, and inputs count on it.
# A ring hop is one tile pitch, so the ring inputs take 400 ps of the cycle.
[[timing.port]]
name = ["config_in_*"]
modes = ["func", "shift"]
input_ns = [0.025, 0.60]

[[timing.port]]
name = ["north_*", "east_*", "south_*", "west_*", "config_out_*", "rst_n", "config_rst_n", "tile_id*"]
modes = ["func", "shift"]
input_ns = [0.025, 0.70]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow"
