Hand-off timing model against the routed top
============================================

``make handoff`` compares the Liberty model of each corner with the routed
top, arc by arc, and fails when one differs by more than 2.0 ps (integration
notes, section Liberty model against the routed top). This record keeps the
comparisons that changed the model or the check.

Release 1.0
-----------

The comparison was first made on the release 1.0 build, with 18 chosen
ports. Each row gives the largest difference over the port's arcs, rise and
fall, at each corner.

.. list-table:: Largest difference, routed top less model (ps), ``make handoff HANDOFF_FLOW=`` on the views made from the release-1.0 build with the view script of commit 0db40e8
   :header-rows: 1

   * - Port
     - Arcs
     - SS
     - TT
     - FF
   * - ``ingress2_vector_data[77]``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``ingress1_vector_valid``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``egress1_vector_ready``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``egress3_vector_data[5]``
     - clock to output
     - -1.2 (clock to output, max, rise)
     - +0.4 (clock to output, min, fall)
     - -0.3 (clock to output, max, rise)
   * - ``egress0_vector_valid``
     - clock to output
     - -0.8 (clock to output, max, rise)
     - -0.4 (clock to output, max, rise)
     - -0.5 (clock to output, max, fall)
   * - ``ingress1_vector_ready``
     - clock to output
     - -0.9 (clock to output, max, fall)
     - -0.4 (clock to output, max, rise)
     - -0.4 (clock to output, max, rise)
   * - ``ingress0_scalar_data[3]``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``ingress1_scalar_valid``
     - setup, hold
     - +16.6 (setup, rise)
     - +9.6 (setup, fall)
     - +6.7 (setup, fall)
   * - ``egress1_scalar_ready``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``egress2_scalar_data[9]``
     - clock to output
     - -0.9 (clock to output, max, fall)
     - -0.4 (clock to output, max, rise)
     - -0.4 (clock to output, max, rise)
   * - ``egress0_scalar_valid``
     - clock to output
     - -1.2 (clock to output, max, rise)
     - +0.3 (clock to output, min, fall)
     - -0.3 (clock to output, max, rise)
   * - ``ingress1_scalar_ready``
     - clock to output
     - -0.9 (clock to output, max, fall)
     - -0.5 (clock to output, max, rise)
     - -0.5 (clock to output, max, fall)
   * - ``haddr[7]``
     - setup, hold
     - -0.1 (setup, rise)
     - -0.1 (setup, rise)
     - +0.0 (setup, rise)
   * - ``hwrite``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``hresetn``
     - setup, hold
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
     - +0.0 (setup, rise)
   * - ``hresp``
     - clock to output
     - -0.9 (clock to output, max, rise)
     - -0.5 (clock to output, max, rise)
     - -0.5 (clock to output, max, rise)
   * - ``hrdata[16]``
     - clock to output
     - -1.0 (clock to output, max, fall)
     - -0.6 (clock to output, max, rise)
     - -0.7 (clock to output, max, rise)
   * - ``hreadyout``
     - clock to output
     - -0.9 (clock to output, max, rise)
     - -0.6 (clock to output, max, fall)
     - -0.7 (clock to output, max, fall)

Every arc that was held to the tolerance agreed within 1.2 ps. The clock-to-output
max arcs read 0.2 to 1.2 ps above the routed top, because the model
interpolates linearly between its load points. The arcs of
``ingress1_scalar_valid`` were waived. The model left out the carry-to-sum
arcs inside the full adders, and this port reaches its ``in_ready`` and
occupancy registers through one, so its setup arcs were up to 16.6 ps (SS),
9.6 ps (TT) and 6.7 ps (FF) short, and its hold arc up to 4.1 ps at SS. With
those arcs disabled in the routed top at SS, its setup arcs equalled the model's.
At SS
the same holds for ``ingress0_scalar_valid`` (setup 13.5 ps, hold 8.4 ps),
``ingress3_scalar_valid`` (14.1 ps and 8.5 ps) and ``ingress0_vector_valid``
(setup 12.3 ps), which the hand-off did not compare then. Their budgets in
the cluster's own sign-off were met.

Before this comparison the hand-off read the slow model alone and left 9 ps
on ``hrdata[16]`` unexplained. The path was taken stage by stage in both. The
routed top launches from ``u_ahb.hrdata[16]$_DFF_P_`` through an inverter,
three hold buffers and ``rebuffer3160``, whose output wire to the pin carries
2.9 fF and takes 8.5 ps, because the buffer stands away from the pin. The
model gives that wire as the pin's capacitance and indexes its tables by the
whole load, 12.9 fF, which a timing tool reads as 10 fF plus the pin. The
comparison had read the table at 10 fF, 10.1 ps (rise) and 7.9 ps (fall) too
early, so the 9 ps lay in the comparison and not in the model. The ports with
a short wire at the pin (0.5 fF on ``hresp``) lost 2 ps or less that way. Two
more parts made up the rest of the old differences. The routed figure had
counted the BUFx2 driver of ``clk`` (12.6 ps at SS) into the clock, while the
model starts at the pin, and the model's clock-to-output arcs had no derate.
The view script has applied the derates to those arcs since, and the comparison
reads the load as a timing tool does.

.. list-table:: ``hrdata[16]``, clock to output max, rise, at SS (ps)
   :header-rows: 1

   * - Part
     - Before
     - After
   * - model at the port's load
     - 762.3 (10.0 fF, no derate)
     - 799.9 (12.9 fF, late derate)
   * - routed top
     - 823.2 (from the clock edge at the ``clk`` driver)
     - 799.4 (from the clock edge at ``clk``)
   * - difference
     - +60.9
     - -0.5
   * - of which, the pin's own wire left out of the load
     - +10.1
     - none
   * - of which, the ``clk`` driver
     - +12.6
     - none
   * - of which, the derate missing from the model
     - +38.6
     - none
   * - of which, the model's interpolation between load points
     - -0.4

Release 1.1
-----------

On the release 1.1 build (``make handoff`` at commits de8cf73 and 41ac351,
on the same layout) all 216 arcs of the 18 ports agreed within 1.1 ps at the
three corners, and no port was waived. ``ingress1_scalar_valid``, which was
up to 16.6 ps out on the release 1.0 build, held the tolerance, and why its
path changed was not traced. The other three valid inputs that had missed
were not compared.

Release 1.2.1: every valid and ready input
------------------------------------------

The comparison now holds all eight valid and all eight ready inputs beside
the sample (30 ports, 360 arcs). The routed session also lists every port
with a path through a full adder, and the check fails when such a port is not
compared. On the released top those are the eight ingress valid inputs, into
the occupancy counts of the adapters, through 64 adders.

A development run on the released top (the routed database of the change,
DEF digest 29d9fd77...) failed on one arc::

   liberty: slow     ingress2_vector_valid     setup, fall    -99.2   -93.6   +5.6
   liberty: typical  ingress2_vector_valid     setup, fall    -107.3  -103.3  +4.0
   liberty: fast     ingress2_vector_valid     setup, fall    -103.4  -101.3  +2.1
   LIBERTY CHECK FAIL: 3 of 360 arcs differ by more than 2.0 ps, 0 waivers not needed

The worst routed path goes from the pin through an inverter into ``CI`` of
adder ``_40173_``, on to ``CON`` and from ``CON`` to ``SN`` inside the same
cell (1089.6 ps at ``SN``, against 1081.2 ps on the direct ``CI`` to ``SN``
arc), and ends at ``u_ingress2_vector.occupancy[0]``. With the ``CON`` to
``SN`` arcs of all 64 adders disabled, the routed session gave -99.22 ps for
that arc, the model's value. Every other arc of the eight valid inputs agreed
within 0.1 ps, the hold arcs included; on the release 1.0 build the hold arcs
had missed too.

The view script now times each setup arc of a port through an adder with and
without the carry-to-sum arcs, in the session that writes the model, and
raises the model's table by the difference. It prints the difference
(``carry to sum:`` lines in ``views_<corner>.log``); every one is 0.00 ps but
``ingress2_vector_valid`` setup fall, +5.65 ps at SS, +4.02 ps at TT and
+2.10 ps at FF. The hold arcs are left as written, and the check holds them
to the tolerance. The correction is one figure for the whole table, measured
with ideal edges at the pin and the clock, so the table's slew axes carry the
share found at its first point.

The run of the change
~~~~~~~~~~~~~~~~~~~~~

In a folder made by ``git archive d28ca7b | tar -x``, with no build folder,
``make signoff``, ``make handoff`` and ``make check-negative`` ran one after
the other on 15 cores, alone on the machine, from 22:16 to 23:29 UTC. The
three routed DEFs equalled their digests, so the layouts are release
1.2.1's. Sign-off took 68 min 41 s, the hand-off 1 min 4 s and the negative
cases 2 min 38 s::

   SIGNOFF PASS sw_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  structure    7 of 7 items passed, 26 s
           note: unread inputs that are listed: 30
   SIGNOFF PASS sw_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sw_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

   carry to sum: ingress2_vector_valid setup fall +5.65 ps     (views_slow.log)
   carry to sum: ingress2_vector_valid setup fall +4.02 ps     (views_typical.log)
   carry to sum: ingress2_vector_valid setup fall +2.10 ps     (views_fast.log)
   LIBERTY CHECK PASS: 360 arcs at 3 corners, the largest difference 1.0 ps (tolerance 2.0 ps), 0 arcs waived

   ok   port through an adder left out: expected a failure, exit 1
   ok   list of ports through adders missing: expected a failure, exit 1
   7 of 7 cases as expected

The 30 listed unread inputs are ``haddr[11]`` to ``haddr[31]``, ``hburst``,
``hprot``, ``hmastlock`` and ``htrans[0]``, named bit by bit for the address
in both configurations; ``haddr[10:0]`` are now held to the structure check
of both tops. The other 45 ``carry to sum`` lines read 0.00 ps. The sign-off
figures equal those of the release run of 1.2.1 (setup +18.6 ps at SS and
hold +5.5 ps at FF on the changed top, +62.2 and +4.6 ps on the base top,
190.72 mW), and the DRC deck drew 533 of the top's 2,664 windows, as there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (ef69594)
     - d28ca7b
   * - ports compared, arcs
     - 18, 216
     - 30, 360
   * - valid and ready inputs compared
     - 4 of 16
     - 16 of 16
   * - ports through full adders found and compared
     - not searched
     - 8 of 8
   * - largest difference held to the tolerance
     - 1.0 ps
     - 1.0 ps (5.6 ps before the raise)
   * - unread inputs listed in the structure check
     - ``haddr*`` (every bit) and 9 others; the run's note was not kept
     - 30

Not run: ``make model`` and the equivalence tool's ``make cluster-eco-equiv``,
which read nothing that changed.
