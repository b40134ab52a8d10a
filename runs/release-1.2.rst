Release 1.2
===========

Release 1.2 puts a reserve of spare cells into both levels, signs that base
off, and then makes one functional change on it in metal only: an
identification register at index 0x3F of every tile window, answered by the
AHB-Lite slave without the ring. The floorplan, clock structure, constraints
and targets of release 1.1 stay. The base is commit 8d884c5, with the
function of release 1.1. The identification register is in ``rtl/`` and
``tb/`` from commit 7254f96 on, and the top of the release is the base's
routed top with the metal change, which ``make cluster-release`` builds from
a clone of the base commit.

Release 1.2 is commit c806bfb.

The release run
---------------

The top's record was renewed first for the changed top (3a1d5b7): a whole
sign-off of the tile (``SIGNOFF PASS sw_tile``, record 19 of 19, 15 min),
then ``signoff run --only
slack,size,placement,routing,power,sdc,exceptions,constrained --record`` on
the top (9 min), which wrote 13 figures: setup +18.6 ps at SS, hold +5.5 ps
at FF, 190.72 mW with the eight tiles, 21,045 synthesized cells, 43,368
timed endpoints, 423,830 um of wire. From 467318f on, ``make cluster-release``
also checks the rebuilt base against committed sha256 digests of its routed
DEF (``base-def-check``). The DEF of the base's own release run was not
kept, so the digests are of a rebuild of 8d884c5 from nothing at 9927714; a
sign-off of that rebuild (``--only slack,placement,routing,size``) gave the
base's record to the last digit: setup +62.207 ps at SS, hold +4.578 ps at
FF, 423,431 um of wire, 4,672.67 um2 of cells, 21,016 synthesized cells.
With a wrong and with an empty digest the check stops the build.

Then one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
c806bfb with an empty build folder, on 15 cores with other runs beside it,
built the tile, the base top in its own clone of 8d884c5 and the metal
change from nothing, and signed both levels off in 1 h 13 min 39 s. ``make
handoff`` (1 min 9 s), ``make check-negative`` (2 min 43 s) and ``make
model`` (34 s) followed on the same build and passed:

::

   base: build/base/checkout/build/sw_cluster/final.def equal to the signed-off base (sha256 f3258c1298cfd2246a20050aca41b3dfd27bb3816d3ebe2131d1e7a6f347651f)
   base: build/base/checkout/build/sw_tile/final.def equal to the signed-off base (sha256 aab78347849909f8ac33d9c57dd13cfd2fe35224e9bbcfbbb4bc13ca0a0d8e10)
   base: tile final.def equal to that of commit 8d884c57d9c513d29603d6c007759e79c5f2e686
   PASS  drc          3 of 3 items passed, 794 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sw_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 857 s
   PASS  drc          3 of 3 items passed, 3391 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sw_cluster: 31 passed; not applicable: antenna, rebuilt, faults
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125

The frozen check's items (base layers, ports, pins, pin order, outline) each
report 0 changes against the rebuilt base; ``cells_added`` is the two TIEHI
spares traced below. The changed top's DEF (sha256 29d9fd77...862a1d) is
the same file byte for byte as those of the record's build, of the first
release run at 467318f and of ``make cluster-release`` at a4c7a7b, and the
sign-off figures of the two release runs are equal but for simulation
times. The own checks of the run all passed:

::

   PASS  scan chains        sw_cluster: 12 of 12 chains, 544 to 556 flops, 6650 of 6650 scan flops, 128 of 128 tile chains in their own tile
   PASS  slvt share         all levels: 7710 of 273263 cells, 2.8%
   PASS  tile utilization   start 45.87%, final 48.38% of 22104 um2 core
   SCAN SHIFT PASS: sw_tile, 16 of 16 chains pass
   SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass
   XCHECK PASS
   mode corner   setup WNS  setup TNS   hold WNS   hold TNS  verdict
   func slow          18.5        0.0       27.5        0.0  ok
   func fast         214.7        0.0        5.6        0.0  ok
   shift slow        954.7        0.0       27.5        0.0  ok
   shift fast        979.3        0.0        5.6        0.0  ok
   FLAT TIMING PASS: 4 sessions, 0 problems
   LIBERTY CHECK PASS: 216 arcs at 3 corners, the largest difference 1.0 ps (tolerance 2.0 ps), 0 arcs waived
   make check-negative: floorplan 18 of 18, targets 6 of 6, scan shift 5 passed, four-state 2 passed,
     flat timing 2 passed, unit size both damaged netlists failed as expected, Liberty 5 of 5, patch 9 of 9
   make model: link, hop, hop-depth3 and hop-depth5 pass; hop-depth3-rate gives its expected counterexample

A first release run at 467318f gave the same verdicts and figures
(1 h 16 min 17 s) and its ``make handoff`` and ``make model`` passed, but
its ``make check-negative`` stopped on the inputs of its tests; the tests
were fixed at aca0bd3 and c806bfb, with the patch engine's support for a
later change at a4c7a7b between them (section Not run and open).

Against release 1.1 and the base (sign-off figures of each release run;
cells counted with taps, fill and macros left out):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (41ac351)
     - Base (8d884c5)
     - Release 1.2 (c806bfb)
   * - placed cells in the tile, spares included
     - 30,113
     - 30,288, 451 spares
     - 30,288, 451 spares, all free
   * - placed cells in the top, spares included
     - 30,397
     - 30,959, 617 spares
     - 30,959, 617 spares: 57 used for logic, 5 for hold, 555 free
   * - tile utilization, routed (sign-off placement check)
     - 48.2%
     - 48.8%
     - 48.8%
   * - hold cells in the top
     - 889
     - 1,056
     - 1,056, and 5 spare HB4xp67 that the change uses for hold
   * - tile, setup SS / FF, hold SS / FF (func)
     - +5.9 / +117.5, +15.2 / +4.7 ps
     - +10.3 / +123.1, +18.8 / +8.2 ps
     - +10.3 / +123.1, +18.8 / +8.2 ps
   * - top, setup SS / FF, hold SS / FF (func)
     - +24.4 / +235.0, +35.8 / +3.0 ps
     - +62.2 / +243.5, +30.4 / +4.6 ps
     - +18.6 / +214.8, +30.9 / +5.5 ps
   * - flat timing, setup SS / FF, hold SS / FF
     - +24.5 / not recorded, not recorded / +3.0 ps
     - +32.1 / +243.4, +27.5 / +4.7 ps
     - +18.5 / +214.7, +27.5 / +5.6 ps
   * - scan shift mode, setup at SS, tile / top
     - +4.67 / +0.95 ns
     - +4.67 / +0.95 ns
     - +4.67 / +0.95 ns
   * - port registers from the mean clock arrival, tile / top
     - 7.2 / 19.4 ps
     - 27.5 / 13.9 ps
     - 27.5 / 13.9 ps
   * - tile power at TT, of it leakage
     - 21.63 mW, 2.090 mW
     - 21.94 mW, 2.085 mW
     - 21.94 mW, 2.085 mW
   * - cluster power at TT, with the eight tiles
     - 188.29 mW
     - 190.72 mW
     - 190.72 mW
   * - static drop, tile worst rail / top worst rail
     - 0.223% / 1.87%
     - 0.179% / 1.90%
     - 0.179% / 1.90%
   * - DRC, drawn windows
     - clean, 51 of 255 tile and 533 of 2,664 top windows
     - clean, the same draw
     - clean, the same draw
   * - frozen check of the top against the base
     - none
     - none
     - 0 changes in base layers, ports, pins, pin order and outline;
       cells_added 2, removed 0, resized 0, moved 0; 125 nets routed

The tile of the release is the base's tile, the same DEF byte for byte, so
its figures are the base's. The top lost 43.6 ps of setup at SS to the
change: the worst path now runs from ``haddr[3]`` through the base's decode
and one spare AO22 into ``hresp`` (review finding R19).

Spare cells
-----------

``flow/common/spares.tcl`` places the spares after global placement and scan
stitching, before the clock tree (specification, section Spare cells and
metal-only changes). Cells are counted with taps, fill and macros left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - groups
     - 41 on the grid
     - 41 on the grid, 4 at the response registers, 11 along ``hrdata``
   * - spare cells
     - 451 (82 SDFHx1, 82 INVx1, 41 each of NAND2x1, NOR2x1, AO22x1, OA22x2,
       BUFx2, TIEHIx1 and TIELOx1)
     - 617 (86 SDFHx1, 101 INVx1, 60 NAND2x1, 60 NOR2x1, 78 AO22x1, 56 each
       of OA22x2, BUFx2, TIEHIx1 and TIELOx1, 8 HB4xp67)
   * - cell area of the spares
     - 58.6 um2
     - 74.5 um2
   * - placed cells, spares included
     - 30,296 (1.5% spares)
     - 30,970 (2.0% spares, 1.5% on the grid)

Trial on the placed base
------------------------

Before the base was fixed, the change was tried as a metal change on the
placed base, timed on placement estimates with ideal clocks
(``make cluster-eco-trial``). The first layout spread the 15 groups at the
slave in x along all its registers, which put 13 of them at ``hrdata``. A
first patch on that layout, routed, missed setup at SS by 196.1 ps, because
its decode landed 75 to 90 um from the response registers. The groups were
split into 4 response groups, rich in NAND2 and NOR2, at ``hresp``,
``hreadyout`` and ``issue``, and 11 data groups with three AO22 each along
``hrdata``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - response reserve 0
     - 57
     - -10.2 / +135.5 / +218.4 ps
     - +26.2 / +15.1 / +6.1 ps
   * - response reserve 40 ps
     - 56
     - +65.3 / +174.5 / +237.6 ps
     - +29.4 / +15.7 / +7.6 ps

The reserve is 40 ps of extra setup uncertainty on the clock pins of the
three response registers in the layout mode of the constraints. The first
layout with it lost the reserve at the scan swap, which destroys the old
flops and their pin constraints, so the constraints are now read again after
the swap.

The placed trial proved optimistic. On the routed base the change first met
hold nowhere near the AHB inputs and missed setup at ``hresp`` by 9.5 ps at
SS, against +64.5 ps in the trial of the same base, about 75 ps apart. Two
findings followed, and both were fixed without touching the base's
placement of any other cell:

- Hold. The change decodes AHB inputs (minimum input delay 0) in two or three
  gates into ``hresp`` and the new flop, and missed hold at FF by up to
  28.5 ps. A metal change cannot add hold cells, so each response group now
  holds two HB4xp67 delay cells, and the layout stage repairs hold with free
  spare delay cells on the branch with the most setup slack.
- Setup. The patch had put two OA22 levels after the base's own next state
  of ``hresp``, whose path had +82.2 ps at SS. The patch engine now gives each
  critical register's late next state exactly one spare gate to the
  register and computes the rest in parallel, and places those cells at the
  response registers.

Hold cells in the top
---------------------

The aim of fewer than 1,000 hold cells in the top is missed in the base:
1,056, that is 415 cells of the repairs and 641 delay cells behind input
buffers (640 south-edge data inputs and ``hresetn``), against 889 in
release 1.1. The register tree came out with 7 levels and 25 ps of skew
(release 1.1: 10 levels, 11 ps), and after the re-balance on global-route
estimates the lead of the top's registers over the tiles' differs between
SS and FF by 15 to 45 ps, where release 1.1 had 4 ps. Hold repair then pads
tile-to-adapter paths at FF or adapter-to-tile paths at SS. Three kinds of
attempt on the same placement did no better; the route-stage counts are
compared, the committed settings giving 379.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree
     - Routed lead, top less tile, SS / TT / FF
     - Hold cells added at the route
   * - committed: skew limit 80 ps, lead setting -7 ps
     - 7 levels, 25 ps skew
     - see the clock report of the release
     - 379
   * - the same, before the delay spares at the slave (a placement 8 cells
       apart)
     - 7 levels, 44.5 ps
     - -26.1 / -14.5 / -8.2 ps
     - 578
   * - skew limit 20 ps
     - 6 levels, 6.8 ps
     - -41.4 / -19.3 / -8.1 ps
     - 653
   * - skew limit 20 ps, lead setting 0
     - 6 levels, 6.8 ps
     - -55.4 / -30.0 / -17.1 ps
     - 985
   * - lead setting 0 and -3 ps
     - 7 levels, 44.5 ps
     - -33.6 / -16.8 / -8.3 and -24.5 / -11.4 / -4.7 ps
     - 1,243 and 1,290
   * - skew limit 20 ps, 60 and 40 um between tree buffers
     - 8 levels, 7.0 ps; 6 levels, 22.2 ps
     - -48.0 / -19.0 / -3.9 and -22.3 / -8.0 / -1.7 ps
     - 676 and 630

A change of eight cells at the slave moved the count by 200, so the figure
follows the tree that the builder happens to make more than any setting.

The base
--------

The base is commit 8d884c5. Its record was renewed first, in runs of their
own: ``signoff run --only
slack,size,placement,routing,power,sdc,exceptions,constrained --record`` at
both levels, then a whole run of the tile under the release bars, and then
the top's power again with ``--only power --record``, because sign-off adds
each tile copy's own power only once the tile has a whole run.

One ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of 8d884c5,
with an empty build folder, built both levels from nothing and signed them
off. The top's layout is the same DEF byte for byte as the builds that the
record and the metal change were made on, and the tile's as the tile of
every later commit.

::

   SIGNOFF PASS sw_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1433 s
   PASS  record       19 of 19 items passed, 0 s

   SIGNOFF PASS sw_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 1457 s
   PASS  drc          3 of 3 items passed, 5948 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The own checks of that run: the floorplan, targets (SLVT share 3.1% tile,
0.7% top, 2.8% in all; tile utilization 45.87% at the start, 48.38% routed),
scan shift through all 140 chains and the four-state run passed. The flat
timing failed in all four sessions (``FLAT TIMING ERROR: domain error:
argument not in valid range``): the tied clock pins of the spare flops have
an infinite arrival, which the script averaged. The script leaves them out
from d0f4fec on; run again with it on the same build and the same sign-off
outputs, it passed:

::

   mode corner   setup WNS  setup TNS   hold WNS   hold TNS  verdict
   func slow          32.1        0.0       27.5        0.0  ok
   func fast         243.4        0.0        4.7        0.0  ok
   shift slow        954.6        0.0       27.5        0.0  ok
   shift fast        979.3        0.0        4.7        0.0  ok
   FLAT TIMING PASS: 4 sessions, 0 problems

and its negative test still failed both damaged cases. The run took 2 h 9 min
45 s, the top's DRC deck ending 5,948 s into its sign-off.

Against release 1.1 (sign-off figures of each release run; cells counted
with taps, fill and macros left out, by ``make cluster-cell-report`` for the
top's hold cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (41ac351)
     - Base of release 1.2 (8d884c5)
   * - placed cells in the tile, spares included
     - 30,113
     - 30,288, of which 451 spares
   * - placed cells in the top, spares included
     - 30,397
     - 30,959, of which 617 spares
   * - spare cells by kind, tile
     - none
     - 82 SDFHx1, 82 INVx1, 41 each of NAND2x1, NOR2x1, AO22x1, OA22x2,
       BUFx2, TIEHIx1 and TIELOx1
   * - spare cells by kind, top
     - none
     - 86 SDFHx1, 101 INVx1, 60 NAND2x1, 60 NOR2x1, 78 AO22x1, 56 each of
       OA22x2, BUFx2, TIEHIx1 and TIELOx1, 8 HB4xp67
   * - tile utilization, routed
     - 48.2%
     - 48.8%
   * - hold cells in the top
     - 889
     - 1,056 (415 repair, 640 south-edge input delay cells, one on
       ``hresetn``)
   * - tile, setup SS / FF, hold SS / FF (func)
     - +5.9 / +117.5, +15.2 / +4.7 ps
     - +10.3 / +123.1, +18.8 / +8.2 ps
   * - top, setup SS / FF, hold SS / FF (func)
     - +24.4 / +235.0, +35.8 / +3.0 ps
     - +62.2 / +243.5, +30.4 / +4.6 ps
   * - flat timing, setup SS, hold FF
     - +24.5 / +3.0 ps
     - +32.1 / +4.7 ps (script of d0f4fec, both levels' sign-off extractions)
   * - scan shift mode, setup at SS, tile / top
     - +4.67 / +0.95 ns
     - +4.67 / +0.95 ns
   * - port registers from the mean clock arrival, tile / top
     - 7.2 / 19.4 ps
     - 27.5 / 13.9 ps
   * - tile power at TT, of it leakage
     - 21.63 mW, 2.090 mW
     - 21.94 mW, 2.085 mW
   * - cluster power at TT, with the eight tiles
     - 188.29 mW
     - 190.72 mW
   * - static drop, tile worst rail / top worst rail
     - 0.223% / 1.87%
     - 0.179% / 1.90%
   * - DRC, drawn windows
     - clean, 51 of 255 tile and 533 of 2,664 top windows
     - clean, the same draw

The tile's worst setup path at SS moved from +5.9 ps, ``east_in_vector_valid``
into an entry of the vector switch's input buffer, to +10.3 ps,
``tile_id[0]`` into the pending count of the scalar local port. The spares
in the cross of channels change the legalized placement there, and with it
what the placement repair, which keeps a 10 ps margin, makes of each path.
The slack of the old worst path in the new layout was not looked up. The top's worst setup rose from +24.4 to
+62.2 ps because the response registers' reserve in the layout mode moved
the AHB decode, the old tightest path, well clear.

Identification register
-----------------------

The register is in ``rtl/top/sw_ahb_slave.sv`` from commit 7254f96, the
interface specification first. A pending identification read is a flop of
its own (``id_pending``), set by an accepted read of index 0x3F with size 2
and aligned, and cleared by ``hresetn``. It takes priority over a ring word
at the tail, below reset and accept. ``hresp`` takes the refused term with
the identification read excepted, and ``issue`` is unchanged, because
index 0x3F stays unmapped for the ring.

The reference model and the case generator answer index 0x3F, and the bench
gained the run ``+test=ident`` (commit ba6e4c3). Sign-off takes at most
twelve runs, so ``random`` became the second part of ``routes``, its script
unchanged line for line after the seam. The changed lines of ``tb/``,
``model/``, ``tests/cases/`` and ``designs/`` against 41ac351, with their
reasons:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``tests/cases/ahb.txt``
     - the read of index 0x3F of tile 6 expects OKAY with one wait state
       and 0x53571200, where it expected ERROR
     - index 0x3F is the identification register
   * - ``tests/cases/routes.txt``, ``random.txt``
     - ``random`` runs as the second part of ``routes`` after a
       configuration reset; ``random.txt`` is gone
     - a twelfth run was needed for ``ident``
   * - ``tests/cases/ident.txt``
     - new: the run ``+test=ident``
     - the identification register
   * - ``designs/sw_cluster.json``, ``designs/sw_tile.json``
     - ``+test=random`` out, ``+test=ident`` in
     - the same
   * - ``tb/sw_cluster_tb.sv``
     - ``hreadyout`` and ``hresp`` checked in every cycle of every transfer;
       the ``abandon`` command may leave a write, so that a word with the
       error bit can be left in the ring
     - exactly one wait state must be seen, and R23 needs a word with the
       error bit at the tail
   * - ``tb/unit/sw_ahb_slave_tb.sv``
     - the read of 0x3F expects OKAY with one wait state; a write, a
       misaligned read and a size-1 read of 0x3F expect ERROR; the
       unmapped read moves to 0x3E; the case of a transfer accepted in the
       second error cycle moves from 0x3F to 0x3E; R23 at the unit level
     - the identification register
   * - ``model/sw_model.py``, ``model/gen_cases.py``
     - the word, the wait states of every transfer in one function, the
       ``ident`` case
     - the identification register

The run covers a read in every tile window, a write, wrong sizes and
misaligned accesses (ERROR), IDLE and BUSY beats, bursts that mix
identification reads with mapped transfers, a read in the first cycle after
each reset, a read accepted at the edge where a one-cycle ``hresetn`` ends
with a word left in the ring (with and without the error bit), and reads in
streaming traffic. On the RTL of release 1.1 it fails (the unit bench fails
22 checks):

::

   test=ident FAIL
   BENCH ERROR edge 18: AHB  read 000000fc size 2: expected  OKAY 1 waits data 53571200, seen ERROR 1 waits data 00000000
   BENCH ERROR edge 18: AHB 000000fc accepted at edge 15: cycle 15 has hreadyout 0 hresp 1, expected 0 0
   test=ahb FAIL
   BENCH ERROR edge 18311: AHB  read 000006fc size 2: expected  OKAY 1 waits data 53571200, seen ERROR 1 waits data ffffffff

On the new RTL, sign-off's function checks (``--only
lock,design,bench,coverage,mutants``) passed at both levels: 100% of lines
and branches, 30 of 30 mutants and 20 of 20 in control logic caught at each
level, the one mutant drawn in the new logic caught by ``r1_read_latency``.
CI ran the same checks at 5dc53e7. A copy of the RTL without the reset
term of ``id_pending`` passes every run: the flop can then be set only by a
transfer presented while ``hresetn`` is low, and it changes only ``hrdata``
in a cycle where the interface leaves it undefined. Sign-off has not drawn
that mutant.

The metal change
----------------

``make cluster-release`` clones the base commit into ``build/base``, builds
both levels there, checks that the tile of this checkout is the base's (DEF
compared), synthesizes the new RTL and makes the change on the base's routed
top in ``build/sw_cluster_eco``. The patch pairs registers by name and finds
35 changed endpoints (the 32 ``hrdata`` registers, ``hresp``, ``hreadyout``)
and one new register; ``issue`` is proved unchanged. The patched base is
proved equal to the new netlist at 13,126 endpoints before any wire is
drawn. The tables of the change, with every spare, its slack and the
farthest pin of its net, the delay spares and the 125 nets routed, are in
the record "Release 1.2, tables of the metal change".

The run of ``make cluster-release`` at a5a9cd0 (timing of its own routing,
extracted as sign-off extracts):

::

   spares used                  57
   spares for hold              5
   nets routed                  125
   nets held and restored       37007, all with their own shapes
   router violations            0
   mode    corner       setup setup tns      hold  hold tns
   func    slow         +18.1       0.0     +30.9       0.0
   func    typical     +145.4       0.0     +16.6       0.0
   func    fast        +213.4       0.0      +4.3       0.0

The new flop ``u_ahb.id_pending`` is the spare ``spare_response02_sdfh_0``,
clocked from ``clknet_leaf_87_clock_registers`` 0.9 um away and stitched
into chain 133 as its second flop (556 flops). The worst setup path at SS
runs from ``haddr[3]`` through its input buffer and the base's decode to
the old next state of ``hresp``, and through one AO22 to the register. The
first run of the change, at 5dc53e7, wired four ``haddr`` ports to spares
ahead of their input buffers, which sign-off's electrical check failed; the
patch now never takes a port's own net as a cut point (a5a9cd0).

A sign-off of the changed top with ``--only
frozen,equiv,rtl,structure,placement,grid,routing,parasitics,corners,slack,clocks,electrical,constrained,sdc,exceptions,crossings,lvs,macros,size``
at 3146472 (the same files as a5a9cd0 for the layout):

::

   PASS  frozen       5 of 5 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  rtl          6 of 6 items passed, 770 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 173 s
   PASS  routing      6 of 6 items passed, 898 s
   PASS  lvs          7 of 7 items passed, 1002 s
   SIGNOFF PARTIAL sw_cluster (not signed off): 19 passed; not run: lock, design, bench, coverage, mutants, gatesim, antenna, power, ir, drc, rebuilt, levels, goals, faults, record
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125
            setup_slack_func_SS_ns=0.018628 hold_slack_func_FF_ns=0.005524 port_skew_ns=0.013933

Every item of the frozen check reports 0 changes (base layers, ports, pins,
pin order and outline). Its figure ``cells_added`` reads 2 all the same.
Traced at 9927714 with ``--only frozen`` on a rebuild of the change: the
two are the TIEHI spares ``spare_response03_tiehi_0`` and
``spare_data03_tiehi_0``. In the base neither has any pin connected, so the
netlist that the check writes of the base lists them with an empty port
list; the change takes each one's output as a constant 1 for a patched
gate, and in the changed top's netlist each has that one connection. Both
netlists hold the same instance names, and the COMPONENTS of the base's DEF and of the changed
top's DEF are the same 206,577 entries with the same master, place and
orientation (compared by a short script, not committed). No cell was added.

The scan shift check on the changed top (``make scan``)
passed with the new flop on its chain: 140 of 140 chains, the longest 556
flops, 741 spare flops left out.

Commands
--------

The times are wall clock on 15 cores, with other runs beside them.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Verdict
     - Time
   * - ``signoff run --only
       slack,size,placement,routing,power,sdc,exceptions,constrained
       --record`` on both levels, a whole run of the tile under the release
       bars, then ``--only power --record`` on the top
     - 387b979 for the tile and 4dad4dd for the top, the layout files of
       8d884c5
     - figures written to runs/signoff.csv and committed as 8d884c5;
       ``SIGNOFF PASS sw_tile``
     - 20 min, 18 min, 21 min and 5 min
   * - ``make signoff SIGNOFF_ARGS=--release``
     - a clean clone of 8d884c5, empty build folder
     - ``SIGNOFF PASS sw_tile``; ``SIGNOFF PASS sw_cluster``; own flat
       timing failed (a fault of the script, above), every other own check
       passed
     - 2 h 9 min 45 s
   * - ``make flat-timing`` with the sign-off outputs of that run
     - the script of d0f4fec on the build of 8d884c5
     - ``FLAT TIMING PASS: 4 sessions, 0 problems``
     - 52 s
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on both
       levels
     - the files of ba6e4c3, in a worktree
     - every check passed at both levels
     - 6 min and 3 min
   * - ``make cluster-release``
     - 5dc53e7
     - change made; sign-off's electrical check then failed four ``haddr``
       ports wired to spares ahead of their buffers
     - 22 min 49 s from an empty base folder
   * - ``make cluster-release``
     - a5a9cd0
     - change made: setup +18.1 ps at SS, hold +4.3 ps at FF, 0 router
       violations
     - 5 min 2 s with the base built
   * - ``signoff run`` of the changed top, the 19 checks listed above
     - 3146472, the layout of a5a9cd0
     - 19 passed
     - 17 min
   * - ``make scan``
     - a5a9cd0
     - ``SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass``
     - 35 s
   * - ``make cluster-release`` twice
     - 3146472
     - the first made the change again, with the same DEF byte for byte;
       the second found nothing to do
     - 3 min 47 s and 23 s
   * - ``make check-floorplan check-negative``
     - 3146472
     - every case as expected (floorplan 10 and 18, targets 6, scan shift,
       four-state, unit size, the patch 7 of 7); flat timing's and the
       Liberty check's negative tests need a top sign-off folder and a
       hand-off, which that build did not have
     - 5 min
   * - ``make handoff``
     - 13ae1ce, then ab64458
     - every view of the changed top built and read back; the Liberty check
       first failed (213 of 216 arcs 9 to 14 ps apart), because the model is
       extracted by the layout tool and the changed top was timed on
       sign-off's extraction; with the layout tool's extraction of the
       changed top (ab64458) ``LIBERTY CHECK PASS: 216 arcs at 3 corners,
       the largest difference 1.0 ps (tolerance 2.0 ps), 0 arcs waived``;
       its negative test 5 of 5 as expected
     - 2 min 13 s
   * - ``make model``
     - 13a79d1
     - every model passed, and the rate model at depth 3 gave its expected
       counterexample
     - 54 s
   * - ``.ci/run`` with an empty HOME, in a clean clone
     - 5dc53e7, cbf68ef and 13a79d1
     - passed each time
     - 13 min 51 s, 13 min 5 s and 12 min 56 s
   * - ``make tile-final tile-views``, then ``make signoff-tile
       cluster-release``, on a new machine from nothing
     - 9927714
     - ``SIGNOFF PASS sw_tile`` (record 19 of 19); the change made again,
       the same DEF as the release run's
     - 19 min
   * - ``signoff run --only frozen`` of the changed top
     - 9927714
     - frozen 5 of 5; ``cells_added=2`` traced to two TIEHI spares
     - 3 min
   * - ``signoff run --only slack,placement,routing,size`` on the rebuilt
       base, in its clone
     - 8d884c5, rebuilt at 9927714
     - the base's record figures to the last digit
     - 7 min
   * - ``signoff run --only
       slack,size,placement,routing,power,sdc,exceptions,constrained
       --record`` of the changed top
     - 9927714, committed as 3a1d5b7
     - 13 figures written
     - 9 min
   * - ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff``,
       ``make check-negative``, ``make model``
     - a clean clone of 467318f, empty build folder
     - ``SIGNOFF PASS sw_tile``; ``SIGNOFF PASS sw_cluster``; every own
       check passed; ``LIBERTY CHECK PASS`` (216 arcs, 1.0 ps at most);
       check-negative stopped at the floorplan test's inputs; model failed
       (no ``rumur``), then passed once installed
     - 1 h 16 min 17 s; 83 s; 15 s; 38 s
   * - ``make check-negative`` on the build of that run, with the tests of
       c806bfb
     - c806bfb files, 467318f build
     - every test as expected: floorplan 18, targets 6, scan 5, four-state 2,
       flat timing 2, unit size 2, Liberty 5, patch 9
     - 4 min 13 s
   * - ``make cluster-eco-equiv`` without and with the reset
     - 9927714 build, 314b0db and 722a462
     - INCONCLUSIVE (exit 2) without, for the changed top and for the base's
       routed top; EQUIVALENT (exit 0) with it; the base's routed netlist
       against the new RTL NOT-EQUIVALENT (exit 1)
     - 7 min 29 s, 7 min, 7 min, 1.5 min
   * - ``make cluster-release`` with release 1.2 as the base and the metal
       revision raised to 1, then ``signoff run --only
       frozen,equiv,slack,routing,electrical,lvs``
     - a scratch clone with the files of a4c7a7b
     - first two tries failed (the earlier change's flop was not paired, and
       the outputs of used spares were not cut points); with both fixed: 2
       spares, 7 nets, 6 checks pass, frozen ``cells_added=0``
     - 18 min with the nested bases, then 2 min 41 s; 10 min
   * - ``make cluster-release``
     - a4c7a7b
     - the same DEF as the release run of 467318f (sha256 29d9fd77...)
     - 3 min
   * - ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff``,
       ``make check-negative``, ``make model``
     - a clean clone of c806bfb, empty build folder: the release run
     - ``SIGNOFF PASS sw_tile``; ``SIGNOFF PASS sw_cluster``; every own
       check passed; ``LIBERTY CHECK PASS``; every negative test as
       expected; every model as expected
     - 1 h 13 min 39 s; 1 min 9 s; 2 min 43 s; 34 s
   * - ``.ci/run`` with an empty HOME, in a clean clone
     - c806bfb, then ebed968
     - passed each time
     - 8 min 10 s beside the release run's DRC, 8 min 6 s alone
   * - ``signoff run --only drc --seed 1`` on the release build
     - 467318f build
     - ``PASS  drc 3 of 3 items passed``, 533 windows, 813 distinct with the
       first draw
     - 66 min
   * - ``signoff run --only drc --seed 2`` and ``--seed 3``, side by side
     - the release build of c806bfb
     - both ``PASS  drc 3 of 3 items passed``; 1,212 distinct windows in the
       four draws
     - 58 min each
   * - ``scripts/drc_draw_cover.py`` on the clips of the release run and of
       the other draws
     - 467318f build
     - 144 of 153 spare cells on the changed nets and 3,448 of 4,074 route
       points in a drawn window; seen to stop on a folder with no clip
     - under a minute

Not run and open
----------------

- The hold cells of the top miss the aim of fewer than 1,000 (1,056, above).
- The DRC deck's draw of the top holds 533 of its 2,664 windows. Read with
  ``scripts/drc_draw_cover.py`` on the release run's clips, the draw holds
  144 of the 153 spare cells on the changed nets (the cells of the change
  and the other cells of their groups, tied to the changed tie nets) and
  3,426 of the 4,074 route points of the 125 nets. The group
  ``spare_data00``, which holds the selections of ``hrdata[2]`` and
  ``hrdata[4]`` and the select buffer of the change, lies outside it. A
  second draw on the same build (``--seed 1``) was clean as well; its 533
  windows share 253 with the first, so the two hold 813 distinct windows of
  2,664, and together 144 of the 153 cells and 3,448 of the 4,074 route
  points. ``spare_data00`` lies outside both. Two more draws on the build of
  the release run of c806bfb (``--seed 2`` and ``--seed 3``) were clean; the
  four draws hold 1,212 distinct windows of 2,664, and still 144 of the
  cells, 3,448 of the route points, and not ``spare_data00``. The rest of
  the top, 1,452 windows, has not been checked by the deck.
- The patch search proves its cones with ABC; the equivalence tool was not tried for that
  step. The finished change is proved by sign-off's equivalence check and by
  ``make cluster-eco-equiv`` from a reset; from an arbitrary start state the
  equivalence tool gives no answer on the routed top, base and change alike.
- The first release run (467318f) did not pass ``make check-negative``: the
  negative tests of the floorplan, targets, scan and flat timing checks read
  the files of a fresh top layout, which a release build does not make, and
  the patch's negative test had failed its own small case since a5a9cd0 (its
  base had no input buffers, and the rule on port nets then found no cut
  point). This run record's earlier line that the patch test passed 7 of 7
  at 3146472 could not be reproduced. Both were fixed (aca0bd3, c806bfb,
  a4c7a7b) before the release run of c806bfb.
- ``make model`` first failed in the release clone of 467318f because this
  machine had no ``rumur``; installed from Debian, it passed.
- A chain of more than two metal changes is not provided for: the base's
  placement is looked up one clone deep.
