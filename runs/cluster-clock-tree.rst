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
