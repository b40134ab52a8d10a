# Willowherb-SW

Willowherb-SW is the switch-and-memory cluster of a dataflow training
accelerator, built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It holds eight hardened tiles (`sw_tile`), each a five-port
circuit-switched switch on a 128-bit vector network and a 32-bit scalar
network with a 16 KB tensor buffer on 16 fakeram7_128x64 macros behind its
local port, and a top level (`sw_cluster`) with four ingress and four egress
edge adapters and an AHB-Lite slave that loads routes and buffer programs into
the tiles over a configuration ring. Routes and programs are static while a
region runs, and tensors stream with valid and credit flow control.

![Routed cluster of release 1.1: eight tiles over the south strip](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
cycle rules are in [doc/interface.rst](doc/interface.rst), and the notes for
chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1: both levels are signed off under the release bars, which allow
no open item. `make signoff SIGNOFF_ARGS=--release` in a clean checkout of
commit 41ac351, building both levels from nothing, gave SIGNOFF PASS for
`sw_tile` and `sw_cluster` in 2 h 4 min, every own check passed, and
`make handoff`, `make check-negative` and `make model` passed on the same
commit. An earlier release run at de8cf73 made the same layouts, byte for
byte. How the runs were made, and the figures against release 1.0, are in
[runs/release-1.1.rst](runs/release-1.1.rst). The figures below come from
the run at 41ac351 unless a row names another. Release 1.0 was signed
off at commit 28c404c with its record renewed up to a9e4c7f, and its record
stays in [runs/release-1.0.rst](runs/release-1.0.rst).

Closed: the full-size RTL and its twelve-run testbench, with 100% line and
branch coverage and every mutant caught at both levels; the Murphi models of
the link protocol and the hop pipeline; both levels placed, routed and
streamed to GDS on the designed floorplan, within the outline goals; the top's
clock structure, a trunk to the tile pins and a register tree balanced against
the tile's insertion delay, measured at one slew per corner near the
trunk's; the
top's hold cells cut from 4,432 to 889 by fixing each class at its cause
([runs/cluster-clock-tree.rst](runs/cluster-clock-tree.rst)); a routed repair
stage that routes only what it changed and times its own routing; threshold
recovery in the routed tile ([runs/tile-leakage.rst](runs/tile-leakage.rst));
the whole sign-off of both levels; the project's own checks of the floorplan,
targets, scan chains, four-state run and flat timing across both levels;
design review findings R1 to R16 and R18, with R17 closed but for the lead
per corner, and C1 and C2 of the review of the clock structure as built
(doc/design_review.rst); the hand-off views built and read
back by `make handoff`, with every arc of the timing model under one
convention and compared with the routed top at three corners. RTL freeze is
declared at commit 0a6afa2, and the two RTL changes since, both for a failing
bench run, are listed in the specification.

Open, with nothing in `signoff/pending`:

- The fakeram7_128x64 cell in the merged GDS is empty, because the kit ships
  only an abstract of the macro. Every read-cycle and power figure that rests
  on its typical-only Liberty is an estimate, and the macros hold 2.06 mW of
  the tile's 2.09 mW of leakage at TT, which threshold recovery cannot reach.
- The top's 889 hold cells meet the aim of fewer than 1,000 by a small
  margin: 640 of them are delay cells that the south-edge port budgets need,
  and the rest move by a few hundred with the lead from one layout to the
  next.
- The lead of the top's registers over the tiles' cannot be set apart at SS
  and FF with buffers, and the tile's insertion delay is measured at one
  fixed trunk slew per corner (review finding C3): 53 ps at SS and 37 ps at
  FF, where the built trunk gives the tile pins 55.2 to 65.6 ps and 38.4 to
  46.8 ps (the clock report of 9d438be, run on the release build of 41ac351
  with sign-off's extraction).
- The tile's setup margin at SS is 5.9 ps (a mesh input into its buffer), and
  the ring input paths sit close to it (runs/tile-ring-path.rst).
- A plane_start reset mutant in a write generator cannot be shown by any
  legal input, because the fabric reset empties the write buffer and a write
  never issues in the first cycle after it. Sign-off has not drawn it.
- The top's DRC deck runs on a draw of 533 of 2,664 of the die's windows of
  10 um, so the rest of the top was not checked by it.

## Targets and results

Figures from the release run at commit 41ac351 unless the run column names
another.

| target | limit | measured | run |
| --- | --- | --- | --- |
| fabric clock, func, 30 ps setup and 8 ps hold uncertainty, 5% OCV | 1.000 ns | tile: setup +5.9 ps at SS, hold +4.7 ps at FF; top: setup +24.4 ps at SS, hold +3.0 ps at FF; flat: setup +24.5 ps at SS, hold +3.0 ps at FF on both levels' sign-off netlists and extractions | sign-off of each level, the flat timing of `make signoff` |
| scan shift, own mode | 10 ns | tile: setup +4.67 ns at SS; top: +0.95 ns at SS | sign-off of each level |
| scan chains | at most 600 flops, none crossing a tile | tile 16 chains of 432 to 445, top 12 of 544 to 555; all 140 flush | `make scan`, `scripts/check_floorplan.py` |
| south-edge channels | input 350 ps, output 400 ps | met at every corner in both modes | sign-off of sw_cluster |
| AHB-Lite | 550 ps each way | met at every corner in both modes | sign-off of sw_cluster |
| port registers against the mean clock arrival | 50 ps | tile 7.2 ps, top 19.4 ps at SS | sign-off clocks check |
| SLVT share | at most 35% of cells | tile 5.8%, top 0.8%, all levels 5.2% | `scripts/check_targets.py` |
| tile utilization | 46% at the start | 45.9% at the floorplan, 48.2% routed | `scripts/check_targets.py` |
| channels between tiles | at most 12 um | 12.000 um, all ten | `scripts/check_floorplan.py` |
| routing layers | tile to M6, top to M7, power M8 and M9 | tile: no signal above M6; top: no signal above M7, supply on M8 and M9 | sign-off routing check |
| static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile: 0.223% worst rail; top: VDD 1.53%, VSS 1.87% at the bump feed points | sign-off ir check |
| outline | goals of 23,500 um2 tile, 259,000 um2 top | tile 23,412 um2, top 257,954 um2 | sign-off goals check |
| cells (synthesized) | 52,000 tile, 28,000 top | tile 24,144, top 21,518 | sign-off size check, synthesis |
| hold cells in the top | fewer than 1,000 | 889: 248 from the repair and 640 delay cells on the data inputs, with one on `hresetn` (4,432 at release 1.0) | `make cluster-clock-report` |
| buffer read latency | address to data 1 cycle, read to local input at most 4 | 1 and 3 cycles, checked at the egress edge ([runs/memory-change.rst](runs/memory-change.rst)) | bench `r1_read_latency` |
| edge throughput | 64 GB/s each way | 64.0 GB/s in, 64.0 GB/s out | bench `workload` |
| slowest configured output | 1.0 vector per cycle | 1.0 | bench `workload` |
| read cycle at SS | positive slack | 525.5 to 572.2 ps (estimate) | `make handoff`, `scripts/bank_map.py` |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage check |
| power, workload | none stated | tile 21.63 mW (6.83 mW in the macros, 2.09 mW of leakage); cluster 188.29 mW, of which 15.27 mW in the top's own cells | sign-off power check |

The tile's planned size was 26,000 cells. The first synthesis gave 21,896 at
`INPUT_DEPTH` 4 and 23,775 at 5, so the buffers hold five entries and the
specification gives the corrected size, with the top's size by unit. The
routed tile has 30,113 cells and the routed top 30,397 with buffers, clock
tree and hold cells, and the cluster holds 128 macros.

## Bank map

Each logical bank of the tensor buffer is two fakeram7_128x64 macros deep
and two wide. The full table with the macros' places is
[doc/bank_map.rst](doc/bank_map.rst), generated by `scripts/bank_map.py`
from the routed tile of the release run. Slack is the worst setup slack from
the macro clock through `rd_out` to the bank's read-data register at SS, an
estimate because the macro Liberty is typical only.

| bank | words | deep half 0 (bit 7 = 0) | deep half 1 (bit 7 = 1) | slack half 0 / half 1 |
| --- | --- | --- | --- | --- |
| 0 | 0 to 255 | `u_bank0.u_half0.u_ram_low`, `u_ram_high` | `u_bank0.u_half1.u_ram_low`, `u_ram_high` | 525.5 / 525.8 ps |
| 1 | 256 to 511 | `u_bank1.u_half0.u_ram_low`, `u_ram_high` | `u_bank1.u_half1.u_ram_low`, `u_ram_high` | 550.5 / 545.5 ps |
| 2 | 512 to 767 | `u_bank2.u_half0.u_ram_low`, `u_ram_high` | `u_bank2.u_half1.u_ram_low`, `u_ram_high` | 533.4 / 526.9 ps |
| 3 | 768 to 1023 | `u_bank3.u_half0.u_ram_low`, `u_ram_high` | `u_bank3.u_half1.u_ram_low`, `u_ram_high` | 571.8 / 572.2 ps |

`u_ram_low` holds bits 63:0 and `u_ram_high` bits 127:64; all instances are
below `u_buffer` in `sw_tile`.

The bench's latency and throughput checks on the rebanked buffer are recorded in [runs/memory-change.rst](runs/memory-change.rst).

## South-edge pin order

The 1,312 south-edge pins follow the compute cluster's order, channel 0 at
the west, with ingress and egress bits interleaved. The order is generated by
`scripts/pin_order.py` into [doc/pin_order.csv](doc/pin_order.csv), and the
top's pin placement reads the same script.

## Building and testing

The project needs these tools on the path:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off.
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and the steps they run in [tools/README.rst](tools/README.rst),
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD,
  KLayout, Verilator 5 and Python 3.11,
- Debian's `rumur` for `make model` only.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks with mutants at both levels, the tile flow through global placement with its gate checks and equivalence, the early constraint checks of both levels, and the floorplan check with its negative cases (`.ci/run` calls it) |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the Murphi models of the link protocol and the hop pipeline |
| `make all` | the released cluster: the tile from RTL to GDS, and the top as the base's routed top with the metal-only change (`make cluster-release`) |
| `make cluster-release` | the base rebuilt by `make cluster-base` in a clone at `CLUSTER_BASE_COMMIT` (set in `flow/sw_cluster/base.mk`), the tile compared with the base's, and the change for this checkout's RTL made on the base's spare cells in `build/sw_cluster_eco` |
| `make cluster` | a new layout of the top from its synthesis, as for a new base |
| `make signoff` | the tile and the released top from a clean checkout, sign-off of each, and the project's own checks; `SIGNOFF_ARGS=--release` applies the release bars and `--record` renews the record in a run of its own |
| `make own-checks` | floorplan, targets, scan shift, four-state and flat timing checks (flat timing reads the tile flow's and the change's netlists and extractions, and within `make signoff` those of both levels' sign-off) |
| `make cluster-clock-report` | clock arrival and hold-path skew by unit and hold cells by the ends they join, on the released top at each corner |
| `make cluster-cell-report`, `cluster-power-report`, `tile-cell-report`, `tile-power-report` | placed cells by kind, and workload power at TT split into clock, hold cells and the rest, on a routed build |
| `make check-negative` | each own check on a damaged input, which it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order and bank map in `build/handoff`, each read back, and the Liberty model's port arcs against the routed top at three corners in `liberty_check.rst` |

Stages are redone when the content of their inputs changes. `build/` may be
a link to a larger disk.

`.ci/run` installs the Debian packages that the checks use, runs `make ci`
with the HOME it is given, and stops at once when the checkout or `/tmp` has
less than 4 GB free. On 15 cores it passed in 11 min 21 s with an empty HOME
in a clean checkout of fd2bb4b.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file (`common`, `tile`, `top`) |
| `tb/` | the cluster testbench, the macro's simulation model, scan and four-state benches |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/` | generated test cases and the negative tests of the own checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, views and hand-off scripts |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and open items |
| `scripts/` | pin order, bank map, hand-off read-back and Liberty check, own checks, content stamps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, models, integration |
| `runs/` | the runs table and a record of each run that decided something |
