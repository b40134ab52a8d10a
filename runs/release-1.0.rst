Release 1.0
===========

Release 1.0 closes the design at one set of inputs: the RTL, constraints, flow
scripts and sign-off configuration of commit 28c404c, with the sign-off record
renewed in commits 9145449 and a9e4c7f. Both levels were built from a clean
checkout of 28c404c, on a build folder that started empty, and signed off
under the release bars (``signoff run --release``), which allow no open item.

Commands
--------

The commands ran in this order in one clean checkout. The times are wall
clock on 15 cores.

.. list-table::
   :header-rows: 1

   * - Command
     - Checkout
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS="--record --release"``
     - 28c404c
     - stopped at the tile's sign-off: ``SIGNOFF ERROR: CI and releases
       compare figures with the record; write it in a run of your own``
     - 3 min 53 s (the tile's flow)
   * - ``make cluster``, beside ``signoff run signoff/sw_tile.toml --only
       slack,size,placement,routing,power,sdc,exceptions,constrained,record``
     - 28c404c
     - the top built; the tile's figures within the record (record 13 of 13)
     - not timed
   * - ``signoff run signoff/sw_cluster.toml --only
       slack,size,placement,routing,power,sdc,exceptions,constrained --record``
     - 28c404c
     - the top's figures written to runs/signoff.csv, committed as 9145449
     - not timed
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 9145449, then a9e4c7f
     - ``SIGNOFF PASS sw_tile``; ``SIGNOFF PASS sw_cluster``; every own check
       passed
     - 126 min 25 s, of which the top's DRC deck 6,064 s
   * - ``signoff run signoff/sw_cluster.toml --only power --record``, while
       the top's release run was at its DRC deck
     - 9145449
     - power 188.53 mW written to runs/signoff.csv, committed as a9e4c7f
     - 366 s (the power check)
   * - ``make handoff HANDOFF_BANK_MAP_DOC=``, while the tile's release run
       ran
     - 9145449
     - every view built and read back; ``LIBERTY CHECK PASS: 10 arcs read on
       both sides``
     - 2 min 17 s
   * - ``.ci/run`` with an empty HOME, in a clean checkout of its own
     - c87a9df
     - passed
     - 13 min 11 s
   * - ``.ci/run`` with an empty HOME, in a clean checkout of its own, after
       the release commit
     - 21a587a
     - passed
     - 11 min 25 s

The renewal of 9145449 ran before the tile's release run had passed, so the
top's workload power counted the top's own cells alone (15.3 mW). Sign-off
adds each tile copy with the power of the tile's own run (8 x 21.65 mW) once
that run has passed, and the top's release run would have missed the record
by that much. The power was therefore written again with the tile's run in
place, and the checkout was moved to a9e4c7f, which changes only that line of
runs/signoff.csv, before the top's record check read it. No stage was built
again after 28c404c: the moves from 28c404c to 9145449 and a9e4c7f changed
only run records, documents and a report target, and every stage's content
stamp stayed as it was. Commit db7224e adds this record and
the figures of the documents, and changes no input of the build or of
sign-off.

Verdict lines
-------------

::

   SIGNOFF PASS sw_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  record       19 of 19 items passed, 0 s

   SIGNOFF PASS sw_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  clocks       10 of 10 items passed, 997 s
   PASS  lvs          7 of 7 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 6064 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

   PASS  channel width      widest 12.000 um (limit 12)
   PASS  outline aspect     711.008 x 362.800 um, aspect 1.960 (range 1.8 to 2.2)
   SLVT share     cluster, flat  <= 35%                   7.9%                    PASS
   SCAN SHIFT PASS: sw_tile, 16 of 16 chains pass
   SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass
   XCHECK PASS
   FLAT TIMING PASS: 4 sessions, 0 problems

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sw_tile``
     - ``sw_cluster``
   * - verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func, SS
     - +5.4 ps
     - +60.4 ps (``hresetn`` to the reset control)
   * - hold, func, SS / TT / FF
     - +13.7 / +10.3 / +4.7 ps
     - +13.2 / +10.0 / +4.7 ps
   * - setup, shift, SS
     - +4.68 ns
     - +0.95 ns
   * - clock at the registers, SS / TT / FF
     - 243.6 / 176.9 / 138.8 ps
     - 535.3 / 400.1 / 320.7 ps
   * - clock skew, port registers from the mean
     - 12.9 ps, 7.2 ps
     - 29.5 ps, 15.5 ps
   * - static drop, VDD / VSS
     - 0.20% / 0.22%
     - 1.53% / 1.87%
   * - power, workload at TT
     - 21.65 mW (6.83 mW in the macros)
     - 188.5 mW (173.2 mW in the tiles)
   * - cells, synthesized / placed
     - 24,144 / 30,113
     - 21,518 / 33,584
   * - die
     - 23,412 um2 (goal 23,500)
     - 257,954 um2 (goal 259,000)
   * - DRC markers beyond a stock block's
     - 0
     - 0 in 533 windows
   * - flat timing across both levels, worst setup and hold
     - 
     - +62.7 ps at SS, +4.3 ps at FF

The top's clock figures are the sign-off clocks check's. The top's hold cells
number 4,432, by ``make cluster-clock-report`` on the same layout (run record
"Top, designed clock tree and hold").

Not run
-------

- ``make check-negative`` and ``make model`` were not run at this release.
- The top's DRC deck reads a draw of 533 of the die's 2,664 windows of 10 um,
  as before, so the rest of the top was not checked by it.
