include = "signoff/sw_cluster.limits.toml"
design = "designs/sw_cluster_eco.json"
patience = 3

[vars]
tile = "build/sw_tile/views"

# The changed top is the base's routed top with the metal-only change of
# eco/, and the equivalence check compares it with the patched copy's
# synthesis.
[files]
synth = "build/sw_cluster_eco/synth/sw_cluster.v"
def = "build/sw_cluster_eco/eco.def"
gds = "build/sw_cluster_eco/eco.gds"

[frozen]
start = "build/sw_cluster/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "the change is made in metal only, on the spare cells of the base, so every cell, fill cell and pin of the base stays where it is"

# The base has two TIEHI spares with no connection, which the change joins, and
# the frozen check counts them in cells_added. The change itself adds no cell.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The identification register joins 57 spares and 6 delay spares, and the
# router takes up 125 nets for it, the clock tap and the chain's restitch
# among them. The ceiling allows for held neighbours that the router releases
# beside a new wire (ECO_RELEASE_UM), and stops a change that reroutes wider.
[[goal]]
figure = "nets_rerouted"
max = 150

[[macro]]
name = "sw_tile"
lef = "$tile/sw_tile.lef"
gds = "build/sw_tile/results/asap7/sw_tile/base/6_final.gds"
lib = { slow = "$tile/sw_tile_slow.lib", typical = "$tile/sw_tile_typical.lib", fast = "$tile/sw_tile_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["build/sw_cluster_eco/src/tb/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sw_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sw_cluster.sdc"]

# Every port keeps its delays in both modes, so that each mode times every path.
[[timing.port]]
name = ["ingress*", "egress*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are put in by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the fabric reset pin is asynchronous and enters only the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay out of the chains, so shift mode sees the same two-flop path"

# Bump sites of the accelerator, each rail on a 50 um pitch (scripts/bump_sources.py).
[power]
sources.VDD = [
  ["M9", 30.45, 18.00], ["M9", 30.45, 25.00], ["M9", 30.45, 32.00],
  ["M9", 30.45, 68.00], ["M9", 30.45, 75.00], ["M9", 30.45, 82.00],
  ["M9", 30.45, 118.00], ["M9", 30.45, 125.00], ["M9", 30.45, 132.00],
  ["M9", 30.45, 168.00], ["M9", 30.45, 175.00], ["M9", 30.45, 182.00],
  ["M9", 30.45, 218.00], ["M9", 30.45, 225.00], ["M9", 30.45, 232.00],
  ["M9", 30.45, 268.00], ["M9", 30.45, 275.00], ["M9", 30.45, 282.00],
  ["M9", 30.45, 318.00], ["M9", 30.45, 325.00], ["M9", 30.45, 332.00],
  ["M9", 80.45, 18.00], ["M9", 80.45, 25.00], ["M9", 80.45, 32.00],
  ["M9", 80.45, 68.00], ["M9", 80.45, 75.00], ["M9", 80.45, 82.00],
  ["M9", 80.45, 118.00], ["M9", 80.45, 125.00], ["M9", 80.45, 132.00],
  ["M9", 80.45, 168.00], ["M9", 80.45, 175.00], ["M9", 80.45, 182.00],
  ["M9", 80.45, 218.00], ["M9", 80.45, 225.00], ["M9", 80.45, 232.00],
  ["M9", 80.45, 268.00], ["M9", 80.45, 275.00], ["M9", 80.45, 282.00],
  ["M9", 80.45, 318.00], ["M9", 80.45, 325.00], ["M9", 80.45, 332.00],
  ["M9", 130.45, 18.00], ["M9", 130.45, 25.00], ["M9", 130.45, 32.00],
  ["M9", 130.45, 68.00], ["M9", 130.45, 75.00], ["M9", 130.45, 82.00],
  ["M9", 130.45, 118.00], ["M9", 130.45, 125.00], ["M9", 130.45, 132.00],
  ["M9", 130.45, 168.00], ["M9", 130.45, 175.00], ["M9", 130.45, 182.00],
  ["M9", 130.45, 218.00], ["M9", 130.45, 225.00], ["M9", 130.45, 232.00],
  ["M9", 130.45, 268.00], ["M9", 130.45, 275.00], ["M9", 130.45, 282.00],
  ["M9", 130.45, 318.00], ["M9", 130.45, 325.00], ["M9", 130.45, 332.00],
  ["M9", 180.45, 18.00], ["M9", 180.45, 25.00], ["M9", 180.45, 32.00],
  ["M9", 180.45, 68.00], ["M9", 180.45, 75.00], ["M9", 180.45, 82.00],
  ["M9", 180.45, 118.00], ["M9", 180.45, 125.00], ["M9", 180.45, 132.00],
  ["M9", 180.45, 168.00], ["M9", 180.45, 175.00], ["M9", 180.45, 182.00],
  ["M9", 180.45, 218.00], ["M9", 180.45, 225.00], ["M9", 180.45, 232.00],
  ["M9", 180.45, 268.00], ["M9", 180.45, 275.00], ["M9", 180.45, 282.00],
  ["M9", 180.45, 318.00], ["M9", 180.45, 325.00], ["M9", 180.45, 332.00],
  ["M9", 230.45, 18.00], ["M9", 230.45, 25.00], ["M9", 230.45, 32.00],
  ["M9", 230.45, 68.00], ["M9", 230.45, 75.00], ["M9", 230.45, 82.00],
  ["M9", 230.45, 118.00], ["M9", 230.45, 125.00], ["M9", 230.45, 132.00],
  ["M9", 230.45, 168.00], ["M9", 230.45, 175.00], ["M9", 230.45, 182.00],
  ["M9", 230.45, 218.00], ["M9", 230.45, 225.00], ["M9", 230.45, 232.00],
  ["M9", 230.45, 268.00], ["M9", 230.45, 275.00], ["M9", 230.45, 282.00],
  ["M9", 230.45, 318.00], ["M9", 230.45, 325.00], ["M9", 230.45, 332.00],
  ["M9", 280.45, 18.00], ["M9", 280.45, 25.00], ["M9", 280.45, 32.00],
  ["M9", 280.45, 68.00], ["M9", 280.45, 75.00], ["M9", 280.45, 82.00],
  ["M9", 280.45, 118.00], ["M9", 280.45, 125.00], ["M9", 280.45, 132.00],
  ["M9", 280.45, 168.00], ["M9", 280.45, 175.00], ["M9", 280.45, 182.00],
  ["M9", 280.45, 218.00], ["M9", 280.45, 225.00], ["M9", 280.45, 232.00],
  ["M9", 280.45, 268.00], ["M9", 280.45, 275.00], ["M9", 280.45, 282.00],
  ["M9", 280.45, 318.00], ["M9", 280.45, 325.00], ["M9", 280.45, 332.00],
  ["M9", 330.45, 18.00], ["M9", 330.45, 25.00], ["M9", 330.45, 32.00],
  ["M9", 330.45, 68.00], ["M9", 330.45, 75.00], ["M9", 330.45, 82.00],
  ["M9", 330.45, 118.00], ["M9", 330.45, 125.00], ["M9", 330.45, 132.00],
  ["M9", 330.45, 168.00], ["M9", 330.45, 175.00], ["M9", 330.45, 182.00],
  ["M9", 330.45, 218.00], ["M9", 330.45, 225.00], ["M9", 330.45, 232.00],
  ["M9", 330.45, 268.00], ["M9", 330.45, 275.00], ["M9", 330.45, 282.00],
  ["M9", 330.45, 318.00], ["M9", 330.45, 325.00], ["M9", 330.45, 332.00],
  ["M9", 380.45, 18.00], ["M9", 380.45, 25.00], ["M9", 380.45, 32.00],
  ["M9", 380.45, 68.00], ["M9", 380.45, 75.00], ["M9", 380.45, 82.00],
  ["M9", 380.45, 118.00], ["M9", 380.45, 125.00], ["M9", 380.45, 132.00],
  ["M9", 380.45, 168.00], ["M9", 380.45, 175.00], ["M9", 380.45, 182.00],
  ["M9", 380.45, 218.00], ["M9", 380.45, 225.00], ["M9", 380.45, 232.00],
  ["M9", 380.45, 268.00], ["M9", 380.45, 275.00], ["M9", 380.45, 282.00],
  ["M9", 380.45, 318.00], ["M9", 380.45, 325.00], ["M9", 380.45, 332.00],
  ["M9", 430.45, 18.00], ["M9", 430.45, 25.00], ["M9", 430.45, 32.00],
  ["M9", 430.45, 68.00], ["M9", 430.45, 75.00], ["M9", 430.45, 82.00],
  ["M9", 430.45, 118.00], ["M9", 430.45, 125.00], ["M9", 430.45, 132.00],
  ["M9", 430.45, 168.00], ["M9", 430.45, 175.00], ["M9", 430.45, 182.00],
  ["M9", 430.45, 218.00], ["M9", 430.45, 225.00], ["M9", 430.45, 232.00],
  ["M9", 430.45, 268.00], ["M9", 430.45, 275.00], ["M9", 430.45, 282.00],
  ["M9", 430.45, 318.00], ["M9", 430.45, 325.00], ["M9", 430.45, 332.00],
  ["M9", 480.45, 18.00], ["M9", 480.45, 25.00], ["M9", 480.45, 32.00],
  ["M9", 480.45, 68.00], ["M9", 480.45, 75.00], ["M9", 480.45, 82.00],
  ["M9", 480.45, 118.00], ["M9", 480.45, 125.00], ["M9", 480.45, 132.00],
  ["M9", 480.45, 168.00], ["M9", 480.45, 175.00], ["M9", 480.45, 182.00],
  ["M9", 480.45, 218.00], ["M9", 480.45, 225.00], ["M9", 480.45, 232.00],
  ["M9", 480.45, 268.00], ["M9", 480.45, 275.00], ["M9", 480.45, 282.00],
  ["M9", 480.45, 318.00], ["M9", 480.45, 325.00], ["M9", 480.45, 332.00],
  ["M9", 530.45, 18.00], ["M9", 530.45, 25.00], ["M9", 530.45, 32.00],
  ["M9", 530.45, 68.00], ["M9", 530.45, 75.00], ["M9", 530.45, 82.00],
  ["M9", 530.45, 118.00], ["M9", 530.45, 125.00], ["M9", 530.45, 132.00],
  ["M9", 530.45, 168.00], ["M9", 530.45, 175.00], ["M9", 530.45, 182.00],
  ["M9", 530.45, 218.00], ["M9", 530.45, 225.00], ["M9", 530.45, 232.00],
  ["M9", 530.45, 268.00], ["M9", 530.45, 275.00], ["M9", 530.45, 282.00],
  ["M9", 530.45, 318.00], ["M9", 530.45, 325.00], ["M9", 530.45, 332.00],
  ["M9", 580.45, 18.00], ["M9", 580.45, 25.00], ["M9", 580.45, 32.00],
  ["M9", 580.45, 68.00], ["M9", 580.45, 75.00], ["M9", 580.45, 82.00],
  ["M9", 580.45, 118.00], ["M9", 580.45, 125.00], ["M9", 580.45, 132.00],
  ["M9", 580.45, 168.00], ["M9", 580.45, 175.00], ["M9", 580.45, 182.00],
  ["M9", 580.45, 218.00], ["M9", 580.45, 225.00], ["M9", 580.45, 232.00],
  ["M9", 580.45, 268.00], ["M9", 580.45, 275.00], ["M9", 580.45, 282.00],
  ["M9", 580.45, 318.00], ["M9", 580.45, 325.00], ["M9", 580.45, 332.00],
  ["M9", 630.45, 18.00], ["M9", 630.45, 25.00], ["M9", 630.45, 32.00],
  ["M9", 630.45, 68.00], ["M9", 630.45, 75.00], ["M9", 630.45, 82.00],
  ["M9", 630.45, 118.00], ["M9", 630.45, 125.00], ["M9", 630.45, 132.00],
  ["M9", 630.45, 168.00], ["M9", 630.45, 175.00], ["M9", 630.45, 182.00],
  ["M9", 630.45, 218.00], ["M9", 630.45, 225.00], ["M9", 630.45, 232.00],
  ["M9", 630.45, 268.00], ["M9", 630.45, 275.00], ["M9", 630.45, 282.00],
  ["M9", 630.45, 318.00], ["M9", 630.45, 325.00], ["M9", 630.45, 332.00],
  ["M9", 680.45, 18.00], ["M9", 680.45, 25.00], ["M9", 680.45, 32.00],
  ["M9", 680.45, 68.00], ["M9", 680.45, 75.00], ["M9", 680.45, 82.00],
  ["M9", 680.45, 118.00], ["M9", 680.45, 125.00], ["M9", 680.45, 132.00],
  ["M9", 680.45, 168.00], ["M9", 680.45, 175.00], ["M9", 680.45, 182.00],
  ["M9", 680.45, 218.00], ["M9", 680.45, 225.00], ["M9", 680.45, 232.00],
  ["M9", 680.45, 268.00], ["M9", 680.45, 275.00], ["M9", 680.45, 282.00],
  ["M9", 680.45, 318.00], ["M9", 680.45, 325.00], ["M9", 680.45, 332.00],
]
sources.VSS = [
  ["M9", 17.95, 43.00], ["M9", 17.95, 50.00], ["M9", 17.95, 57.00],
  ["M9", 17.95, 93.00], ["M9", 17.95, 100.00], ["M9", 17.95, 107.00],
  ["M9", 17.95, 143.00], ["M9", 17.95, 150.00], ["M9", 17.95, 157.00],
  ["M9", 17.95, 193.00], ["M9", 17.95, 200.00], ["M9", 17.95, 207.00],
  ["M9", 17.95, 243.00], ["M9", 17.95, 250.00], ["M9", 17.95, 257.00],
  ["M9", 17.95, 293.00], ["M9", 17.95, 300.00], ["M9", 17.95, 307.00],
  ["M9", 67.95, 43.00], ["M9", 67.95, 50.00], ["M9", 67.95, 57.00],
  ["M9", 67.95, 93.00], ["M9", 67.95, 100.00], ["M9", 67.95, 107.00],
  ["M9", 67.95, 143.00], ["M9", 67.95, 150.00], ["M9", 67.95, 157.00],
  ["M9", 67.95, 193.00], ["M9", 67.95, 200.00], ["M9", 67.95, 207.00],
  ["M9", 67.95, 243.00], ["M9", 67.95, 250.00], ["M9", 67.95, 257.00],
  ["M9", 67.95, 293.00], ["M9", 67.95, 300.00], ["M9", 67.95, 307.00],
  ["M9", 117.95, 43.00], ["M9", 117.95, 50.00], ["M9", 117.95, 57.00],
  ["M9", 117.95, 93.00], ["M9", 117.95, 100.00], ["M9", 117.95, 107.00],
  ["M9", 117.95, 143.00], ["M9", 117.95, 150.00], ["M9", 117.95, 157.00],
  ["M9", 117.95, 193.00], ["M9", 117.95, 200.00], ["M9", 117.95, 207.00],
  ["M9", 117.95, 243.00], ["M9", 117.95, 250.00], ["M9", 117.95, 257.00],
  ["M9", 117.95, 293.00], ["M9", 117.95, 300.00], ["M9", 117.95, 307.00],
  ["M9", 167.95, 43.00], ["M9", 167.95, 50.00], ["M9", 167.95, 57.00],
  ["M9", 167.95, 93.00], ["M9", 167.95, 100.00], ["M9", 167.95, 107.00],
  ["M9", 167.95, 143.00], ["M9", 167.95, 150.00], ["M9", 167.95, 157.00],
  ["M9", 167.95, 193.00], ["M9", 167.95, 200.00], ["M9", 167.95, 207.00],
  ["M9", 167.95, 243.00], ["M9", 167.95, 250.00], ["M9", 167.95, 257.00],
  ["M9", 167.95, 293.00], ["M9", 167.95, 300.00], ["M9", 167.95, 307.00],
  ["M9", 217.95, 43.00], ["M9", 217.95, 50.00], ["M9", 217.95, 57.00],
  ["M9", 217.95, 93.00], ["M9", 217.95, 100.00], ["M9", 217.95, 107.00],
  ["M9", 217.95, 143.00], ["M9", 217.95, 150.00], ["M9", 217.95, 157.00],
  ["M9", 217.95, 193.00], ["M9", 217.95, 200.00], ["M9", 217.95, 207.00],
  ["M9", 217.95, 243.00], ["M9", 217.95, 250.00], ["M9", 217.95, 257.00],
  ["M9", 217.95, 293.00], ["M9", 217.95, 300.00], ["M9", 217.95, 307.00],
  ["M9", 267.95, 43.00], ["M9", 267.95, 50.00], ["M9", 267.95, 57.00],
  ["M9", 267.95, 93.00], ["M9", 267.95, 100.00], ["M9", 267.95, 107.00],
  ["M9", 267.95, 143.00], ["M9", 267.95, 150.00], ["M9", 267.95, 157.00],
  ["M9", 267.95, 193.00], ["M9", 267.95, 200.00], ["M9", 267.95, 207.00],
  ["M9", 267.95, 243.00], ["M9", 267.95, 250.00], ["M9", 267.95, 257.00],
  ["M9", 267.95, 293.00], ["M9", 267.95, 300.00], ["M9", 267.95, 307.00],
  ["M9", 317.95, 43.00], ["M9", 317.95, 50.00], ["M9", 317.95, 57.00],
  ["M9", 317.95, 93.00], ["M9", 317.95, 100.00], ["M9", 317.95, 107.00],
  ["M9", 317.95, 143.00], ["M9", 317.95, 150.00], ["M9", 317.95, 157.00],
  ["M9", 317.95, 193.00], ["M9", 317.95, 200.00], ["M9", 317.95, 207.00],
  ["M9", 317.95, 243.00], ["M9", 317.95, 250.00], ["M9", 317.95, 257.00],
  ["M9", 317.95, 293.00], ["M9", 317.95, 300.00], ["M9", 317.95, 307.00],
  ["M9", 367.95, 43.00], ["M9", 367.95, 50.00], ["M9", 367.95, 57.00],
  ["M9", 367.95, 93.00], ["M9", 367.95, 100.00], ["M9", 367.95, 107.00],
  ["M9", 367.95, 143.00], ["M9", 367.95, 150.00], ["M9", 367.95, 157.00],
  ["M9", 367.95, 193.00], ["M9", 367.95, 200.00], ["M9", 367.95, 207.00],
  ["M9", 367.95, 243.00], ["M9", 367.95, 250.00], ["M9", 367.95, 257.00],
  ["M9", 367.95, 293.00], ["M9", 367.95, 300.00], ["M9", 367.95, 307.00],
  ["M9", 417.95, 43.00], ["M9", 417.95, 50.00], ["M9", 417.95, 57.00],
  ["M9", 417.95, 93.00], ["M9", 417.95, 100.00], ["M9", 417.95, 107.00],
  ["M9", 417.95, 143.00], ["M9", 417.95, 150.00], ["M9", 417.95, 157.00],
  ["M9", 417.95, 193.00], ["M9", 417.95, 200.00], ["M9", 417.95, 207.00],
  ["M9", 417.95, 243.00], ["M9", 417.95, 250.00], ["M9", 417.95, 257.00],
  ["M9", 417.95, 293.00], ["M9", 417.95, 300.00], ["M9", 417.95, 307.00],
  ["M9", 467.95, 43.00], ["M9", 467.95, 50.00], ["M9", 467.95, 57.00],
  ["M9", 467.95, 93.00], ["M9", 467.95, 100.00], ["M9", 467.95, 107.00],
  ["M9", 467.95, 143.00], ["M9", 467.95, 150.00], ["M9", 467.95, 157.00],
  ["M9", 467.95, 193.00], ["M9", 467.95, 200.00], ["M9", 467.95, 207.00],
  ["M9", 467.95, 243.00], ["M9", 467.95, 250.00], ["M9", 467.95, 257.00],
  ["M9", 467.95, 293.00], ["M9", 467.95, 300.00], ["M9", 467.95, 307.00],
  ["M9", 517.95, 43.00], ["M9", 517.95, 50.00], ["M9", 517.95, 57.00],
  ["M9", 517.95, 93.00], ["M9", 517.95, 100.00], ["M9", 517.95, 107.00],
  ["M9", 517.95, 143.00], ["M9", 517.95, 150.00], ["M9", 517.95, 157.00],
  ["M9", 517.95, 193.00], ["M9", 517.95, 200.00], ["M9", 517.95, 207.00],
  ["M9", 517.95, 243.00], ["M9", 517.95, 250.00], ["M9", 517.95, 257.00],
  ["M9", 517.95, 293.00], ["M9", 517.95, 300.00], ["M9", 517.95, 307.00],
  ["M9", 567.95, 43.00], ["M9", 567.95, 50.00], ["M9", 567.95, 57.00],
  ["M9", 567.95, 93.00], ["M9", 567.95, 100.00], ["M9", 567.95, 107.00],
  ["M9", 567.95, 143.00], ["M9", 567.95, 150.00], ["M9", 567.95, 157.00],
  ["M9", 567.95, 193.00], ["M9", 567.95, 200.00], ["M9", 567.95, 207.00],
  ["M9", 567.95, 243.00], ["M9", 567.95, 250.00], ["M9", 567.95, 257.00],
  ["M9", 567.95, 293.00], ["M9", 567.95, 300.00], ["M9", 567.95, 307.00],
  ["M9", 617.95, 43.00], ["M9", 617.95, 50.00], ["M9", 617.95, 57.00],
  ["M9", 617.95, 93.00], ["M9", 617.95, 100.00], ["M9", 617.95, 107.00],
  ["M9", 617.95, 143.00], ["M9", 617.95, 150.00], ["M9", 617.95, 157.00],
  ["M9", 617.95, 193.00], ["M9", 617.95, 200.00], ["M9", 617.95, 207.00],
  ["M9", 617.95, 243.00], ["M9", 617.95, 250.00], ["M9", 617.95, 257.00],
  ["M9", 617.95, 293.00], ["M9", 617.95, 300.00], ["M9", 617.95, 307.00],
  ["M9", 667.95, 43.00], ["M9", 667.95, 50.00], ["M9", 667.95, 57.00],
  ["M9", 667.95, 93.00], ["M9", 667.95, 100.00], ["M9", 667.95, 107.00],
  ["M9", 667.95, 143.00], ["M9", 667.95, 150.00], ["M9", 667.95, 157.00],
  ["M9", 667.95, 193.00], ["M9", 667.95, 200.00], ["M9", 667.95, 207.00],
  ["M9", 667.95, 243.00], ["M9", 667.95, 250.00], ["M9", 667.95, 257.00],
  ["M9", 667.95, 293.00], ["M9", 667.95, 300.00], ["M9", 667.95, 307.00],
]

[[allow]]
what = "unread_input"
names = ["haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
         "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]",
         "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
         "hburst*", "hprot*", "hmastlock", "htrans[0]"]
reason = "the slave decodes haddr[10:0] alone, tells a transfer from IDLE and BUSY by htrans[1] alone, and ignores hburst, hprot and hmastlock, as the interface specification states; hsel selects the window"
