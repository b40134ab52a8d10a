Top, V6 cuts in the grid's stacked vias
=======================================

The whole sign-off of the top at commit cfbd9ad ran the layout deck on 533
windows of 10 um. When the session that started it ended, 24 windows had
finished, all in the south strip, and each held 560 to 658 markers of one
rule that stock blocks do not break:

::

   V6.S.1-2-3  edge-pair: (403.469,19.964;403.469,19.996)|(403.435,19.996;403.435,19.964)

The pairs are 34 nm apart, against the 45 nm that the deck asks for between
V6 cuts. They lie in the stacked vias that join the top's M2 rails to its M7
straps, which pdngen drew as one row of eight V6 cuts under each 0.544 um
strap (via ``via6_7_544_36_1_8_66_66``, cut spacing 34 nm). The tiles' M6 to
M7 connection already had a cut pitch of 0.078 um and shows no marker.

Commit dc15c35 gives the M2 to M7 connection the same 0.078 um pitch, which
leaves seven cuts 46 nm apart (``via6_7_544_36_1_7_78_78``). The top was
rebuilt on the tree of 4ec9c44 with that grid, and sign-off was run with
``--only drc``.

==========================  ====================  ====================
figure                      cfbd9ad               dc15c35 grid
==========================  ====================  ====================
V6.S.1-2-3 markers          about 560 a window    none
windows finished            24 of 533             533 of 533
rules judged that fail      V6.S.1-2-3            none
run time of the check       not finished          5,268 s
==========================  ====================  ====================

The drc-only run failed on one item, which named the pending row of the
top's DRC and asked for its removal:

::

   FAIL  drc          3 of 4 items passed, 5268 s
         fail pending/*: nothing fails under the pending row sw_cluster:drc: remove the row
         note: the deck ran on 533 of the die's 2664 windows; --seed draws others
         note: 638648 markers lie in 16 rules that stock blocks break too, and are not judged

The deck runs on a draw of 533 of the die's 2,664 windows, so the other
windows were not checked by this run.
