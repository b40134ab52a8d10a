Release 1.2.1
=============

Release 1.2.1 has the function and the layout of release 1.2 (c806bfb) in
the form that the requirements give a change asked for as an ECO. ``rtl/``,
``tb/``, ``model/`` and ``tests/cases/`` hold the frozen design of the
spare-cell base (the function of 8d884c5), and the identification register
with its tests is ``eco/01-identification.patch``, which make applies to a
copy in ``build/sw_cluster_eco/src``. The base is built in the checkout, the
change is made on the base's routed database, and no step of the build reads
the repository's history (design review finding R25).

Release 1.2.1 is commit ef69594.

The release run
---------------

The folder of the run was made by ``git archive ef69594 | tar -x``, with no
``.git`` and no build folder, and ``make signoff SIGNOFF_ARGS=--release`` ran
in it on 15 cores, alone on the machine, from 12:21 to 15:28 UTC
(3 h 7 min 6 s). It built the tile, the base top and the changed top from
nothing, compared the three routed DEFs with their digests, signed off the
tile, then the base top (``signoff/sw_cluster.toml``) and the changed top
(``signoff/sw_cluster_eco.toml``) side by side, and ran the own checks on
both tops. The tile's routed DEF was written 5 min 26 s after the start, the
base top's 15 min after it and the changed top's 20 min after it; the tile's
sign-off ended at 12:54. The two tops' sign-offs, side by side at 6 jobs
each, took 2 h 30 min, most of it in the DRC deck (8,956 and 8,984 s, against
3,391 s for the one top of release 1.2's run). The lines of the run, the
folder prefix left out of the digest lines:

::

   digest: build/sw_cluster/final.def equal to the signed-off base's top (sha256 f3258c1298cfd2246a20050aca41b3dfd27bb3816d3ebe2131d1e7a6f347651f)
   digest: build/sw_tile/final.def equal to the signed-off base's tile (sha256 aab78347849909f8ac33d9c57dd13cfd2fe35224e9bbcfbbb4bc13ca0a0d8e10)
   digest: build/sw_cluster_eco/eco.def equal to the routed top of change 01-identification (sha256 29d9fd77dc57f0974430cceac9a2167f9ad05ff3c729fbb663b0042082862a1d)

   sw_tile
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sw_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   sw_cluster, the base top
   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 8984 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: synth_cells=21016 power_mw=190.72 setup_slack_ns=0.062207 hold_slack_ns=0.004578 timed_endpoints=43363
   SIGNOFF PASS sw_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   sw_cluster_eco, the changed top
   PASS  frozen       6 of 6 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 881 s
   PASS  lvs          7 of 7 items passed, 1863 s
   PASS  drc          3 of 3 items passed, 8956 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: synth_cells=21045 power_mw=190.72 setup_slack_ns=0.018628 hold_slack_ns=0.005524 timed_endpoints=43368
   frozen (report.json): cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125
   SIGNOFF PASS sw_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

   own checks, base top (build/checks)
   PASS  slvt share         all levels: 7710 of 273263 cells, 2.8%
   PASS  tile utilization   start 45.87%, final 48.38% of 22104 um2 core
   PASS  scan chains        sw_cluster: 12 of 12 chains, 544 to 555 flops, 6649 of 6649 scan flops, 128 of 128 tile chains in their own tile
   SCAN SHIFT PASS: sw_tile, 16 of 16 chains pass
   SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass
   XCHECK PASS
   mode corner   setup WNS  setup TNS   hold WNS   hold TNS  verdict
   func slow          32.1        0.0       27.5        0.0  ok
   func fast         243.4        0.0        4.7        0.0  ok
   shift slow        954.6        0.0       27.5        0.0  ok
   shift fast        979.3        0.0        4.7        0.0  ok
   FLAT TIMING PASS: 4 sessions, 0 problems

   own checks, changed top (build/checks_eco)
   PASS  slvt share         all levels: 7710 of 273263 cells, 2.8%
   PASS  scan chains        sw_cluster: 12 of 12 chains, 544 to 556 flops, 6650 of 6650 scan flops, 128 of 128 tile chains in their own tile
   SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass
   XCHECK PASS
   mode corner   setup WNS  setup TNS   hold WNS   hold TNS  verdict
   func slow          18.5        0.0       27.5        0.0  ok
   func fast         214.7        0.0        5.6        0.0  ok
   shift slow        954.7        0.0       27.5        0.0  ok
   shift fast        979.3        0.0        5.6        0.0  ok
   FLAT TIMING PASS: 4 sessions, 0 problems

``make handoff`` (2 min 51 s), ``make check-negative`` (7 min 6 s) and
``make model`` (58 s) followed on the same build:

::

   LIBERTY CHECK PASS: 216 arcs at 3 corners, the largest difference 1.0 ps (tolerance 2.0 ps), 0 arcs waived
   make check-negative: floorplan 18 of 18, targets 6 of 6, scan shift 5 passed, four-state 2 passed,
     flat timing 2 passed (on the changed top), unit size both damaged netlists failed as expected,
     Liberty 5 of 5, patch engine 9 of 9, patch step 7 of 7
   make model: link, hop, hop-depth3 and hop-depth5 pass; hop-depth3-rate gives its expected counterexample

Against release 1.2
-------------------

Sign-off figures of each release run; release 1.2's are from its record
(runs/release-1.2.rst, section The release run, and the run at c806bfb). In
release 1.2 the top was signed off only as the changed top, with the base's
figures from the base's own release run at 8d884c5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (c806bfb; base 8d884c5)
     - Release 1.2.1 (ef69594)
   * - routed DEF, sha256: tile / base top / changed top
     - aab78347...8e10 / f3258c12...651f / 29d9fd77...862a1d
     - the same three
   * - tile, setup SS / FF, hold SS / FF (func)
     - +10.3 / +123.1, +18.8 / +8.2 ps
     - +10.3 / +123.1, +18.8 / +8.2 ps
   * - tile power at TT, of it leakage; static drop
     - 21.94 mW, 2.085 mW; 0.179%
     - 21.94 mW, 2.085 mW; 0.179%
   * - base top, setup SS / FF, hold SS / FF (func)
     - +62.2 / +243.5, +30.4 / +4.6 ps (8d884c5)
     - +62.2 / +243.5, +30.4 / +4.6 ps
   * - changed top, setup SS / FF, hold SS / FF (func)
     - +18.6 / +214.8, +30.9 / +5.5 ps
     - +18.6 / +214.8, +30.9 / +5.5 ps
   * - scan shift mode, setup at SS, base / changed top
     - +0.95 / +0.95 ns
     - +0.955 / +0.955 ns
   * - synthesized cells, base / changed top
     - 21,016 / 21,045
     - 21,016 / 21,045
   * - placed cells in the top, spares included
     - 30,959
     - 30,959
   * - wire, base / changed top
     - 423,431 / 423,830 um
     - 423,431 / 423,830 um
   * - cluster power at TT, with the eight tiles, base / changed top
     - 190.72 / 190.72 mW
     - 190.72 / 190.72 mW
   * - static drop, top worst rail
     - 1.90%
     - 1.90%
   * - port skew, base / changed top
     - 13.9 / 13.9 ps
     - 13.9 / 13.9 ps
   * - flat timing, base top: setup SS / FF, hold SS / FF
     - +32.1 / +243.4, +27.5 / +4.7 ps (8d884c5, the script of d0f4fec)
     - +32.1 / +243.4, +27.5 / +4.7 ps
   * - flat timing, changed top: setup SS / FF, hold SS / FF
     - +18.5 / +214.7, +27.5 / +5.6 ps
     - +18.5 / +214.7, +27.5 / +5.6 ps
   * - frozen check of the changed top
     - 5 items, 0 changes (placement not frozen); cells_added 2,
       removed 0, resized 0, moved 0; 125 nets routed
     - 6 items (placement too), 0 changes; cells_added 2, removed 0,
       resized 0, moved 0; 125 nets routed; goals 8 of 8
   * - DRC, drawn windows of the top
     - clean, 533 of 2,664
     - clean, 533 of 2,664, for each top
   * - spare cells and route points of the change in the draw
     - 144 of 153, 3,426 of 4,074
     - 144 of 153, 3,426 of 4,074 (``scripts/drc_draw_cover.py`` on this
       run's clips, 2 min)
   * - hand-off Liberty against the routed changed top
     - 216 arcs, 1.0 ps at most
     - 216 arcs, 1.0 ps at most

The frozen check's figure ``cells_added`` counts the two TIEHI spares
``spare_response03_tiehi_0`` and ``spare_data03_tiehi_0``, which have no
pin connected in the base and one each in the changed top (traced in
runs/release-1.2.rst, section The metal change). The COMPONENTS of the two
DEFs are the same entries; no cell was added. The changed top's own goals
(``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0,
``nets_rerouted`` at most 150) set no bar on ``cells_added``.

Before the release run
----------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS=--release`` in an export of ef69594
     - ef69594, first try
     - the digests of the three DEFs matched and ``SIGNOFF PASS sw_tile``
       (29 passed); the machine was restarted while the two tops were in
       sign-off, which ended the run with no verdict for them
     - not kept
   * - ``signoff run --only
       bench,slack,size,placement,routing,power,sdc,exceptions,constrained
       --record`` of the changed top, after a whole run of the tile
       (``SIGNOFF PASS sw_tile``), and the same for the base top
     - the files of c95ad86, committed as 9436659
     - the changed top's rows: setup +18.6 ps at SS, hold +5.5 ps at FF,
       190.72 mW, 21,045 synthesized cells, as release 1.2's; the base
       top's rows: setup +62.2 ps, hold +4.6 ps, 190.718 mW, 21,016 cells,
       as the base's record of 8d884c5
     - not kept
   * - ``make eco-later-trial``
     - e9159df
     - metal revision 1 made on the changed top: 2 spares, 1 endpoint, 8
       nets changed, 7 routed, 0 router violations, setup +18.1 ps at SS,
       hold +4.3 ps at FF (the stage's own timing); sign-off not run
     - not kept
   * - ``.ci/run`` with an empty HOME, in a clean clone
     - c95ad86
     - passed, with the change's function checks and the patch step's
       negative cases
     - 13 min 40 s, beside two sign-off runs of 8 threads

After the release run, ``.ci/run`` with an empty HOME in a clean clone of
59e8652 (the record of this run, with the files of ef69594 but for
documents) passed in 17 min 58 s, alone on the machine.

Not run and open
----------------

- The hold cells of the top miss the aim of fewer than 1,000: 1,056 in the
  base and in the changed top (runs/release-1.2.rst, section Hold cells in
  the top). The layout is release 1.2's, so the figure is too.
- The DRC deck draws 533 of the top's 2,664 windows, and this run's draws of
  the base top and of the changed top were clean. Read with
  ``scripts/drc_draw_cover.py`` on the changed top's clips, the draw is
  release 1.2's first: 144 of the 153 spare cells on the changed nets and
  3,426 of the 4,074 route points, and not the group ``spare_data00``, which
  holds three cells of the change. Release 1.2's four draws held 1,212
  distinct windows, and none held that group; no other draw was run for
  this release.
- The equivalence tool gives no answer on the routed top from an arbitrary
  start state, and the patch engine proves its cones with ABC
  (runs/release-1.2.rst, section Not run and open). ``make
  cluster-eco-equiv`` was not run for this release; sign-off's equivalence
  check passed on both tops.
- The later-change trial was not signed off, and a chain of more than two
  metal changes has not been run.
- The DRC coverage of the later-change trial and a release of metal
  revision 1 are not part of this release.
