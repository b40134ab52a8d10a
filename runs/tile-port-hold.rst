Tile, hold at the mesh and ring ports
=====================================

With a minimum input delay of 0 ps on the mesh and ring inputs and a minimum
output delay of 0 ps on the outputs, hold repair put about three buffers in
front of every input register. That took 1,349 hold buffers and cost over
100 ps of setup at SS on the input paths. The sign-off timing check then
failed setup on 240 endpoints behind the west inputs, the worst at -11 ps.

A mesh link and a ring hop run from a register at one tile's pin to a
register at the next tile's pin, so the hold margin of the link can be shared
between the two ends. The tile's port budget now gives every output a hold
requirement of 25 ps after the clock (``set_output_delay -min -25``) and lets
every input count on it (``set_input_delay -min 25``). The sign-off
configuration of the tile states the same split.

=====================  ==============  ==============
figure                 before          after
=====================  ==============  ==============
hold buffers           1,349           about 400
setup at SS, func      -11 ps          +4.2 ps
hold at FF             \-              +7.3 ps
=====================  ==============  ==============

The outputs meet their 25 ps hold requirement at FF with 4 to 6 ps to spare.
The flat timing script across both levels checks the sum on every link. Its
first run gave at least +26.7 ps of hold on the mesh links and +87.3 ps on
the ring hops at the fast corner.
