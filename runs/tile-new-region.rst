Tile, a new region after an odd number of passes
================================================

The bench run ``r11_new_region`` loads a tensor into tile 0 once, reads it four
times with the fill count disabled, and then starts a double-buffered region
(base 0, offset 0x200). On the RTL of commit dc15c35, which had no way to
return the generators to the base phase short of a reset, the new region's
reads returned the old region's words:

::

   BENCH ERROR edge 216: AHB write 00000088 size 2: expected ERROR 11 waits data 00000000, seen  OKAY 10 waits data 00000000
   BENCH ERROR edge 428: AHB  read 0000008c size 2: expected  OKAY 10 waits data 00000000, seen  OKAY 10 waits data 01040320
   BENCH ERROR edge 525: egress vector0 word 32 expected 8d0000000bd794d63756568542035ce0 seen 5200000085ebca6bc9308d0c519162e4

The status read shows write pass count 1 and read pass count 4 after the
region, so the next write pass went to base plus offset while the reads began
at base. Commit 8542edd added the clear bit of the command register, accepted
only while both run bits are 0, which returns both generators to the first
access of pass 0 and clears pass counts, done bits, the fill count and the
pending starts. The next run failed on one check only:

::

   BENCH ERROR edge 1152: egress scalar1 word 5 expected 00000000000000000000000000060001 seen 00000000000000000000000000000001

A completion token that waited through the clear took the pass count from the
live counter. Commit c1bf44d registers the count when the pass ends, and the
run passed with every other bench run.

=========================  ==============  ==============  ==============
run                        dc15c35         8542edd         c1bf44d
=========================  ==============  ==============  ==============
r11_new_region             fail            fail (token)    pass
r13_reset_starts           pass            pass            pass
the twelve earlier runs    pass            pass            pass
=========================  ==============  ==============  ==============

The parts of ``r11_new_region`` after the first twenty errors (a clear in
mid-pass, the waiting token, starts held in the start queue) were also run
alone on the RTL of dc15c35, and each failed. The clear's effect one edge after
the tile's ring edge, and a scalar start that arrives at that edge, are not
checked by the bench, because it cannot place an ingress word at a given AHB
edge.

Sign-off's design check allows twelve bench runs, so commit d227677
moved both cases into existing runs, each after a configuration
reset: the new region into ``programs`` and the reset starts into
``r5_fabric_reset``. The bench built from the RTL of dc15c35 fails
``programs`` there (20 errors, the first the refused clear), and a
plane_start reset mutant in tile 0, 4 or 7 fails ``r5_fabric_reset``.

The tile's flow at 8542edd gave 24,124 cells after synthesis (24,122 before)
and +3.9 ps of setup at SS in the flow's own final report. Sign-off's slack
check on that layout gave +8.6 ps setup at SS and +6.9 ps hold at FF, with
the ring input paths still the worst.
