Top, AHB input to the slave
===========================

The whole sign-off of the top at commit cfbd9ad (the layout of 708c5bc with
the tie net renamed in the DEF export) missed setup on two endpoints:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.020716 ns (at least 0), haddr[7] to
         u_ahb.hresp$_SDFF_PP0_/D; 2 of 17591 endpoints miss, by 0.02918 ns in all

The path runs from an AHB address pin, 550 ps after the clock, through the
decode of size, alignment and register index into the registered ERROR
response, which leaves 380 ps. The slave is placed in the north margin next
to its pins. The layout of the previous commit met it by 11 ps in flat
timing, so the path sits on the edge, and the top had used no SLVT cells
against the 35% allowed. Flat timing of the same layout read -23.1 ps on the
same path.

The top's repair may now use SLVT and keeps 20 ps of setup margin (commit
be38e6d). A run of sign-off's slack and electrical checks on that layout
passed. Its whole sign-off has not been run.

==========================  ==============  ==============
figure                      cfbd9ad         be38e6d
==========================  ==============  ==============
setup, func, SS             -20.7 ps        +33.9 ps
failing endpoints           2               0
hold, FF                    pass            +6.7 ps
sign-off checks run         all             slack, electrical
==========================  ==============  ==============

The same run of cfbd9ad first failed the structure check on two more items,
which were mended before the run was started again: two drivers on a net
named ``scan_out[128]`` (synthesis had given the shared tie-low net the name
of the tied port that the chain stitching later took over, so the DEF export
now renames such nets), and 30 AHB-Lite inputs that the slave ignores by its
specification, now listed with their reason.
