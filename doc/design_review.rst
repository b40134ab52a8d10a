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

