Top, designed clock tree and hold
=================================

The release layout of 2561fc0 met hold at the top by brute force. Its flow
built one tree for the top's registers and the eight tile clock pins with the
tree builder's default structure, repaired hold on placement estimates against
a margin of 70 ps, and needed thousands of delay cells. This record measures
that layout, states what the new clock structure changed, and gives the trial
runs that led to it.

Release layout measured
-----------------------

The layout was rebuilt with ``make all`` at ade8d93, whose RTL, constraints and
flow scripts are those of 2561fc0, and read with ``make cluster-clock-report``
(arrival midway between early and late, on the flow's extraction). The tile's
insertion delay, the mean arrival at its registers from its pin, comes from
the tile's views: 229.4 ps at SS, 167.1 ps at TT and 131.6 ps at FF.

==================================  ================  ================
figure                              SS                FF
==================================  ================  ================
top registers, mean arrival         581.7 ps          336.4 ps
top registers, spread               573.8 to 601.4    320.5 to 344.7
AHB slave and ring registers        578.3 to 588.3    320.5 to 328.4
tile clock pins                     340.2 to 360.7    192.8 to 212.3
tile registers (pin + insertion)    579.0 ps          333.7 ps
==================================  ================  ================

The old tree already balanced the top's registers with the tiles' registers,
because the tile's timing model carries its clock tree path. The hold cells
came from the margin. Of the 14,319 hold cells in the top (43,465 placed cells
against 21,518 synthesized), 7,343 sat between two registers of one adapter,
4,591 between a south-edge input and its adapter register, 557 between a tile
output and an adapter and 269 on mesh links. A register-to-register path in an
adapter has about 25 ps of natural hold slack, so a margin of 70 ps bought
about three cells for each such path. The margin was set when the reference
register of the port budgets was picked on placement estimates and picked
again by sign-off on the routed layout.

The flat miss on ``hresetn`` into ``u_ahb.hresp`` had a second cause. The
``hresp`` and ``hreadyout`` registers take ``hresetn`` through the same gate as
the address decode, whose setup at SS is the top's tightest path. Hold cells in
front of those registers would delay the decode, so the repair added only two
cells there. The flat timing script also picked its port reference register
among all the registers of both levels, most of them in the tiles, which moved
the reference 1 to 3 ps from the top's own pick.

Changes
-------

- The tile pins leave the tree builder. A trunk from the north ``clk`` pin
  reaches them: a root at the pin, a turn in the middle of the row channel, a
  branch head for each tile row and two splits for each row, with the delay
  buffers that balance it.
- The tree builder clocks only the top's registers, from a head at their
  centre in the strip. With the tiles' pins gone and ``-max_skew 80`` it builds
  five levels, about 300 ps; with a limit of 30 ps it had kept a reserve for
  deliberate skew and grown ten levels and 530 ps.
- Delay buffers balance the two rows of tile pins, and the register tree
  against the tiles' registers, on the mean of SS and FF, first at the tree and
  again after a first global route. The top's registers lead by 25 ps, because
  a tile output feeds every entry of an egress buffer.
- Hold is repaired after the first global route, with the reference register
  picked again there, against a margin of 15 ps, and HB delay cells are allowed
  for it. The routed top is extracted, its last hold misses are repaired
  against 3 ps, and it is routed again.
- ``hresetn`` gets an HB4 delay cell behind its input buffer.
- The flat timing script takes the reference register that the top's sign-off
  picked in each mode and corner.

Trial runs
----------

Each trial took the placed top of ade8d93 through the clock tree, routing and
the final stage with the scripts of the next commit as they stood, and was read
by ``signoff run --only slack`` on its own output folder. Hold cells count
every cell that the repairs added, all routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Placed cells
     - Sign-off setup at SS
     - Sign-off hold
   * - 1
     - new trunk and register tree, margin 20, hold repaired on placement estimates
     - 10,016
     - 39,153
     - not run
     - not run
   * - 2
     - hold after a first global route, delay cells, margin 15
     - 6,705
     - 35,855
     - +74.0 ps
     - -41.7 ps at SS, ``hresetn`` to ``hresp``
   * - 3
     - top registers 25 ps ahead
     - 3,990
     - 33,205
     - +70.1 ps
     - -5.5 ps at FF, adapter to tile, 29 endpoints
   * - 4
     - lead 15 ps, ``hresetn`` delay cell
     - 4,922
     - 34,088
     - +50.4 ps
     - -11.4 ps at FF, adapter to tile, 77 endpoints
   * - 4b
     - trial 4 with hold repaired on the routed top
     - 5,624
     - not counted
     - +57.2 ps
     - +8.3 ps at FF
   * - 5
     - lead 25 ps, ``hresetn`` delay cell, hold repaired on the routed top
     - 4,432
     - 33,592
     - +60.4 ps
     - +4.7 ps at FF

In trials 3 and 4 the flow saw the adapter-to-tile paths pass, and sign-off saw
them miss. Global-route estimates put the top's register tree about 14% later
than extraction does, and the trunk about 12% later, so the routed lead came out
14 ps larger at FF than balanced. The repair on the extracted routed top closes
that gap. Trial 5, in flat timing across both levels with the top's reference
register, met setup by 62.7 ps and hold by 4.3 ps at FF.

What limits the hold cells
--------------------------

Trial 5 still needs 4,432 hold cells against the aim of 1,000.

===============================================  ==========  =================================================
ends                                             hold cells  cause
===============================================  ==========  =================================================
south-edge input to adapter register             2,371       minimum input delay 0 against the reference
                                                             register, with the 5% derate on both clock paths
adapter register to adapter register             986         28 to 35 ps of spread in the register tree
adapter register to tile input                   469         the 25 ps lead
tile output to adapter register                  191         the entries of each egress buffer
mesh links between tiles                         189         trunk skew and the derate on both tile trees
south-edge outputs, AHB, ring, scan and reset    226         minimum port delays of 0 and the ``hresetn`` cell
===============================================  ==========  =================================================

The largest share is set by the port budgets. An input's hold check starts at
the reference register's early clock and ends at the capture register's late
clock, and the reconvergence credit does not reach across the reference pin,
so the 5% derate applies to both whole latencies. At FF, with the top's
registers at about 308 ps, that is about 31 ps, to which the 8 ps uncertainty
and the flop's hold time add, against about 15 ps through the input buffer.
Each of the 1,400 input bits therefore needs about 30 ps of delay. The top's
registers cannot arrive much earlier, because they follow the tile's own
insertion delay of 229 ps at SS and 132 ps at FF, and a trunk that reaches
pins 700 um apart.

Release 1.0
-----------

The release run built the top from a clean checkout with the scripts of trial
5 and gave the same layout, 4,432 hold cells by ``make cluster-clock-report``.
The table sets it against the release of 2561fc0. Where a figure of 2561fc0
was not recorded, the before column reads the same inputs rebuilt at ade8d93,
timed by today's sign-off checks, and says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release of 2561fc0
     - Release 1.0
   * - hold cells in the top
     - 14,319 (rebuilt at ade8d93)
     - 4,432
   * - placed cells in the top, sign-off
     - 43,457
     - 33,584
   * - insertion delay, SS / TT / FF (sign-off clocks check)
     - 579.8 / 426.0 / 336.0 ps (rebuilt at ade8d93)
     - 535.3 / 400.1 / 320.7 ps
   * - skew of the top's registers, port registers from the mean
     - 33.1 ps, 24.7 ps
     - 29.5 ps, 15.5 ps
   * - tile pins, spread at SS / FF (clock report)
     - 20.4 / 19.5 ps (rebuilt at ade8d93)
     - 14.2 / 5.1 ps
   * - top registers less tile registers, SS / FF (tile pin plus the tile's
       insertion delay)
     - +2.8 / +2.7 ps (rebuilt at ade8d93)
     - -53.9 / -20.9 ps
   * - setup, func, SS
     - +31.0 ps
     - +60.4 ps
   * - hold, func, SS / FF
     - +2.5 / +1.0 ps
     - +13.2 / +4.7 ps
   * - flat timing, setup at SS, hold at SS / FF
     - +18.7 ps, -1.0 / -2.1 ps (fail)
     - +62.7 ps, +14.5 / +4.3 ps
   * - power in the workload, the top's cells alone and with the tiles
     - 16.3 mW (rebuilt at ade8d93), 189.5 mW
     - 15.3 mW, 188.5 mW
   * - static drop, VDD / VSS
     - 1.54% / 1.88%
     - 1.53% / 1.87%

The top's registers came out 54 ps ahead of the tiles' at SS and 21 ps at FF,
against the 25 ps on the mean of the two that the balance aims at. Two effects
add up there. The global-route estimates that the second balance uses put the
top's own tree about 14% later than extraction does, and the tile's insertion
delay, which is the tile's own measure, grows less from FF to SS than the
top's tree does. In flat timing the tiles' registers arrive 64 to 80 ps after
the top's at SS and 26 to 31 ps at FF, 10 to 26 ps later than the tile pin
plus the insertion delay of the tile's views. That difference was not traced
to a cause. Every path class still
meets setup and hold in flat timing, with the adapter-to-tile hold the
tightest at 24.4 ps at FF.


Hold and area recovery for release 1.1
======================================

Release 1.0 measured
--------------------

The release build of 28c404c was read with ``make cluster-cell-report``,
``cluster-power-report``, ``cluster-clock-report`` and the tile's report
targets, before anything was changed.

.. list-table:: Placed cells by kind, release 1.0 (taps, fill and blocks left out)
   :header-rows: 1

   * - Kind
     - sw_tile
     - sw_cluster
   * - synthesized, unchanged, scan-swapped or resized
     - 23,897
     - 20,870
   * - repair buffers and restructured gates
     - 4,200
     - 5,996
   * - tie cells and the buffers behind them
     - 0
     - 1,991
   * - clock tree (tree builder, trunk, trunk delay cells)
     - 302
     - 294
   * - hold cells
     - 1,714
     - 4,432
   * - ``hresetn`` delay cell
     - 0
     - 1
   * - total (synthesized: 24,144 and 21,518)
     - 30,113
     - 33,584

In the sustained workload at TT the top's own cells draw 15.31 mW: 4.34 mW in
the clock network, 0.24 mW in the hold cells and 10.73 mW in the rest, of
which 0.017 mW is leakage (sign-off's TT extraction; the report matches the
sign-off power check to 0.01 mW). Inside the adapters the clock arrival
spread 2.3 to 25.1 ps, and the worst hold-path skew between two registers of
one adapter, with the reconvergence credit, was 12.3 to 61.7 ps at SS and 8.1
to 33.5 ps at FF, and most of the worst pairs were scan hops. The 4,432 hold
cells split as 2,371 on south-edge inputs, 985 between adapter registers, 469
adapter to tile, 191 tile to adapter, 189 on mesh links and 226 on the AHB,
ring, scan and reset ports, and 873 of them in all padded a scan input.

Tile clock arrival
------------------

The tile's views measured the insertion delay with an ideal edge at the tile's
``clk`` pin, while the trunk gives it 51 to 56 ps of slew at SS and 35 to 39 ps
at FF. The tile's first clock buffer is slower with that slew, and the flat
timing of release 1.0 had the tiles' registers 16.9 to 18.1 ps later at SS and
8.2 to 8.8 ps later at FF than the tile pin plus the views' insertion delay.
The pin load, the derate, the parasitics and the register count each
accounted for less than 0.5 ps. The views now measure the insertion delay with
the trunk's mean slew (53, 42 and 37 ps at SS, TT and FF): 246.9, 179.4 and
140.2 ps, which brings the balance's figure within 0.6 ps of flat timing for
every tile.

Trials
------

Each trial took the placed top of release 1.0 through the clock tree, routing
and the final stage with the scripts as they stood, against the tile views of
release 1.0 with the new insertion delays. Hold cells count the repair's cells
and the delay cells behind input buffers, all routed, and placed cells are
counted as the clock report counts them, the eight tiles included. The lead is the tiles'
registers less the top's registers, from the flow's own extraction. Sign-off
is ``signoff run --only slack,clocks`` on the trial's own output folder, and
flat timing is the project's script on the same routed top (func mode, SS and
FF).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Placed cells
     - Lead SS / FF
     - Sign-off setup SS, hold SS / FF
   * - A1
     - a subtree for each adapter and for the slave, aligned to the latest;
       hold repaired after global route (margin 15) and on the routed top
     - 7,108
     - 36,324
     - 19.2 / 7.7
     - +65.5, +6.7 / +4.9
   * - A2
     - A1 with a delay cell (HB4xp67) as the input buffer of each data input
     - 6,695
     - 35,942
     - 18.0 / 7.0
     - +10.6, +10.3 / +1.7
   * - A3
     - A1 with the ingress adapters 30 ps early, lead 12, margin 5
     - 9,625
     - 38,885
     - -9.3 / -11.6
     - not judged
   * - A4
     - the release's single tree, delay input buffers, margin 5
     - 4,961
     - 34,179
     - 63.8 / 27.8
     - +52.4, +23.2 / +10.9
   * - A5
     - A4 with hold repaired on the extracted routed top alone, only the
       changed nets routed again
     - 2,503
     - 31,645
     - 63.6 / 27.7
     - +53.5, +22.1 / -1.1 (fail)
   * - A6
     - A5 with the adapter subtrees of A1
     - 3,283
     - 32,478
     - 5.3 / -3.0
     - +1.7, +16.1 / -2.4 (fail)
   * - A7
     - A5 with a second delay cell behind each data input buffer, lead 6
     - 1,803
     - 31,016
     - 35.4 / 11.6
     - +53.0, +30.5 / +10.1
   * - A8
     - A6 with the delay cells of A7, lead 43
     - 1,825
     - 31,110
     - 34.2 / 11.9
     - +29.6, -11.4 / -2.3 (fail)
   * - A9
     - A7 with lead 16
     - 1,434
     - 30,685
     - 47.9 / 18.9
     - +62.7, +27.0 / -1.2 (fail, ``htrans[1]`` to ``u_ahb.hresp``)
   * - A11
     - A9 with a tree built without regard to data paths
     - 1,760
     - 30,933
     - 30.1 / 8.1
     - not judged
   * - A13
     - A9 with the scan chains stitched again by clock leaf after the tree
     - 1,394
     - 30,519
     - 39.5 / 15.0
     - +47.0, +22.7 / +10.3
   * - A14
     - A13 with the routed repair on parasitics extracted as sign-off does,
       lead 0
     - 1,007
     - 30,146
     - 20.0 / 3.7
     - +52.1, +30.0 / +9.6
   * - A15
     - A14 with lead -8
     - 1,524
     - 30,651
     - 16.4 / 2.7
     - not judged
   * - A16
     - A14 with lead -16
     - 1,279
     - 30,437
     - 10.1 / 0.8
     - not judged

   * - A17
     - the scripts of A14 on the placement of release 1.1, lead 0
     - 1,268
     - 30,824
     - 37.4 / 22.8 (sign-off's extraction)
     - passes (the release's record run)
   * - A18 to A21
     - A17 with lead -10, -7, -20 and -13 (-15 gave the layout of -13)
     - 1,031, 954, 2,198, 1,502
     - 30,583 to 31,736
     - -7: 25.5 / 17.2 (sign-off's extraction)
     - A19 (-7) was chosen

A10 (lead 12) placed the same delay buffers as A7 and gave the same layout.
A12 (A11 with a skew limit of 30 ps) built the same tree as A11.

The adapter subtrees did what they were meant to: the hold cells between
registers of one adapter fell from 985 to 210 to 382. Aligning every subtree
to the largest one made the top's registers about 50 ps later at FF, and the
column and head nets that feed the subtrees were estimated far from their
routed delay, so the south tile row came out up to 60 ps late after routing
(A8) and the lead could not be predicted (A6). Clocking the ingress adapters
early (A3) moved the mean arrival, and with it the reference register and the
lead, until the tiles' outputs needed 4,863 cells. The single tree with every
class fixed at its own cause gave the fewest cells. A5, A6, A8 and A9 met hold
in the flow and missed it in sign-off, by 1.1 to 11.4 ps, which traced to the
flow's own extraction (below); A13 and A14 passed both checks. Flat timing of
every judged trial met setup and hold, but it read the flow's own extraction
of the top, so it did not see those misses either.

- The hold repair after the first global route worked on estimates that put
  the top's tree up to 14% late and the trunk further off, and it padded
  paths that met hold once routed (A4 to A5: 4,961 to 2,503).
- Each south-edge data input lacks about 45 ps at FF. One delay cell behind a
  delay input buffer covers both entries of the skid buffer, where the repair
  padded each entry on its own (A5 to A7: 1,184 to 641 cells).
- Most hold cells between adapter registers padded scan hops, which were
  stitched by location before the tree existed and crossed its leaves. The
  chains are stitched again after the tree, leaf by leaf in falling order of
  arrival, and keep their flops (A9 to A13: 602 to 6).
- The flow's own extraction gave the trunk's nets 10% to 16% less
  capacitance than sign-off's, and A9 missed hold by 1.2 ps at FF in
  sign-off where the flow saw +4.0 ps. The routed repair now reads
  parasitics extracted from DEF in the open tool as sign-off does (A14).

The lead is set on the mean of SS and FF, and the register tree scales less
between corners than the trunk and the tile's own tree, so the routed lead at
SS is 16 to 36 ps larger than at FF whatever the setting. A lead that suits
the adapter-to-tile paths at SS leaves the tile-to-adapter paths short at FF,
and small changes of the setting move several hundred cells between the two
classes and the mesh links (A14 to A16). The setting of A14 was kept.

Routed repair stage
-------------------

The routed hold repair of release 1.0 destroyed every wire afterwards and
routed the whole top again, so its final routing was never timed in the flow.
The stage now routes again only the nets that its repair changed: the other
cells are held in place while the new ones are legalized, the touched nets
lose their wires, and an incremental global route and the detailed router
follow. The router moves neighbours and routes fixed or dont_touch nets
again, and fixed wires stall it, so the trunk's 15 nets are copied to special
wiring for the route and their own wires are attached again afterwards. The
stage stops if the router wired a held net or a held net came back with other
shapes. It ends with a second extraction and a report of setup, hold and
clock arrivals at SS, TT and FF (5_route_timing.rpt).

On the release 1.0 layout the repair added 388 cells and routed 792 nets
again in 2.9 s, where the whole top had taken 13.7 s, and the router ended
with no violation. Its own figures, on the layout tool's extraction, were
more optimistic than sign-off's by 16 ps at SS and 2.4 ps at FF for hold,
which led to the extraction in the open tool.

.. list-table:: Release 1.1 layout, the stage's own timing against sign-off's (ps, sign-off run of the record at f7ec0dd)
   :header-rows: 1

   * - Figure
     - Stage (5_route_timing.rpt)
     - Sign-off
   * - setup, func, SS / TT / FF
     - +24.8 / +163.8 / +234.8
     - +24.4 / +163.9 / +235.0
   * - hold, func, SS / TT / FF
     - +35.8 / +23.1 / +2.9
     - +35.8 / +23.1 / +3.0
   * - cells added, nets routed again
     - 195, 489
     -

What limits the hold cells
--------------------------

The aim was fewer than 1,000. The release layout is A19 with the scan output
of each chain moved at its port buffer (the release record gives why), and it
has 889: 641 delay cells and 248 repair cells, against 4,432 and one delay
cell at release 1.0. The margin is small. The 640 delay cells on the data
inputs are set by the port budgets, which the project keeps: the minimum input delay of 0 counts
from the reference register's early clock, and the capture register's late
clock carries the 5% derate on its whole latency of about 320 ps at FF, so
each input needs about 45 ps of delay. Clocking the entries early enough to
close that would take them about 45 ps from the mean at SS, against the
port-register limit of 50 ps, less the 15 ps or so by which the tree itself
places port registers from the mean. The remaining cells move by a few
hundred with the lead and the trunk's routing from one run to the next (A17
to A21 on one placement: 954 to 2,198).
