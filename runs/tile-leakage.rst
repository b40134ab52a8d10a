Tile, threshold recovery after routing
======================================

The tile is placed and repaired with RVT, LVT and SLVT open everywhere, and
until this run nothing gave the fast flavours back once timing had closed. The
release tile holds 2,626 SLVT and 4,417 LVT cells of 30,113. Sign-off's power
check gives it 2.10 mW of leakage at TT out of 21.65 mW, but 2.06 mW of that
belongs to the 16 fakeram7_128x64 macros, whose typical-only Liberty charges
the same leakage at every corner. The standard cells leak 0.041 mW at TT, of
which the SLVT cells 0.033 mW, and about 0.22 mW at SS. A change of flavours
can reach only that share, which is a few percent of the tile's leakage at TT
and about a tenth at SS.

Cause and fix
-------------

The routing stage now ends with a swap of flavours, after detailed routing
and before the filler cells. Its one setting, ``LEAKAGE_SETUP_MARGIN`` (20 ps),
is in the routing section of the tile's flow configuration. In the kit the
SLVT, LVT and RVT masters of one cell have the same outline, pin shapes and
M1 obstructions and differ in their implant layers only, so a swap needs no
new wires. The stage compares these shapes master by master before it uses a
pair.

The stage times the tile on the flow's extraction with both corners loaded,
after the constraints have been read again so that the port budgets count
from the routed tree. Cells with at least 20 ps of setup slack are tried in
order of slack, the most first. Each SLVT cell is tried as RVT and then as
LVT, and each LVT cell as RVT. A swap is taken back when the cell's own paths
keep less than 20 ps, when the worst setup slack or the worst hold slack of
the tile falls, or when a slew, capacitance or fanout limit is broken. Two
groups of cells keep their flavour:

- the clock tree and every clock sink (registers, clock gates, macros),
  because a register's clock pin load differs between flavours
  (SDFHx1 0.448 fF for RVT, 0.476 fF for SLVT at SS) and would move the
  insertion delay;
- the logic from the registers to the output ports, because the port budgets
  count from a reference register that each timing session picks by the
  corners it loads.

The router's own power recovery was tried first, on the release's routed
database. Limited to cells of one footprint and without downsizing, it changed
no cell. Without those limits it resized about 5,400 cells and added 36
buffers, lost up to 14 ps of setup and took the change back, and the router
still reported 29 nets whose detailed wires the repair had removed. The swap
was therefore written as a loop of its own, which takes 75 s of the routing
stage.

A first trial swapped the output paths as well, and timed the ports against
the reference register picked at the clock tree step. It left 878 SLVT and
1,672 LVT cells and passed sign-off's slack and electrical checks with +5.9 ps
of setup at SS. The tile's own final timing report, which picks the reference
at the slow corner alone, showed -7.7 ps at ``west_out_vector_data[42]``, a
path that the stage had kept at 20 ps or more. With the constraints read again
on the routed tree, the same report still showed -0.2 ps at
``south_in_vector_credit``. The output paths were therefore left out, which
keeps about 870 more SLVT cells.

Run
---

The run was made from the scripts of f572a9d, on the release
tile's clock tree database of 28c404c. The routing stage and everything after
it were built again with 4 threads. The routed wires came out equal to the
release's (319,643 um and 344,564 vias, no router violation). The times are
wall clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time
   * - ``make TOOL_THREADS=4 -o $PWD/build/sw_tile/stamps/cts -o
       $PWD/build/sw_tile/results/asap7/sw_tile/base/4_cts.odb tile-final
       tile-views``
     - built, with the insertion delay files unchanged
     - 263 s (first trial 225 s)
   * - ``signoff run signoff/sw_tile.toml -j 4 --only
       slack,clocks,electrical,power --out build/signoff_try``
     - SIGNOFF PARTIAL, the four groups pass
     - 1,153 s (clocks 1,147 s)
   * - the same sign-off command, an earlier attempt on this layout
     - slack and electrical passed, then the run was terminated from outside
       (exit status 143) while the workload bench compiled
     - 413 s
   * - the same sign-off command on the first trial's layout
     - slack and electrical passed, stopped before power for the rebuild
     - not timed

The ``-o`` options keep the stages up to the clock tree as they are. The
flow configuration is an input of every stage's content stamp, so a plain
``make tile`` after this change builds the whole tile again.

Results
-------

Leakage at SS and the second TT figure come from a timing session of the
final database with the flow's SPEF and default activity. Sign-off's power
check uses the workload's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - leakage at TT, sign-off power check
     - 2.103 mW
     - 2.090 mW
   * - of which standard cells at TT, sign-off power check
     - 0.041 mW
     - 0.028 mW
   * - total power at TT, sign-off power check
     - 21.65 mW
     - 21.63 mW
   * - leakage at TT, default activity
     - 2.093 mW
     - 2.083 mW
   * - leakage at SS, default activity
     - 2.286 mW
     - 2.222 mW
   * - of which standard cells at SS
     - 0.224 mW
     - 0.159 mW
   * - RVT, LVT and SLVT cells
     - 23,070, 4,417, 2,626
     - 26,585, 1,785, 1,743
   * - SLVT share
     - 8.7%
     - 5.8%
   * - setup at SS, func, sign-off
     - +5.4 ps
     - +5.9 ps
   * - hold at FF, func, sign-off
     - +4.7 ps
     - +4.7 ps
   * - setup at SS, shift, sign-off
     - +4.68 ns
     - +4.67 ns
   * - setup at SS, func, the tile's final timing report
     - +9.0 ps
     - +9.5 ps
   * - insertion delay at SS, TT and FF (hand-off views)
     - 229.4, 167.1, 131.6 ps
     - 229.4, 167.1, 131.6 ps
   * - mean clock arrival at SS, TT and FF, sign-off
     - 243.6, 176.9, 138.8 ps
     - 243.6, 176.9, 138.8 ps
   * - port registers against the mean clock arrival, sign-off
     - 7.2 ps
     - 7.2 ps

Endpoints by setup slack at SS, from the stage's own session before and after
the swap (both corners loaded, the flow's layout mode, which also times the
scan paths at the functional period):

=================  ======  =====
Setup slack (ps)   Before  After
=================  ======  =====
0 to 10            7       5
10 to 20           245     249
20 to 30           535     1,857
30 to 40           1,058   1,364
40 to 50           789     559
50 to 60           1,080   188
60 to 70           430     88
70 to 80           88      28
80 to 90           38      31
90 to 100          3       9
100 to 200         328     811
200 and more       11,488  10,900
=================  ======  =====

The stage's worst setup slack, 3.48 ps before and 3.99 ps after, is a port
path timed against the reference that the session picks over both corners,
and is not the figure that sign-off measures.

From the routing log::

   [INFO FLW-0957] 8978 cells of the clock tree, its sinks and the output paths kept
   [INFO FLW-0952] before: R 23070, L 4417, SL 2626; setup 3.48 ps, hold 4.31 ps
   [INFO FLW-0954] 5009 cells with 20 ps of setup slack or more
   [INFO FLW-0955] L to R: 2858 cells
   [INFO FLW-0955] SL to R: 657 cells
   [INFO FLW-0955] SL to L: 226 cells
   [INFO FLW-0956] swaps took 75 s
   [INFO FLW-0952] after: R 26585, L 1785, SL 1743; setup 3.99 ps, hold 4.31 ps

From sign-off::

   PASS  electrical   13 of 13 items passed, 366 s
   PASS  slack        36 of 36 items passed, 367 s
   PASS  power        3 of 3 items passed, 804 s
   PASS  clocks       10 of 10 items passed, 1147 s
   figures: power_mw=21.627 period_ns=1 setup_slack_ns=0.005854 hold_slack_ns=0.004719

Not checked
-----------

Only the slack, clocks, electrical and power groups of sign-off were run. The
DRC and LVS decks, the equivalence of the final netlist, the gate-level
simulation, the record check and the project's own target checks were not
run on this layout. The swaps change masters only, but the implant layers of
the merged GDS changed under 3,741 cells, and the DRC deck has not seen them.
The top was not built again on the new tile views, so its clock tree, its
sign-off and the flat timing across both levels were not checked. In the
tile's slow timing view the output arcs moved by 0.2 ps at most, while the
setup and hold arcs of the inputs changed with the swaps, within the tile's
own input budgets.
