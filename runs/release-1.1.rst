Release 1.1
===========

Release 1.1 recovers the area and power that hold repair spent at the top and
part of the leakage of the tile's low-threshold cells, makes the top's last
repair stage time its own routing, and corrects the hand-off of release 1.0.
The function does not change, and ``tb/`` is the locked testbench of release
1.0. Both levels were signed off under the release bars (``signoff run
--release``), which allow no open item, by one ``make signoff`` in a clean
checkout of commit 41ac351, which built both levels from nothing. An earlier
run at de8cf73, in a checkout moved forward from 76288f1, gave the same
verdicts; the layouts of the two runs are the same files byte for byte (DEF
of both levels compared), so every figure below holds for both.

Commands
--------

The times are wall clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - Command
     - Checkout
     - Verdict
     - Time
   * - ``make tile-final tile-views``, ``make cluster``, a whole sign-off of
       the tile, then ``signoff run --only
       slack,size,placement,routing,power,sdc,exceptions,constrained
       --record`` at both levels
     - a clean checkout of 88d4a7f, moved to 041036d before the top was
       built again
     - figures of both levels written to runs/signoff.csv, committed as
       b9b5c64
     - 36 min for the two record runs
   * - ``make signoff SIGNOFF_ARGS=--release``
     - a clean checkout of 76288f1
     - ``SIGNOFF PASS sw_tile``; the top's sign-off stopped by hand after
       ``FAIL equiv``: two egress entries, ``u_egress1_vector.entry[474]``
       and ``u_egress2_vector.entry[418]``, had next states that differed
       from the synthesized netlist
     - 38 min to the top's equivalence check
   * - ``make cluster``, then ``signoff run signoff/sw_cluster.toml --only
       equiv,slack,size,placement,routing,power,sdc,exceptions,constrained
       --record``
     - the same checkout, moved to f1d10c3 and then to f7ec0dd, which fixes
       a bracket in the new scan-output check
     - equiv, slack, size, placement, routing, power, sdc, exceptions and
       constrained pass; the top's figures were committed as de8cf73
     - 5 min for the top from its clock tree, 22 min for the checks
   * - ``make signoff SIGNOFF_ARGS=--release``
     - the same checkout, moved to de8cf73
     - ``SIGNOFF PASS sw_tile``; ``SIGNOFF PASS sw_cluster``; every own check
       passed
     - 2 h 3 min 50 s, the top's DRC deck ending 5,858 s into its sign-off
   * - ``make signoff SIGNOFF_ARGS=--release``
     - a clean checkout of 41ac351, with an empty build folder; 41ac351
       changes, against de8cf73, only documents, the CI script, and the own
       flat timing of ``make signoff``, which now reads both levels'
       sign-off netlists and extractions
     - ``SIGNOFF PASS sw_tile``; ``SIGNOFF PASS sw_cluster``; every own check
       passed; the DEF of both levels equal to the run at de8cf73
     - 2 h 3 min 57 s, the top's DRC deck ending 5,739 s into its sign-off
   * - ``make handoff``
     - 41ac351, the same checkout
     - every view built and read back; ``LIBERTY CHECK PASS: 216 arcs at 3
       corners, the largest difference 1.1 ps (tolerance 2.0 ps), 0 arcs
       waived``
     - 1 min 36 s
   * - ``make check-negative``
     - 41ac351, the same checkout
     - every case as expected: floorplan 16 of 16, targets 6 of 6, scan
       shift 3, four-state 2, flat timing 2, unit size, Liberty check 5 of 5
       (after ``make check-floorplan``, 5 s)
     - 3 min 23 s
   * - ``make model``
     - 41ac351, the same checkout
     - every model passed, and the rate model at depth 3 gave its expected
       counterexample
     - 39 s
   * - ``make handoff``
     - de8cf73
     - every view built and read back; ``LIBERTY CHECK PASS: 216 arcs at 3
       corners, the largest difference 1.1 ps (tolerance 2.0 ps), 0 arcs
       waived``
     - 2 min 1 s
   * - ``make check-negative``
     - de8cf73
     - every case as expected: floorplan 16 of 16, targets 6 of 6, scan
       shift 3, four-state 2, flat timing 2, unit size, Liberty check 5 of 5
       (run after ``make check-floorplan``, which writes the placed DEFs that
       it reads, and once the top's sign-off had written its timing folder)
     - 5 min 18 s
   * - ``make model``
     - de8cf73
     - every model passed, and the rate model at depth 3 gave its expected
       counterexample
     - 54 s
   * - ``.ci/run`` with an empty HOME, in a clean checkout of its own
     - 7a923c4, which changes only documents after de8cf73
     - passed
     - 13 min 18 s
   * - ``.ci/run`` after landing
     - ebf1f21, which changes only documents after 7a923c4
     - failed after 174 s: the top's coverage and mutant checks stopped
       where the simulator's build compiles its precompiled header; the
       machine's disk had 366 MB free, against about 690 MB that a CI run
       writes
     - 174 s
   * - ``.ci/run`` with an empty HOME, in a clean checkout of its own, with
       100 GB free
     - ebf1f21
     - passed; at most 4.6 GB of memory in use and 686 MB written
     - 12 min 14 s
   * - ``.ci/run`` with an empty HOME, in a clean checkout of its own
     - fd2bb4b, which changes only documents after 9d438be
     - passed
     - 11 min 21 s

The first release commit, 2c12aa9, was left before its sign-off reached the
top, because its hand-off check still waived ``ingress1_scalar_valid``, which
holds the tolerance on the new layout, and the check fails on a waiver that
is not needed. Commit 76288f1 dropped the waiver. Its release run passed the
tile and failed the top's equivalence check. The scan chains are stitched
again after the clock tree, and at the end of two chains the path to the scan
output ran through a buffer that also drove the old last flop's own hold
path, so moving that buffer's input changed the two entries' logic. Commit
f1d10c3 moves the scan output at the port buffer's input instead. The trials
of the clock-tree record ran with the same fault, which their checks (slack,
clocks and flat timing) could not see.

Verdict lines
-------------

From the clean run at 41ac351:

::

   SIGNOFF PASS sw_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  record       19 of 19 items passed, 0 s

   SIGNOFF PASS sw_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  clocks       10 of 10 items passed, 1324 s
   PASS  lvs          7 of 7 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 5739 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

   PASS  slvt share         all levels: 14200 of 271301 cells, 5.2%
   SCAN SHIFT PASS: sw_tile, 16 of 16 chains pass
   SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass
   XCHECK PASS
   FLAT TIMING PASS: 4 sessions, 0 problems

The flat timing of that run read both levels' sign-off netlists and
extractions:

::

   mode corner   setup WNS  setup TNS   hold WNS   hold TNS  verdict
   func slow          24.5        0.0       15.1        0.0  ok
   func fast         234.8        0.0        3.0        0.0  ok
   shift slow        947.5        0.0       15.1        0.0  ok
   shift fast        973.3        0.0        3.0        0.0  ok

The run at de8cf73 gave the same verdicts, with the top's DRC deck at
5,858 s, and its own flat timing read the flow's extraction of the top.

Against release 1.0
-------------------

The top's cells by kind, hold cells and power come from
``make cluster-cell-report``, ``cluster-clock-report`` and
``cluster-power-report`` on the release build, the power on sign-off's own
TT extraction with the activity of sign-off's workload run. The lead is the
tiles' registers (tile pin plus the tile's insertion delay) less the top's
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - hold cells in the top
     - 4,432 and the ``hresetn`` delay cell
     - 248 and 641 delay cells behind input buffers (889)
   * - placed cells in the top, taps, fill and tiles left out
     - 33,584
     - 30,397
   * - of them synthesized / repair buffers and gates / tie cells and their
       buffers / clock tree
     - 20,870 / 5,996 / 1,991 / 294
     - 21,479 / 5,726 / 1,991 / 312
   * - placed cells in the tile
     - 30,113
     - 30,113
   * - the top's own cells in the workload at TT: all / clock network / hold
       cells / the rest
     - 15.31 / 4.34 / 0.24 / 10.73 mW
     - 15.27 / 4.49 / 0.09 / 10.68 mW
   * - the top's leakage at TT
     - 0.017 mW
     - 0.012 mW
   * - cluster power at TT
     - 188.5 mW
     - 188.29 mW, of which 8 x 21.63 mW in the tiles
   * - tile leakage at TT (sign-off power) / at SS (default activity)
     - 2.103 / 2.286 mW
     - 2.090 / 2.222 mW
   * - tile flavours, RVT / LVT / SLVT
     - 23,070 / 4,417 / 2,626
     - 26,585 / 1,785 / 1,743
   * - insertion delay of the top, SS / TT / FF (sign-off clocks check)
     - 535.3 / 400.1 / 320.7 ps
     - 567.0 / 415.3 / 328.2 ps
   * - skew of the top's registers, port registers from the mean
     - 29.5 ps, 15.5 ps
     - 29.7 ps, 19.4 ps
   * - worst hold-path skew inside one adapter, SS / FF
     - 12.3 to 61.7 / 8.1 to 33.5 ps (flow's extraction)
     - 8.5 to 50.3 / 3.9 to 31.2 ps (sign-off's extraction)
   * - lead of the top's registers, SS / FF
     - 54 / 21 ps (flow's extraction), 64 to 80 / 26 to 31 ps in flat timing
     - 22.6 / 15.2 ps (sign-off's extraction)
   * - tile, setup SS / FF, hold SS / FF (func)
     - +5.4 / +117.6, +13.7 / +4.7 ps
     - +5.9 / +117.5, +15.2 / +4.7 ps
   * - top, setup SS / FF, hold SS / FF (func)
     - +60.4 / +231.0, +13.2 / +4.7 ps
     - +24.4 / +235.0, +35.8 / +3.0 ps
   * - flat timing, setup SS / FF, hold SS / FF
     - +62.7 / +235.0, +14.5 / +4.3 ps (flow's extraction of the top)
     - +24.5 / +234.8, +15.1 / +3.0 ps (both levels' sign-off extractions,
       the own check of the run at 41ac351); +15.8 / +234.3, +14.5 / +4.3 ps
       on the flow's extraction of the top (the run at de8cf73)
   * - static drop of the top, VDD / VSS
     - 1.53% / 1.87%
     - 1.53% / 1.87%

The local skew inside the adapters is that of the single register tree and
changed little. The hold cells between adapter registers fell from 985 to 10
because the scan chains now follow the tree's leaves, not because the skew
fell. The release 1.1 figures of the clock report read sign-off's extraction
(``CLUSTER_CLOCK_SPEF``), and those of release 1.0
the flow's own.

Not run or not met
------------------

- The top's 889 hold cells meet the aim of fewer than 1,000 by a small
  margin, and the count moves by a few hundred with the lead from one layout
  to the next. The clock-tree record gives the trials and what limits it.
- The tile's leakage fell by 0.013 mW at TT, because 2.06 mW of its 2.09 mW
  sits in the 16 macros, which a flavour swap cannot reach.
- The lead cannot be set apart at SS and FF with buffers, and one setting is
  chosen from both directions' hold needs.
- The DRC deck read a draw of 533 of the top's 2,664 windows of 10 um and
  51 of the tile's 255, so the rest was not checked by it.
- The tile's insertion delay in its views is measured at one slew per
  corner, 53, 42 and 37 ps, where the built trunk gives the tile pins 55.2
  to 65.6, 43.5 to 52.5 and 38.4 to 46.8 ps (the clock report of 9d438be on
  the build of 41ac351, sign-off's extraction). Sign-off is not affected,
  because the timing model is tabled by slew.
