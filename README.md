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

![Routed cluster: eight tiles over the south strip](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
cycle rules are in [doc/interface.rst](doc/interface.rst), and the notes for
chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The tile `sw_tile` has SIGNOFF PASS at commit 708c5bc, from
`signoff run signoff/sw_tile.toml` on a clean checkout of that commit. The
top `sw_cluster` went through a whole sign-off run on the layout of that
commit with the DEF export of commit cfbd9ad. Every check that had finished
when this commit was made passed except slack, which missed setup at SS by
20.7 ps on two endpoints of one AHB input path. Its static drop was 1.55% on
VDD and 1.90% on VSS against the top's 2.5% share. The DRC deck, which covers
533 windows of the top, had not finished, and the levels, goals and record
checks come after it, so the top has no verdict yet. A later layout (commit
be38e6d) that lets the top's repair use SLVT passes sign-off's slack and
electrical checks (setup +33.9 ps at SS, hold +6.7 ps at FF), and its whole
sign-off has not been run.

Closed: the full-size RTL and its twelve-run testbench, with 100% line and
branch coverage and every mutant of the draw caught at both levels; the
Murphi models of the link protocol and the hop pipeline; both levels placed,
routed and streamed to GDS on the designed floorplan; the tile's whole
sign-off; the project's own checks of the floorplan, targets and scan chains,
the scan shift through all 140 chains and the four-state run; design review
findings R1 to R7 and R10 (doc/design_review.rst); the hand-off views built
by `make handoff`. RTL freeze is declared at commit 0a6afa2.

Open: the items in `signoff/pending`, and these:

- The AHB input path `haddr[7]` to `u_ahb.hresp` missed setup at SS by
  20.7 ps in the top's sign-off and by 23.1 ps in flat timing across both
  levels at commit 708c5bc (runs/cluster-ahb-input.rst). The fix is in the
  layout of be38e6d, checked by sign-off's slack run only.
- The fakeram7_128x64 cell in the merged GDS is empty, because the kit ships
  only an abstract of the macro. Every read-cycle and power figure that rests
  on its typical-only Liberty is an estimate.
- The tile's ring read path passes with 8.8 ps at SS and depends on a later
  clock on the ring's read-data registers (runs/tile-ring-path.rst).

The figures below come from commit 708c5bc, and the top's sign-off figures
from cfbd9ad, which has the same layout, unless a row says otherwise.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| fabric clock, func, SS, 30 ps setup and 8 ps hold uncertainty, 5% OCV | 1.000 ns | tile: setup +8.8 ps at SS, hold +7.4 ps at FF; top: setup -20.7 ps at SS (2 endpoints), +33.9 ps at be38e6d; flat: -23.1 ps setup, +1.8 ps hold | sign-off of each level, `make flat-timing` |
| scan shift, own mode | 10 ns | tile: setup +4.37 ns at SS; top: setup +0.96 ns at SS at be38e6d | sign-off of each level |
| scan chains | at most 600 flops, none crossing a tile | tile 16 chains of 429 to 444, top 12 of 544 to 555; all 140 flush | `make scan`, `scripts/check_floorplan.py` |
| south-edge channels | input 350 ps, output 400 ps | met: the sdc check holds both budgets and every south-edge path has positive slack | sign-off of sw_cluster |
| AHB-Lite | 550 ps each way | input -20.7 ps at SS (`haddr[7]`), +33.9 ps at be38e6d; output +96.3 ps (`hrdata[22]`) at be38e6d | sign-off of sw_cluster |
| SLVT share | at most 35% of cells | tile 5.1%, top 0.0%, all levels 4.3% | `scripts/check_targets.py` |
| tile utilization | 46% at the start | 45.8% at the floorplan, 48.2% routed | `scripts/check_targets.py` |
| channels between tiles | at most 12 um | 12.000 um, all ten | `scripts/check_floorplan.py` |
| routing layers | tile to M6, top to M7, power M8 and M9 | tile: no signal above M6; top: no signal above M7, supply on M8 and M9 | sign-off routing check |
| static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile: VDD 0.197%, VSS 0.213%; top: VDD 1.55%, VSS 1.90% at the bump feed points | sign-off ir check |
| cells (synthesized) | 52,000 tile, 28,000 top | tile 24,122, top 21,000 | sign-off size check, synthesis |
| buffer read latency | address to data 1 cycle, read to local input at most 4 | 1 and 3 cycles | bench `r1_read_latency` |
| edge throughput | 64 GB/s each way | 64.0 GB/s in, 64.0 GB/s out | bench `workload` |
| slowest configured output | 1.0 vector per cycle | 1.0 | bench `workload` |
| read cycle at SS | positive slack | 540.4 to 557.0 ps (estimate) | `scripts/bank_map.py` |
| tile power, workload | none stated | 21.9 mW, 6.8 mW of it in the macros | sign-off power check |

The tile's planned size was 26,000 cells. The first synthesis gave 21,896 at
`INPUT_DEPTH` 4 and 23,775 at 5, so the buffers hold five entries and the
specification gives the corrected size. The routed tile has 29,915 cells and
the whole cluster 282,759 with buffers, clock tree and hold cells, and 128
macros.

## Bank map

Each logical bank of the tensor buffer is two fakeram7_128x64 macros deep
and two wide. The full table with the macros' places is
[doc/bank_map.rst](doc/bank_map.rst), generated by `scripts/bank_map.py`
from the routed tile. Slack is the worst setup slack from the macro clock
through `rd_out` to the bank's read-data register at SS, an estimate because
the macro Liberty is typical only.

| bank | words | deep half 0 (bit 7 = 0) | deep half 1 (bit 7 = 1) | slack half 0 / half 1 |
| --- | --- | --- | --- | --- |
| 0 | 0 to 255 | `u_bank0.u_half0.u_ram_low`, `u_ram_high` | `u_bank0.u_half1.u_ram_low`, `u_ram_high` | 557.0 / 554.6 ps |
| 1 | 256 to 511 | `u_bank1.u_half0.u_ram_low`, `u_ram_high` | `u_bank1.u_half1.u_ram_low`, `u_ram_high` | 548.9 / 547.7 ps |
| 2 | 512 to 767 | `u_bank2.u_half0.u_ram_low`, `u_ram_high` | `u_bank2.u_half1.u_ram_low`, `u_ram_high` | 551.8 / 546.6 ps |
| 3 | 768 to 1023 | `u_bank3.u_half0.u_ram_low`, `u_ram_high` | `u_bank3.u_half1.u_ram_low`, `u_ram_high` | 544.0 / 540.4 ps |

`u_ram_low` holds bits 63:0 and `u_ram_high` bits 127:64; all instances are
below `u_buffer` in `sw_tile`.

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
| `make all` | both levels from RTL to GDS, the tile first |
| `make signoff` | both levels, sign-off of each, and the project's own checks |
| `make own-checks` | floorplan, targets, scan shift, four-state and flat timing checks |
| `make check-negative` | each own check on a damaged input, which it must fail |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order and bank map in `build/handoff` |

Stages are redone when the content of their inputs changes. `build/` may be
a link to a larger disk.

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
| `scripts/` | pin order, bank map, own checks, content stamps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, models, integration |
| `runs/` | the runs table and a record of each run that decided something |
