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

![Routed cluster of releases 1.2 and 1.2.1: the spare-cell base with the identification register made in metal, eight tiles over the south strip](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
cycle rules are in [doc/interface.rst](doc/interface.rst), and the notes for
chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2.1 is commit ef69594. It has the function and the layout of
release 1.2 (commit c806bfb), in the form that the requirements give a
change asked for as an ECO: `rtl/`, `tb/`, `model/` and `tests/cases/` hold
the frozen design of the spare-cell base, and the identification register
at index 0x3F of every tile window, with its tests, is the patch
`eco/01-identification.patch`, which make applies to a copy under `build/`.
The build reads no history, so an export of the commit builds the release.
Releases 1.2 (c806bfb), 1.1 (41ac351) and 1.0 stay buildable from their
commits in a full clone, and their records are
[runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst).

- `make signoff SIGNOFF_ARGS=--release` in a folder made by `git archive`
  of ef69594, with no `.git` and an empty build folder, built the
  tile, the base top and the changed top from nothing and gave SIGNOFF PASS
  for `sw_tile`, for the base top (`sw_cluster`) and for the changed top
  (`sw_cluster_eco`, with its frozen check against the base and its own
  goals), in 3 h 7 min on 15 cores. The three routed DEFs are byte for
  byte those of release 1.2 by sha256, and each sign-off figure compared in
  the record equals release 1.2's. Every own check passed on both tops, and `make handoff`,
  `make check-negative` and `make model` passed on the same build. The
  record is [runs/release-1.2.1.rst](runs/release-1.2.1.rst).
- The identification register's bench run `+test=ident` passes on the
  patched copy. The base's bench runs the twelve runs of release 1.1.
- After the release, the hand-off's comparison of the timing model with the
  routed top holds every valid and ready input and every port through a
  full adder, the model's setup arcs through adders carry the carry-to-sum
  share that the model writer leaves out, and the unread-input allowance of
  both tops names `haddr[31:11]` bit by bit. `make signoff`, `make handoff`
  and `make check-negative` in an export of d28ca7b gave SIGNOFF PASS for
  the three configurations on the same three routed DEFs, LIBERTY CHECK
  PASS on 360 arcs within 1.0 ps, and every negative case as expected
  ([runs/handoff-liberty.rst](runs/handoff-liberty.rst)).
- A later metal change is a further patch in `eco/`, made on the routed
  change before it. The change to metal revision 1 was made that way as a
  trial (`make eco-later-trial`: 2 spares, 7 nets routed, 0 router
  violations), and is not part of the release.

Closed: the full-size RTL and its twelve-run testbench, with 100% line and
branch coverage and every mutant caught at both levels and on the change;
the Murphi models of the link protocol and the hop pipeline; both levels
placed, routed and streamed to GDS on the designed floorplan, within the
outline goals, with spare cells at both levels; the top's clock structure, a
trunk to the tile pins and a register tree balanced against the tile's
insertion delay; a routed repair stage that routes only what it changed and
times its own routing; threshold recovery in the routed tile; the whole
sign-off of the tile, the base top and the changed top; the metal change of
the top, made by script on the base's spare cells from a patch in `eco/`
with only its own nets routed, frozen against the base and proved equal to
the patched RTL by sign-off and, from a reset, by the equivalence tool
(`make cluster-eco-equiv`); the project's own checks of the floorplan,
targets, scan chains, four-state run and flat timing on both tops, each with
its negative test; design review findings R1 to R25, and C1 and C2 of the
review of the clock structure as built (doc/design_review.rst); the
hand-off views built and read back by `make handoff`, on the changed top,
with the timing model within 2.0 ps of the routed top on every valid and
ready input and every port through a full adder;
the form of a change asked for as an ECO, listed for decision at release
1.2: the change is a patch in `eco/` applied to a copy, with a sign-off
configuration of its own, and the base is built in the checkout.

Open, with nothing in `signoff/pending`:

- The top's hold cells miss the aim of fewer than 1,000: 1,056 in the base
  and in the changed top, of which 641 are delay cells that the port budgets
  need (889 at release 1.1). The register tree that the builder makes moves
  with small placement changes, and the lead of the top's registers then
  differs between SS and FF by 15 to 45 ps against 4 ps at release 1.1.
  Three kinds of attempt are recorded in
  [runs/release-1.2.rst](runs/release-1.2.rst).
- The change was first tried on the placed base, whose timing proved about
  75 ps optimistic against the routed change; the routed change is the
  measure.
- The lead of the top's registers over the tiles' cannot be set apart at SS
  and FF with buffers, and the tile's insertion delay is measured at one
  fixed trunk slew per corner (review finding C3).
- The fakeram7_128x64 cell in the merged GDS is empty, because the kit ships
  only an abstract of the macro. Every read-cycle and power figure that rests
  on its typical-only Liberty is an estimate.
- A reset term mutant of the identification flop, and a plane_start reset
  mutant in a write generator, cannot be shown by any legal input. Sign-off
  has drawn neither.
- The top's DRC deck runs on a draw of 533 of 2,664 of the die's windows of
  10 um. The draw holds 144 of the 153 spare cells on the changed nets and
  3,426 of their 4,074 route points; the data group that holds the
  selections of `hrdata[2]` and `hrdata[4]` and a select buffer (three cells
  of the change) lies outside it. The release run of 1.2.1 drew the same
  windows. Three more draws (`--seed 1` to `3`) of release 1.2's top were
  clean; the four hold 1,212 distinct windows, and none holds that group.
- The equivalence tool gives no answer on the routed top from an arbitrary
  start state, for the base and the changed top alike; it proves the changed
  top from a reset of both domains.
- The patch engine proves its cones with ABC; the equivalence tool was not
  tried for that step.
- Chains of more than two metal changes have not been run.
- The model's setup arcs through full adders are raised by one figure for
  the whole table, measured with ideal edges; at other slews the raise is an
  estimate.
- No run of the bench exercises a budget written in mid-pass or one edge
  before a pass, the fill count at 0 with a write pass and a read pass
  ending together, a program write one edge before a pass, or `token_enable`
  cleared while a token waits. The interface specification's statements of
  these cases rest on bench runs with a probe outside the twelve
  ([runs/interface-checks.rst](runs/interface-checks.rst)).

## Targets and results

Figures of release 1.2.1, the changed top's unless the base top is named,
from its release run at commit ef69594 (`make signoff SIGNOFF_ARGS=--release`
and the commands after it, in an export of the commit) unless the run column
names another. Every figure equals release 1.2's at c806bfb, as the three
routed DEFs do, and the sign-off run at d28ca7b gave the same slack, power,
cell, wire and port skew figures on the same DEFs. The tile is the base's, the same DEF byte for byte. The base
top's figures are in [runs/release-1.2.1.rst](runs/release-1.2.1.rst), and
those of release 1.1 in [runs/release-1.2.rst](runs/release-1.2.rst).

| target | limit | measured | run |
| --- | --- | --- | --- |
| fabric clock, func, 30 ps setup and 8 ps hold uncertainty, 5% OCV | 1.000 ns | tile: setup +10.3 ps at SS, hold +8.2 ps at FF; top: setup +18.6 ps at SS, hold +5.5 ps at FF (base top +62.2 and +4.6 ps); flat: setup +18.5 ps at SS, hold +5.6 ps at FF on both levels' sign-off extractions | sign-off of each level, flat timing of the run, at ef69594 |
| scan shift, own mode | 10 ns | tile: setup +4.67 ns at SS; top +0.95 ns at SS | sign-off at ef69594 |
| scan chains | at most 600 flops, none crossing a tile | tile 16 chains of 432 to 445, top 12 of 544 to 556 with the identification flop; all 140 flush, 741 spare flops left out | `make scan` and `scripts/check_floorplan.py` in the run at ef69594 |
| south-edge channels | input 350 ps, output 400 ps | met at every corner in both modes | sign-off of sw_cluster at ef69594 |
| AHB-Lite | 550 ps each way | met at every corner in both modes | sign-off of sw_cluster at ef69594 |
| port registers against the mean clock arrival | 50 ps | tile 27.5 ps, top 13.9 ps at SS | sign-off clocks check at ef69594 |
| SLVT share | at most 35% of cells | tile 3.1%, top 0.7%, all levels 2.8% | `scripts/check_targets.py` at ef69594 |
| tile utilization | 46% at the start | 45.87% at the floorplan, 48.38% routed | `scripts/check_targets.py` at ef69594 |
| channels between tiles | at most 12 um | 12.000 um, all ten | `scripts/check_floorplan.py` at ef69594 |
| routing layers | tile to M6, top to M7, power M8 and M9 | tile: no signal above M6; top: no signal above M7, supply on M8 and M9 | sign-off routing check at ef69594 |
| static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile: 0.179% worst rail; top: 1.90% worst rail | sign-off ir check at ef69594 |
| outline | goals of 23,500 um2 tile, 259,000 um2 top | tile 23,412 um2, top 257,954 um2 | sign-off goals check at ef69594 |
| cells (synthesized) | 52,000 tile, 28,000 top | tile 24,144, top 21,045 | sign-off size check at ef69594 |
| hold cells in the top | fewer than 1,000 | missed: 1,056, 415 from the repair and 641 delay cells on the data inputs and `hresetn` (889 at release 1.1); the change uses 5 spare delay cells besides | `make cluster-cell-report` on the base of 8d884c5 |
| buffer read latency | address to data 1 cycle, read to local input at most 4 | 1 and 3 cycles, checked at the egress edge ([runs/memory-change.rst](runs/memory-change.rst)) | bench `r1_read_latency` |
| edge throughput | 64 GB/s each way | 64.0 GB/s in, 64.0 GB/s out | bench `workload`, sign-off at ef69594 |
| slowest configured output | 1.0 vector per cycle | 1.0 | bench `workload`, sign-off at ef69594 |
| read cycle at SS | positive slack | 521.0 to 572.2 ps (estimate) | `make handoff`, `scripts/bank_map.py`, at ef69594 |
| coverage | 90% lines and branches | 100% and 100% at both levels, base and changed top | sign-off coverage check at ef69594 |
| power, workload | none stated | tile 21.94 mW (6.83 mW in the macros, 2.085 mW of leakage); cluster 190.72 mW | sign-off power check at ef69594 |
| spare cells | about 1.5% of each level's placed cells | tile 451 of 30,288 (1.5%), all free; top 617 of 30,959 (2.0%, 1.5% on the grid), 555 free | `flow/common/spares.tcl` at 8d884c5, the change's patch at c806bfb, the same routed top at ef69594 |
| metal-only change | no cell added, removed, moved or resized, fill unchanged | frozen: 0 changes in base layers, ports, pins, pin order and outline, 0 removed, resized or moved, `cells_added` 2 (two TIEHI spares that had no connection in the base); 125 nets routed; placement frozen too; equivalent to the patched copy's synthesis; goals of 0 removed, resized and moved and at most 150 nets rerouted met | sign-off frozen, equiv and goals checks of sw_cluster_eco at ef69594 |
| identification register | read OKAY with one wait state, write ERROR | run `+test=ident` passes on the patched copy; it failed on the RTL of release 1.1 | sign-off bench check of sw_cluster_eco at ef69594; the failing run at release 1.2 |

The tile's planned size was 26,000 cells. The first synthesis gave 21,896 at
`INPUT_DEPTH` 4 and 23,775 at 5, so the buffers hold five entries and the
specification gives the corrected size, with the top's size by unit. The
routed tile of the base has 30,288 cells, 451 of them spares, and the routed
top 30,959, 617 of them spares, with buffers, clock tree and hold cells, and
the cluster holds 128 macros.

## Bank map

Each logical bank of the tensor buffer is two fakeram7_128x64 macros deep
and two wide. The full table with the macros' places is
[doc/bank_map.rst](doc/bank_map.rst), generated by `scripts/bank_map.py`
from the routed tile of the base (`make handoff` at the commit of these
figures, on the tile of 8d884c5). Slack is the worst setup slack from
the macro clock through `rd_out` to the bank's read-data register at SS, an
estimate because the macro Liberty is typical only.

| bank | words | deep half 0 (bit 7 = 0) | deep half 1 (bit 7 = 1) | slack half 0 / half 1 |
| --- | --- | --- | --- | --- |
| 0 | 0 to 255 | `u_bank0.u_half0.u_ram_low`, `u_ram_high` | `u_bank0.u_half1.u_ram_low`, `u_ram_high` | 542.5 / 541.6 ps |
| 1 | 256 to 511 | `u_bank1.u_half0.u_ram_low`, `u_ram_high` | `u_bank1.u_half1.u_ram_low`, `u_ram_high` | 537.2 / 539.5 ps |
| 2 | 512 to 767 | `u_bank2.u_half0.u_ram_low`, `u_ram_high` | `u_bank2.u_half1.u_ram_low`, `u_ram_high` | 534.8 / 521.0 ps |
| 3 | 768 to 1023 | `u_bank3.u_half0.u_ram_low`, `u_ram_high` | `u_bank3.u_half1.u_ram_low`, `u_ram_high` | 572.2 / 572.2 ps |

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
| `make ci` | the test command: function checks with mutants of the tile, the base top and the changed top (on the patched copy), the patch step's negative cases, the tile flow through global placement with its gate checks and equivalence, the early constraint checks of both levels, and the floorplan check with its negative cases (`.ci/run` calls it) |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the Murphi models of the link protocol and the hop pipeline |
| `make all` | the released cluster (`make cluster-release`): the tile and the base top from the frozen design in `rtl/`, both compared by sha256 of their routed DEFs with the digests in `flow/sw_cluster/release.mk`, then the patches of `eco/` applied to a copy in `build/sw_cluster_eco/src`, the copy synthesized and the change made in metal on the base's routed database, its DEF compared with its digest too |
| `make cluster` | the base top alone, a new layout from the synthesis of `rtl/` |
| `make eco-source`, `make eco-synth` | the patched copy, and its synthesis; a patch that does not apply exactly stops with the file and hunk |
| `make eco-later-trial` | a later change as a further patch (`tests/eco/revision1.patch`, metal revision 1) made on the released change, in `build/sw_cluster_eco_later`; a trial, not a release |
| `make cluster-eco-equiv` | the changed top's routed netlist, spares and scan included, proved equal to the patched copy's RTL from a reset of both domains by the equivalence tool |
| `make signoff` | the tile, the base top and the changed top from a clean checkout, sign-off of each (`signoff/sw_tile.toml`, `signoff/sw_cluster.toml`, `signoff/sw_cluster_eco.toml`, the two tops side by side), and the project's own checks on both tops; `SIGNOFF_ARGS=--release` applies the release bars and `--record` renews the record in a run of its own |
| `make own-checks` | floorplan, targets, scan shift, four-state and flat timing checks, on the base top and again on the changed top (`build/checks_eco`); flat timing reads the tile flow's and the top's netlists and extractions, and within `make signoff` those of the sign-off runs |
| `make cluster-clock-report` | clock arrival and hold-path skew by unit and hold cells by the ends they join, on the released top at each corner |
| `make cluster-cell-report`, `cluster-power-report`, `tile-cell-report`, `tile-power-report` | placed cells by kind, and workload power at TT split into clock, hold cells and the rest, on a routed build |
| `make check-negative` | each own check on a damaged input, which it must fail, the patch engine's and the patch step's negative cases among them |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order and bank map in `build/handoff`, each read back, and the Liberty model's arcs on 30 ports, every valid and ready input and every port through a full adder among them, against the routed top at three corners in `liberty_check.rst` |

Stages are redone when the content of their inputs changes. `build/` may be
a link to a larger disk.

`.ci/run` installs the Debian packages that the checks use (GNU patch
among them), runs `make ci` with the HOME it is given, and stops at once
when the checkout or `/tmp` has less than 4 GB free. On 15 cores it passed
in 10 min 42 s with an empty HOME in a clean clone of b5c4eca, alone on the
machine. Earlier clean clones passed in 17 min 58 s at 59e8652, also alone,
and in 13 min 40 s at c95ad86, beside two sign-off runs of 8 threads; it has three function checks since release 1.2.1 (8 min
6 s with two, alone on the machine, at ebed968). No step of the
build reads the repository's history, and an export of a commit builds it.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file (`common`, `tile`, `top`) |
| `tb/` | the cluster testbench, the macro's simulation model, scan and four-state benches |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `eco/` | the metal-only changes, each a patch of `rtl/`, `tb/`, `model/` and `tests/cases/`, applied in name order to a copy |
| `tests/` | generated test cases, the negative tests of the own checks, and the later-change trial patch (`tests/eco`) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, views and hand-off scripts |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and open items |
| `scripts/` | pin order, bank map, hand-off read-back and Liberty check, own checks, content stamps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, models, integration |
| `runs/` | the runs table and a record of each run that decided something |
