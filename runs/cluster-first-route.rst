Top, first routes
=================

The first global route of the top failed at the tile pins. The tiles had been
placed at origins that put their pins off the M4 and M5 routing tracks. The
floorplan script now finds the pin pitch from the tile abstract and snaps each
tile origin to it, which also makes every channel exactly 12.0 um.

The first estimate of static drop, with one feed point under each bump, showed
46% locally on the bottom rail under the south pins, which had no connection
to M7. The rows now stop 1.08 um short of the north and south die edges. With
M7 straps at a 5.4 um pitch in place of 10.8 um, the strip's estimated drop
fell from about 2.1% to 1.3% of the supply. This estimate assumed 30 mW per
tile because the tile's timing views carry no power. Sign-off's drop check
has not been run on it.

After the clock tree, 485 endpoints missed hold at the input ports and at the
typical corner. A hold margin of 70 ps and a typical corner in the flow's
repair cleared them, and the setup margin fell to +17 ps.

=================================  =========
figure (routed top, sign-off)      value
=================================  =========
setup, func, SS                    +17.1 ps
hold, FF                           +4.7 ps
router violations                  0
wire length                        428 mm
clock buffers / hold buffers       340 / 5,864
=================================  =========

The hold buffers sit mostly between tile outputs and the egress entries,
where the top's registers are clocked up to 162 ps apart. An own clock trunk
on M7 is the next step.
