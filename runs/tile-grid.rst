Tile, static drop
=================

The whole sign-off of the tile at commit 8b18142 passed every check but two.
The drop on VDD was over the tile's share of the 3% budget, and the record of
figures had not been written yet.

::

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 0.55129 % (at most 0.5), 3.86 mV at clkbuf_leaf_2_clk (103.734, 88.29)
   ERROR record       0 of 1 items passed

The workload ran at 21.5 mW for the tile (6.8 mW in the macros, 3.5 mW in the
clock) at the typical corner. The worst point is a clock-tree leaf in the east
half of the central channel, far from both the M6 supply pins' feed and the
nearest M5 strap crossing on its rail. The grid had M5 straps every 5.4 um,
so the M1 and M2 rails carried the cells' current up to 2.7 um to a via stack.
VSS passed with the same grid.

The M5 straps now run every 2.7 um (commit 708c5bc). The record is written by
a sign-off run with ``--record`` on the final layout.

The whole sign-off of the tile at commit 708c5bc then gave SIGNOFF PASS.

=====================  ==================  ==================
figure                 8b18142             708c5bc
=====================  ==================  ==================
drop on VDD            0.551% (3.86 mV)    0.197% (1.38 mV)
drop on VSS            pass                0.213% (1.49 mV)
setup, func, SS        +8.7 ps             +8.8 ps
hold, FF               +8.9 ps             +7.4 ps
tile power, workload   21.5 mW             21.9 mW
verdict                FAIL (ir, record)   PASS
=====================  ==================  ==================
