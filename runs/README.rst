Runs
====

Each row is one build of a level, named by the commit whose scripts and RTL
made it. Slack is at the slow corner in func mode for setup and the worst
corner for hold. Overflow is the global router's, DRC the detailed router's
violation count. A record follows for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first placement, RVT and LVT
     - before 71dddc9
     - sw_tile, depth 4
     - placement
     - -29.2
     - -1,975
     - not timed
     - not run
     - not run
     - 22,221 die
     - tile-first-placement
   * - placement with SLVT
     - before 71dddc9
     - sw_tile, depth 4
     - placement
     - +8.4
     - 0
     - not timed
     - not run
     - not run
     - 22,221 die
     - tile-first-placement
   * - hold split at the ports
     - 71dddc9
     - sw_tile, depth 4
     - routed, sign-off subset
     - +4.2
     - 0
     - +7.3
     - 0
     - 0
     - 22,221 die
     - tile-port-hold, tile-ring-path
   * - first routed top
     - 361b71f
     - sw_cluster, depth 4
     - routed, sign-off slack and electrical
     - +17.1
     - 0
     - +4.7
     - 0
     - 0
     - 246,948 die
     - cluster-first-route
   * - depth 5, first whole sign-off
     - 7374d18
     - sw_tile
     - sign-off, stopped after routing
     - -8.1
     - -115.6
     - pass
     - 0
     - 0
     - 23,412 die
     - tile-depth-five
   * - depth 5, ring budget and port buffers
     - 8b18142
     - sw_tile
     - whole sign-off, FAIL on ir and record
     - +8.7
     - 0
     - +8.9
     - 0
     - 0
     - 23,412 die
     - tile-depth-five, tile-grid
   * - depth 5
     - 8b18142
     - sw_cluster
     - routed, own checks, sign-off (see the README)
     - flat +11.1
     - 0
     - flat +9.4
     - 0
     - 0
     - 257,953 die
     - tile-depth-five
   * - denser M5 grid, final tile
     - 708c5bc
     - sw_tile
     - whole sign-off, SIGNOFF PASS
     - +8.8
     - 0
     - +7.4
     - 0
     - 0
     - 23,412 die
     - tile-grid
   * - tile of 708c5bc, tie net renamed
     - cfbd9ad
     - sw_cluster
     - whole sign-off
     - -20.7
     - -29.2
     - pass
     - 0
     - 0
     - 257,953 die
     - cluster-ahb-input
   * - SLVT open to the top's repair
     - be38e6d
     - sw_cluster
     - routed, sign-off slack and electrical
     - +33.9
     - 0
     - +6.7
     - 0
     - not run
     - 257,953 die
     - cluster-ahb-input
   * - clear command
     - 8542edd
     - sw_tile
     - routed, sign-off slack and electrical
     - +8.6
     - 0
     - +6.9
     - 0
     - 0
     - 23,412 die
     - tile-new-region
   * - V6 cut pitch in the top's grid
     - 4ec9c44 tree with dc15c35's grid
     - sw_cluster
     - routed, sign-off drc only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 257,953 die
     - cluster-drc-grid
   * - release, clear command and long-loop bench
     - 2561fc0
     - sw_tile
     - whole sign-off, SIGNOFF PASS
     - +5.4
     - 0
     - +4.7
     - 0
     - 0
     - 23,412 die
     - release-2561fc0, tile-new-region
   * - release, spread V6 cuts
     - 2561fc0 (signed at 11494e8)
     - sw_cluster
     - whole sign-off, SIGNOFF PASS; flat timing misses hold by 2.1 ps
     - +31.0
     - 0
     - +1.0
     - 0
     - 0
     - 257,954 die
     - release-2561fc0, cluster-drc-grid
   * - memory change, bench checks
     - ade8d93
     - sw_tile
     - RTL bench only (design, bench)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - memory-change
   * - memory change, bench checks
     - ade8d93
     - sw_cluster
     - RTL bench only (design, bench, goals)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - memory-change
   * - top clock trial 1, new trunk and register tree
     - ade8d93 with the scripts of 5e9b881
     - sw_cluster
     - routed, not signed
     - not timed
     - not timed
     - not timed
     - not recorded
     - not recorded
     - not recorded
     - cluster-clock-tree
   * - top clock trial 2, hold after a first global route
     - ade8d93 with the scripts of 5e9b881
     - sw_cluster
     - routed, sign-off slack check failed
     - +74.0
     - 0
     - -41.7
     - not recorded
     - not recorded
     - not recorded
     - cluster-clock-tree
   * - top clock trial 3, top 25 ps ahead
     - ade8d93 with the scripts of 5e9b881
     - sw_cluster
     - routed, sign-off slack check failed
     - +70.1
     - 0
     - -5.5
     - not recorded
     - not recorded
     - not recorded
     - cluster-clock-tree
   * - top clock trial 4, lead 15 ps, hresetn delay cell
     - ade8d93 with the scripts of 5e9b881
     - sw_cluster
     - routed, sign-off slack check failed
     - +50.4
     - 0
     - -11.4
     - not recorded
     - not recorded
     - not recorded
     - cluster-clock-tree
   * - top clock trial 4b, hold repaired on the routed top
     - ade8d93 with the scripts of 5e9b881
     - sw_cluster
     - routed, sign-off slack check passed
     - +57.2
     - 0
     - +8.3
     - not recorded
     - not recorded
     - not recorded
     - cluster-clock-tree
   * - top clock trial 5, lead 25 ps and routed hold repair
     - ade8d93 with the scripts of 5e9b881
     - sw_cluster
     - routed, sign-off slack check passed
     - +60.4
     - 0
     - +4.7
     - not recorded
     - not recorded
     - not recorded
     - cluster-clock-tree
   * - release 1.0
     - 28c404c, record a9e4c7f
     - sw_tile
     - whole sign-off under the release bars, SIGNOFF PASS
     - +5.4
     - 0
     - +4.7
     - 3
     - 0
     - 23,412 die
     - release-1.0, cluster-clock-tree
   * - release 1.0
     - 28c404c, record a9e4c7f
     - sw_cluster
     - whole sign-off under the release bars, SIGNOFF PASS; own checks and flat timing pass
     - +60.4
     - 0
     - +4.7
     - 0
     - 0
     - 257,954 die
     - release-1.0, cluster-clock-tree
   * - threshold recovery after routing
     - f572a9d, clock tree of 28c404c
     - sw_tile
     - routed, sign-off slack, clocks, electrical and power, all pass
     - +5.9
     - 0
     - +4.7
     - 3
     - 0
     - 23,412 die
     - tile-leakage
   * - hold recovery trial A9, on the placement of release 1.0
     - 88d4a7f
     - sw_cluster
     - routed, sign-off slack and clocks: hold fails at FF
     - +62.7
     - 0
     - -1.2
     - not recorded
     - 0
     - 257,954 die
     - cluster-clock-tree
   * - hold recovery trial A14, on the placement of release 1.0
     - 21855ff
     - sw_cluster
     - routed, sign-off slack and clocks pass
     - +52.1
     - 0
     - +9.6
     - not recorded
     - 0
     - 257,954 die
     - cluster-clock-tree
   * - release 1.1, first run
     - 76288f1
     - sw_tile, sw_cluster
     - tile SIGNOFF PASS under the release bars; the top failed equivalence on two egress entries and was stopped
     - +5.9 tile
     - 0
     - +4.7 tile
     - 3 tile
     - 0
     - 23,412 die
     - release-1.1
   * - release 1.1
     - de8cf73
     - sw_tile
     - whole sign-off under the release bars, SIGNOFF PASS
     - +5.9
     - 0
     - +4.7
     - 3
     - 0
     - 23,412 die
     - release-1.1, tile-leakage
   * - release 1.1
     - de8cf73
     - sw_cluster
     - whole sign-off under the release bars, SIGNOFF PASS; own checks and flat timing pass
     - +24.4
     - 0
     - +3.0
     - 18 tracks, 2 edges short
     - 0
     - 257,954 die
     - release-1.1, cluster-clock-tree
   * - release 1.1, from a clean checkout
     - 41ac351
     - sw_tile
     - whole sign-off under the release bars, SIGNOFF PASS; DEF equal to the run at de8cf73
     - +5.9
     - 0
     - +4.7
     - 3
     - 0
     - 23,412 die
     - release-1.1
   * - release 1.1, from a clean checkout
     - 41ac351
     - sw_cluster
     - whole sign-off under the release bars, SIGNOFF PASS; own checks pass, flat timing on both levels' sign-off extractions; DEF equal to the run at de8cf73
     - +24.4
     - 0
     - +3.0
     - 18 tracks, 2 edges short
     - 0
     - 257,954 die
     - release-1.1
   * - spare-cell base, from a clean checkout
     - 8d884c5
     - sw_tile
     - whole sign-off under the release bars, SIGNOFF PASS
     - +10.3
     - 0
     - +8.2
     - not recorded
     - 0
     - 23,412 die
     - release-1.2
   * - spare-cell base, from a clean checkout
     - 8d884c5
     - sw_cluster
     - whole sign-off under the release bars, SIGNOFF PASS; own flat timing
       failed on the spare flops' tied clocks and passed with the script of
       d0f4fec
     - +62.2
     - 0
     - +4.6
     - not recorded
     - 0
     - 257,954 die
     - release-1.2
   * - identification register in metal on the base
     - a5a9cd0
     - sw_cluster
     - metal change routed (125 nets, others held); 19 sign-off checks pass
       at 3146472, frozen and equivalence among them
     - +18.6
     - 0
     - +5.5
     - not recorded
     - 0
     - 257,954 die
     - release-1.2, release-1.2-change
   * - release 1.2, from a clean clone, first run
     - 467318f
     - sw_tile and sw_cluster (the metal change on the rebuilt base)
     - whole sign-off of both levels under the release bars, SIGNOFF PASS;
       own checks pass; make check-negative stopped on its inputs (fixed at
       aca0bd3 and c806bfb)
     - +18.6
     - 0
     - +5.5
     - not recorded
     - 0
     - 257,954 die
     - release-1.2
   * - release 1.2, from a clean clone
     - c806bfb
     - sw_tile and sw_cluster (the metal change on the rebuilt base)
     - whole sign-off of both levels under the release bars, SIGNOFF PASS;
       own checks, make handoff, make check-negative and make model pass
     - +18.6
     - 0
     - +5.5
     - not recorded
     - 0
     - 257,954 die
     - release-1.2
   * - metal revision 1 on release 1.2 (trial, not committed as a release)
     - a4c7a7b with the revision raised and release 1.2 as the base
     - sw_cluster
     - metal change routed (7 nets); frozen, equiv, slack, electrical,
       routing and lvs pass
     - +18.6
     - 0
     - +5.5
     - not recorded
     - 0
     - 257,954 die
     - release-1.2
   * - release 1.2.1, from an export without history
     - ef69594
     - sw_tile, sw_cluster (the base top) and sw_cluster_eco (the metal
       change from eco/01-identification.patch on the base's routed top)
     - whole sign-off of the three under the release bars, SIGNOFF PASS;
       the three routed DEFs equal to release 1.2's by sha256; own checks
       on both tops, make handoff, make check-negative and make model pass
     - +18.6 (base top +62.2)
     - 0
     - +5.5 (base top +4.6)
     - not recorded
     - 0
     - 257,954 die
     - release-1.2.1
   * - metal revision 1 on release 1.2.1's changed top (trial, not a
       release)
     - e9159df, make eco-later-trial
     - sw_cluster
     - metal change routed (8 nets changed, 7 routed); the stage's own
       timing only, sign-off not run
     - +18.1 (the stage's own timing)
     - 0
     - +4.3 (the stage's own timing)
     - not recorded
     - 0
     - 257,954 die
     - release-1.2.1
   * - hand-off model on every valid and ready input, haddr[31:11]
       listed bit by bit
     - d28ca7b, in an export
     - sw_tile, sw_cluster and sw_cluster_eco
     - whole sign-off of the three, SIGNOFF PASS; the three routed DEFs equal
       to release 1.2.1's; make handoff (LIBERTY CHECK PASS, 360 arcs) and
       make check-negative pass
     - +18.6 (base top +62.2)
     - 0
     - +5.5 (base top +4.6)
     - not recorded
     - 0
     - 257,954 die
     - handoff-liberty

A run that built no layout has a record and no row. The interface checks of
release 1.2.1 (interface-checks) are bench runs of the released RTL with a
probe, which decided the interface specification's text on budgets, the fill
count, program writes and completion tokens.
