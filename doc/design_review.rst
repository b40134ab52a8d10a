=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults that
they could show with a failing case. Every fault below was fixed in the plan
without easing a requirement. A row stays open until the test or run that
covers it passes on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An address register in front of the macro made address to read data
       two cycles instead of one, and a buffer read reached the local input
       in exactly the 4 cycles allowed.
     - high
     - The macro's own input register is the address register, driven from
       the generator through the issue logic. A read reaches the local input
       in 3 cycles.
     - testbench ``+test=r1_read_latency`` on the rebanked RTL, read cycle slack at
       SS in the bank map
     - closed: the run passes in the tile's sign-off bench at commit
       708c5bc, and the bank map gives 540 to 557 ps of read cycle slack at
       SS (estimate)
   * - R2
     - Completion tokens were always sent, so with no scalar route draining
       them the fifth write pass of a double-buffered stream stopped the
       write buffer, the south input and the ingress channel for good. Start
       tokens that arrived during a pass had no defined outcome.
     - high
     - Tokens are off after reset and enabled in the control register, and
       with them on the next write pass waits until the token is sent. Start
       tokens add to a saturating pending-start count.
     - testbench ``+test=r2_tokens``
     - closed: the run passes in the tile's sign-off bench at commit 708c5bc
   * - R3
     - With all tiles R0 and the ring running east on the south row and west
       on the north row, a ring hop was 172 to 332 um long, and the tile
       split of 300 ps out and 600 ps in left 70 ps for it.
     - high
     - ``config_in`` and ``config_out`` sit at one x on the tile's north edge,
       so every hop is one tile pitch with repeaters in the row channel or
       the north margin. Tile ports are registered at the pin, with a split
       of 250 ps out and 300 ps in.
     - flat timing script across both levels, with every ring hop and mesh
       link reported
     - closed: flat timing at release 1.0 gives at least +147.8 ps setup
       and +66.8 ps hold on the ring hops and +538.0 ps and +33.8 ps on the
       mesh links.
   * - R4
     - ``hresetn`` alone cleared the routes but not the buffers and credits.
       The ingress adapters kept accepting about six words per network, and
       after the routes were reloaded those stale words left first.
     - high
     - The fabric reset inside the cluster is the OR of both pins, and
       ingress ready is low in either reset.
     - testbench ``+test=r4_config_reset``
     - closed: the run passes in the tile's sign-off bench at commit 708c5bc
   * - R5
     - ``rst_n`` cleared the fill count but not the generators. After release
       the write refilled one region while the read worked on the other, and
       every later read pass read the region being written.
     - high
     - A fabric reset returns both generators to zero counters, the base
       phase and zero pass counts.
     - testbench ``+test=r5_fabric_reset``
     - closed: the run passes in the tile's sign-off bench at commit 708c5bc
   * - R6
     - The slave decided ERROR for a start during fabric reset from its own
       view of the reset, which a far tile sees two stages and its ring
       request about nine cycles later. The answer contradicted the tile at
       assertion and at release.
     - high
     - The tile drops a start that arrives during its own fabric reset and
       sets the error bit of the ring word, and the slave answers from that
       bit.
     - testbench ``+test=r6_start_in_reset``
     - closed: the run passes in the tile's sign-off bench at commit 708c5bc
   * - R7
     - A read and a write to one bank met only at the macro, after the read's
       address register, so the held read took 5 cycles. Under a write
       stream to that bank it waited far longer than the one cycle stated.
     - medium
     - The next banks are compared before issue. The write goes first and the
       read waits before issue, so its latency is unchanged.
     - testbench ``+test=r7_bank_conflict``
     - closed: the run passes in the tile's sign-off bench at commit 708c5bc
   * - R8
     - The budget table left out the 30 ps setup uncertainty and the setup
       time. The south input has 580 ps rather than 650, the output 570
       rather than 600, AHB 380 and 420 rather than 450.
     - medium
     - Every budget is restated as the period less the outside delay, the
       uncertainty and the setup time, with the planned figures inside it.
     - sign-off port budgets at SS in func mode at both levels
     - closed: the whole sign-off of the top at release 1.0 holds every
       port budget and meets setup at SS by 60.4 ps and hold at FF by
       4.7 ps. The tile's sign-off at release 1.0 passes with +5.4 ps and
       +4.7 ps.
   * - R9
     - The macro Liberty charges 1.345 pJ on every clock edge whether or not
       the macro is enabled. With ungated macro clocks and 1.5 mW added per
       macro, a tile drew about 67 mW of macro power against 6 mW, and the
       top's drop exceeded its share.
     - high
     - Each deep half's macro clocks are gated with its enable, and no figure
       is added. The drop is split 0.5% to the tile and 2.5% to the top, with
       bump feed points.
     - sign-off power and IR drop at both levels with the workload's activity
     - closed: with the workload's activity and the gated macro clocks the
       tile draws 21.65 mW (6.83 mW in the macros) and drops 0.20% on VDD and
       0.22% on VSS of its 0.5% share in its sign-off at release 1.0. The
       cluster draws 188.5 mW and the top drops 1.53% and 1.87% of its 2.5%
       share at its bump feed points in the same run.
   * - R10
     - Rows in the 12 um vertical channels are shorter than the 14 um at which
       the tap step places taps, so repeaters placed there for AHB, clock or
       reset nets broke the tap distance rule.
     - medium
     - North-south nets run on M7 over the tiles and are repeated in the north
       margin, the row channel and the strip. The vertical channels carry a
       placement blockage, and any cell there gets a tap by script.
     - sign-off early tap check on the top's placed DEF, and the floorplan
       check script
     - closed: sign-off's placement check (taps included) and the floorplan
       check pass on the top at release 1.0


Second reading
==============

A second reading of the plan against the requirements gave three more cases.
Each was checked on the design as it stood. R11 failed there and was fixed,
and R12 and R13 were already handled by the design, so only tests were
added for them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R11
     - Only a reset cleared the ping-pong phases and the fill count. A region
       that followed an odd number of passes wrote its first tensor at base
       plus offset while its reads began at base, and every later tensor
       left one pass late or from the wrong region.
     - high
     - Bit 1 of the command register clears both programs' positions,
       phases, pass counts and done bits, the fill count and the pending
       starts. It is accepted only while both run bits are 0 and answers
       ERROR otherwise. The compiler writes it before a region's first run.
     - testbench ``+test=programs``, its second part after a configuration
       reset
     - closed: the part fails on the RTL before the clear (region B read
       region A's words) and passes from commit c1bf44d, in both levels'
       sign-off at 2561fc0
   * - R12
     - Port delays counted from the clock at the north pin left about 20 ps
       for the clock's insertion delay, so the AHB and south-edge budgets
       would fail once the tree was built, and the south inputs would need
       hold repair against a minimum input delay of 0.
     - high
     - Port delays count from the mean clock arrival at the port registers,
       as the constraints' reference pin sets it after the tree is built.
       The chip's clock is balanced to that arrival. The port registers are
       held within 30 ps of the mean, and every port path is timed with the
       built tree at every corner.
     - sign-off slack and clocks checks of the top at SS, TT and FF, and
       flat timing across both levels
     - closed at release 1.0: every port path meets setup and hold at every
       corner in the top's sign-off, the port registers lie within 15.5 ps
       of the mean arrival (limit 50 ps), and flat timing across both
       levels, counted from the top's own reference register, meets setup
       by 62.7 ps and hold by 4.3 ps.
   * - R13
     - The fabric reset table did not list the pending-start count. Starts
       that had arrived before a reset were used after it, and the read
       program ran ahead of its tokens for good.
     - high
     - The fabric reset clears the pending-start count, the start queue and
       the completion-token state, as the reset table states.
     - testbench ``+test=r5_fabric_reset``, its second part after a
       configuration reset
     - closed: the part passes in both levels' sign-off at 2561fc0, and
       fails on a copy of the RTL whose fabric reset keeps the pending
       count



Review of the release 1.1 plan
==============================

The plan for the top's hold-cell recovery and the routed repair stage was
read against the release 1.0 records by a reviewer who had no part in it, who
worked concrete cases through it. Each finding was checked and the plan
changed before work began. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R14
     - Clocking the south-edge capture registers later adds to the capture's
       late clock. At FF each input bit was about 30 ps short, and 20 ps
       later would make it about 51 ps short.
     - high
     - Clock the ingress entries earlier where their input setup allows
       (tightest input +69.8 ps), and keep the registers that also drive
       pins where they are.
     - sign-off slack of the routed top in both modes, and the hold cells by
       the ends they join
     - closed: trial A3 clocked the ingress adapters 30 ps early with
       ``in_ready`` left in place, and the moved mean arrival took the
       tile-to-adapter paths to 4,863 cells. Each data input instead has a
       delay input buffer and one delay cell for both entries. In release 1.1 the 640 delay cells and 8 repair cells serve the south-edge inputs, where release 1.0 had 2,371 cells, and every port path meets hold at every corner in both modes in the top's sign-off.
   * - R15
     - The entry registers are about a fifth of the top's flops, so moving
       them moves the mean arrival and the reference register. An offset
       sized at FF grows about 1.67 times at SS, to about 47 ps before the
       15.5 ps spread, over the 50 ps port-register limit, and every AHB
       input (``hresetn`` into ``hresp`` included) loses about 6 ps of hold.
     - high
     - Name the hazards in the plan, size the shift at SS against 50 ps
       less the measured spread, and check the ``hresetn`` cell again.
     - sign-off clocks check, and flat timing of both levels
     - closed: no register group is moved in the release (A3 was the only
       trial that did). In release 1.1 the port registers lie within 19.4 ps of the mean arrival (limit 50 ps), and flat timing across both levels meets setup by 19.7 ps and hold by 4.3 ps.
   * - R16
     - Sign-off cannot time a database after global route, and the
       global-route estimate is the error that made trials 3 and 4 of
       release 1.0 pass in the flow and fail in sign-off by 5.5 and 11.4 ps.
     - high
     - Global route ranks ideas only. Each idea is judged on the routed and
       extracted top with sign-off's slack and clocks checks and the flat
       timing script.
     - the trial table in the clock-tree record, with sign-off figures per
       trial
     - closed: A1, A2, A4 to A9, A13 and A14 were judged with sign-off's slack and clocks checks and flat timing on their routed tops. A5, A6, A8 and A9 met hold in the flow and missed it in sign-off by 1.1 to 11.4 ps, which led to C1. A3, A11, A15, A16 and A18 to A21 were ranked by their routed hold cells alone; A19 became the release layout, which sign-off judged in full.
   * - R17
     - One balance on the mean of SS and FF cannot give the same lead at
       both corners (54 and 21 ps at 1.0). Correcting the estimate alone
       leaves about 41 and 8 ps, and moves hold onto the tile-to-adapter
       paths at FF. The 10 to 26 ps by which the tile registers arrive late
       in flat timing feeds every balance.
     - medium
     - Trace the tile arrival first, and set the lead per corner from both
       directions' hold needs.
     - the clock report at SS, TT and FF, and flat timing
     - partly closed: the tile arrival was the clock slew at the tile pin,
       and the views' insertion delay now agrees with flat timing within
       0.6 ps. The corners could not be set apart with buffers, because the
       register tree scales less between them than the trunk and the tile's
       tree, so one setting is chosen from both directions' hold needs.
       The routed lead of release 1.1, on sign-off's extraction, is 22.6 ps at SS and 15.2 ps at FF.
   * - R18
     - The routed repair stage cannot keep the trunk's wires by fixed or
       dont_touch marks, and it ended with a hold check only after a repair
       at a setup margin of 0.
     - medium
     - Hold the trunk as special wiring or route the whole top again with a
       written reason, and end the stage with extraction and the setup,
       hold and clock figures of its own routing.
     - the stage's own timing report against sign-off's slack
     - closed: the stage holds 15 trunk nets as special wiring, routes only
       the nets that its repair changed, keeps 20 ps of setup, and ends with
       its own extraction and timing report. On the release 1.1 layout the stage reports setup +24.8 ps at SS and hold +2.9 ps at FF, against +24.4 ps and +3.0 ps in sign-off.


Review of the clock structure as built
======================================

The top's clock structure, as trial A9 built it on the release placement, was
reviewed by a reviewer who had no part in it. The reviewer read the
specification, the constraints, the flow's clock and repair scripts and the
trial's reports and sign-off run, and timed the routed trial again in
sessions of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Sign-off missed hold at FF by 1.2 ps (``htrans[1]`` to
       ``u_ahb.hresp``) where the flow's routed stage reported +4.0 ps. The
       layout tool's extraction gave the trunk's nets 12% to 19% less
       capacitance than sign-off's extraction of the same layout, so
       sign-off's arrivals were 13 to 35 ps later, and the repair kept a
       margin of 3 ps.
     - high
     - The routed repair reads parasitics extracted from DEF in the open
       tool as sign-off extracts them.
     - trial A14 and the release run, sign-off slack in both modes
     - closed: sign-off meets hold at FF by 3.0 ps on the release 1.1 layout, where the stage reports +2.9 ps, and trial A14 passed where A9 had failed.
   * - C2
     - The lead was chosen from the flow's figures (48 and 19 ps at SS and
       FF). On sign-off's extraction it was 66 and 33 ps, so the
       adapter-to-tile paths were the tight side at both corners (+28.1 and
       +10.3 ps) while the tile-to-adapter paths had +127.3 and +47.6 ps.
     - medium
     - Choose the setting on arrivals extracted as sign-off does.
     - trial A14 to A16, and the release run's sign-off and flat timing
     - closed: the setting fell from 16 to 0 ps. With the setting of -7 ps the routed lead of release 1.1 is 22.6 ps at SS and 15.2 ps at FF on sign-off's extraction, and the top needs 73 adapter-to-tile and 39 tile-to-adapter cells.
   * - C3
     - The tile's insertion delay is measured at one fixed slew per corner
       (53, 42 and 37 ps), while sign-off's extraction of trial A9 gives the
       tile pins 56 to 68 ps at SS and 39 to 50 ps at FF. The balance's
       figure is off by a few ps, and the fixed slew goes stale without
       notice when the trunk changes. Sign-off is not affected, because the
       timing model is tabled by slew.
     - low
     - Measure the insertion delay at the slews that the built trunk gives,
       and write the slew beside each figure.
     - the clock report, with the slew at each tile pin
     - open: the fixed slews stand in release 1.1. The clock report (from
       9d438be) now gives the slew at each tile pin against the views'
       setting. On the release build of 41ac351 with sign-off's extraction
       the pins see 55.2 to 65.6 ps at SS (53 assumed), 43.5 to 52.5 ps at
       TT (42) and 38.4 to 46.8 ps at FF (37).


Review of the release 1.2 plan
==============================

The plan for spare cells and a metal-only identification register was read
against the released slave, its timing records and the flow by a reviewer who
had no part in it, who worked concrete cases through it. Each finding was
checked on the design (the kit's libraries contain no 2:1 multiplexer, and
the slave's ``ring_return`` term fires on any valid word while a request
waits with no issue), and the plan was changed before it was issued. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R19
     - An identification read must see ``hresp`` low in cycle A, so the
       decode of index 0x3F joins the refused term in front of ``hresp``,
       ``hreadyout`` and ``issue``. That decode is the top's tightest setup
       path (+24.4 ps at SS in release 1.1). One NAND2 costs 27 to 41 ps at
       SS without its wire, which adds about 0.17 fF per um, and a metal
       change can neither resize nor buffer.
     - high
     - Try the change as an ECO on the placed base before the base is fixed.
       The base keeps the setup reserve on the response registers that the
       trial needs, and places spare groups beside them.
     - the trial on the placed base (run record "Release 1.2"), the
       metal-only stage's own timing of its routing, and sign-off slack of
       the changed top
     - closed: after the one-gate mapping of the critical endpoints the
       routed change meets setup at SS by 18.1 ps on its own extraction and
       by 18.6 ps in sign-off of release 1.2 (c806bfb). The placed trial was
       about 75 ps optimistic.
   * - R20
     - The kit has no 2:1 multiplexer, and the change needs about 52 cells
       rather than 42: 11 for the decode, 32 selections, an inverter and
       three or four buffers for a select with 32 loads, 4 for the next
       state, and a reset term for the new flop, since SDFHx1 has no reset.
       A grid of 1.5% (about 41 groups in the top) spread over the adapters
       leaves the slave few spares. A selection served from 100 um away
       drives about 17 fF, about 230 ps for a NAND2xp5 at SS.
     - high
     - AO22 selections sharing one inverted select. Beside the grid, groups
       rich in AO22 and OA22 are placed at the response and ``hrdata``
       registers, their number set by the trial.
     - the patch record, which lists every spare used with its distances,
       and sign-off slack and frozen check of the changed top
     - closed: the patch record lists every spare with its distances; the
       change takes 57 spares, and release 1.2 passes sign-off's slack and
       frozen checks (c806bfb).
   * - R21
     - Once ``rtl/`` and ``tb/`` hold the change, a checkout holds no base to
       rebuild. The released testbench was also locked, and the slave's unit
       bench expects ERROR at index 0x3F and uses that index for its
       second-error-cycle case.
     - high
     - The testbench is opened for this change. The base top is rebuilt in a
       clean clone from the files of the base commit, named by hash, and the
       build stops with the reason where that history is missing. Existing
       cases change only where index 0x3F expected ERROR, and the
       second-error-cycle case moves to index 0x3E.
     - the release run from a clean clone, which rebuilds a base equal to
       the signed-off base (DEF compared), and the testbench diff against
       release 1.1 in run record "Release 1.2"
     - closed: the release run of release 1.2 in a clean clone of c806bfb
       rebuilt the base by its hash, equal by the sha256 of its routed DEF
       at both levels to committed digests (of a rebuild whose sign-off
       figures equal the base's record; the base run's own DEF was not
       kept); a shallow clone stops with the reason. The changes of ``tb/`` are listed in run record
       "Release 1.2". From release 1.2.1 the base is built in the
       checkout itself and the change is a patch (R25).
   * - R22
     - Spare flops on the chains before the tree is built have no clock
       arrival, so the reordering of the chains by clock leaf stops on them.
       Left off the chains, they fail the floorplan check and the scan shift
       check as scan flops on no chain, at both levels.
     - medium
     - Spares carry a name prefix and are placed after stitching. The scan
       checks leave out a spare flop whose clock is tied and count a clocked
       one like every other scan flop. The new flop is stitched into a top
       chain in metal (longest chain 555, limit 600).
     - the scan shift check on the changed top with the new flop on its
       chain, and negative cases in which a clocked spare on no chain fails
       both checks
     - closed: both checks fail on the negative cases as they should, and
       pass on release 1.2 with the new flop on chain 133 (556 flops) in its
       release run (c806bfb).
   * - R23
     - After a one-cycle ``hresetn`` a word left in the ring can reach the
       tail at the first edge R with ``hresetn`` high. An identification read
       accepted at R waits with no issue, so ``ring_return`` fires, and an
       error bit in that word turns the answer into ERROR.
     - low
     - A pending identification read takes priority over ``ring_return``,
       below reset and accept.
     - testbench ``+test=ident``, whose one-cycle ``hresetn`` case accepts an
       identification read at the release edge
     - closed: ``+test=ident`` passes in the function sign-off of both
       levels and fails on the RTL of release 1.1
   * - R24
     - A change at the response registers decodes AHB inputs, whose minimum
       input delay is 0, in two or three spare gates. On the routed base it
       missed hold at FF by up to 28.5 ps, and a metal change cannot add a
       hold cell.
     - medium
     - Two HB4xp67 delay spares in each response group, and a hold repair
       in the metal-only stage that uses free spares only, on the changed
       net with the most setup slack, and stops when none is free.
     - the stage's timing report, and sign-off hold of the changed top
     - closed: with 5 delay spares every changed endpoint meets hold at FF
       by 11.2 ps or more in the stage's report, and release 1.2 meets hold
       at FF by 5.5 ps in sign-off (c806bfb), on a path of the base.

R24 was not raised by the review. The first run of the metal-only stage on
the routed base found it.

Review of release 1.2 as landed
===============================

Release 1.2 was read as it landed (commit c806bfb), without a run. One fault
was found, and release 1.2.1 fixes it without changing the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R25
     - A copy of c806bfb without its history (``git archive``, a shallow
       clone) stops at the lookup of the base commit, so the released top
       cannot be built from what integration is handed. The requirements
       also give a change asked for as an ECO another form: the frozen
       design's RTL and scripts stay so that make rebuilds its database,
       the RTL and test change is a patch in ``eco/`` applied to a copy,
       and the change has a sign-off configuration of its own with the same
       limits, a ``[frozen]`` table and its own targets.
     - medium
     - Release 1.2.1: the base's function in ``rtl/``, ``tb/``, ``model/``
       and ``tests/cases/``, the identification register as
       ``eco/01-identification.patch`` applied to a copy, the base built in
       the checkout, and sign-off configurations for the base top and the
       changed top. No layout changes, and the three routed DEFs are
       compared by sha256 with release 1.2's.
     - a release run in an export without history, with SIGNOFF PASS for
       ``sw_tile``, ``sw_cluster`` and ``sw_cluster_eco`` and the routed
       DEFs equal to release 1.2's
     - closed: the release run of ef69594 in an export without history
       gave SIGNOFF PASS for the three and the three digests
       (runs/release-1.2.1.rst, section The release run)
