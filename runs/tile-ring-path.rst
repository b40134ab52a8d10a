Tile, configuration ring read path
==================================

The ring word arrives at the tile's pins and, in the same cycle, is compared
with the tile number, decoded, and used to select one of about thirty
registers onto ``config_out_data``. That is a port buffer and nine to ten
logic levels, about 235 ps at SS, inside the 300 ps that the tile budget
gives an input.

========================================  ==========
stage                                     slack
========================================  ==========
synthesis estimate                        -182 ps
placed, with SLVT                         +11 ps
after the clock tree, no change           -15 to -20 ps
after the clock tree, later ring clocks   +4.2 ps (sign-off)
========================================  ==========

The clock tree lost about 40 ps to the 5% clock derate. The clock tree step
therefore gives each ``config_out_data`` register that misses setup one
BUFx6f on its clock pin. A BUFx4 put them 50.5 ps after the mean clock
arrival and failed sign-off's port-skew limit, and the BUFx6f puts them about
34 ps after it, within the limit.

The margin is thin. The lasting fix is in the RTL: register the ring word at
the pin and decode it in the next cycle. That adds a cycle to every ring hop
and changes the fixed wait count of the AHB-Lite slave, so it needs the design
review and a change of the interface specification. It has not been made.
