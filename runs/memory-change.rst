Memory change, latency and throughput checks on the rebanked buffer
===================================================================

Each logical bank of the tensor buffer (256 words of 128 bits) is built of four
fakeram7_128x64 macros, two deep and two wide, so every tile contains sixteen
macros. The RTL has had this form since its first commit, c6f3688
(2026-12-19 23:50 UTC), and the testbench landed after it in a329000
(2026-12-20 00:06 UTC). No bench run on a 256-word bank exists in the history.
This record shows that the bench's latency and throughput checks hold the
figures of the specification (sections Tensor buffer and Targets), which were
set for the 256 x 128 bank, that their lines have not been edited since the
bench landed, and that they pass on the rebanked RTL.

Checks
------

The bench cannot observe a register inside the design, because sign-off's
design check refuses a bench that reaches into ``dut``. Latency is therefore
checked at the ports. The reference model states the read pipeline as one
cycle rule, and ``model/gen_cases.py`` turns the model's issue edge of every
read into an exact egress edge. The task ``check_edge`` fails the run when an
egress transfer falls on any other edge, and the egress checker compares every
word with the expected one. Throughput is printed by the task ``workload`` as
``FIGURE`` lines, and sign-off's goals check holds those figures to the
specification's limits in ``signoff/sw_cluster.limits.toml``. A throughput
shortfall alone does not fail the bench run.

.. list-table::
   :header-rows: 1

   * - Check
     - Source line
     - Figure
     - Result
     - Run
   * - address register to read-data register in one cycle, deep select
       included
     - ``model/sw_model.py:89`` ``READ_ISSUE_TO_LOCAL_INPUT = 3``, expanded at
       ``:111`` ``return READ_ISSUE_TO_LOCAL_INPUT + 1 + 2 * tiles_below +
       OUTPUT_TO_EGRESS_TRANSFER`` into ``tests/cases/r1_read_latency.txt:24``
       ``edge o v 0 0 i v 0 0 20`` and 39 more, checked in ``check_edge`` at
       ``tb/sw_cluster_tb.sv:490`` ``if (event_edge - reference_edge !=
       offset)``, data at ``:335`` ``if ((egress_word(port) &
       width_mask(port)) !== expected[port][0])``
     - egress edge exactly 7 after the issue edge, of which 3 to the local
       input. The one cycle is not a figure of its own.
     - pass, indirect: 40 egress edges exact and every word matched, over all
       eight deep halves
     - ``r1_read_latency``, bench runs of ade8d93
   * - buffer read to the local switch input within 4 cycles
     - the same constant and check line as above
     - exactly 3, seen only through the egress edge
     - pass, indirect
     - ``r1_read_latency``, bench runs of ade8d93
   * - every configured output one vector per cycle
     - ``tb/sw_cluster_tb.sv:706`` ``if (measured_egress[port] * 1.0 / window
       < slowest)``, ``:713`` ``$display("FIGURE
       slowest_output_vectors_per_cycle %0.4f", slowest);``, goal at
       ``signoff/sw_cluster.limits.toml:56`` ``figure =
       "bench_slowest_output_vectors_per_cycle"``, ``min = 1.0``
     - at least 1.0
     - 1.0000 (1,024 vectors in 1,024 cycles on each vector egress channel),
       goal passed; weaker than stated, see below
     - ``workload``, bench runs and goals run of ade8d93
   * - 64 GB/s at the edge each way
     - ``tb/sw_cluster_tb.sv:704`` ``ingress_bytes += 16.0 *
       measured_ingress[port];``, ``:705`` the same for egress, ``:711``
       ``$display("FIGURE ingress_gbps %0.2f", ingress_bytes / (window *
       period));``, ``:712`` the same for egress, goals at
       ``signoff/sw_cluster.limits.toml:48`` and ``:52``, ``min = 64.0``
     - at least 64 GB/s each way
     - 64.00 in and 64.00 out, goals passed
     - ``workload``, bench runs and goals run of ade8d93

Both latency figures are checked only as a sum. The bench sees neither the
issue edge nor the local input, so it cannot tell which stage of the path
took a cycle, and it holds the read to exactly 3 cycles where the
specification allows 4. The one-vector-per-cycle check measures the four
vector egress channels over a window of 1,024 cycles. The tile outputs on the
workload's routes are covered only because they lie in series with those
channels, and scalar outputs and multicast outputs are not measured at all.
The workload reads only deep half 0 of banks 0 and 2 (rows 0 to 63), so
reads at full rate across deep halves rest on the second pass of
``r1_read_latency``, in which 16 egress transfers fall on 16 consecutive
edges. The three throughput goals stand in the top's limits only, and CI runs
``lock,design,bench,coverage,mutants`` without goals, so a shortfall would
pass CI and fail only a whole sign-off of the top.

History
-------

``git log -L`` on each quoted line of ``tb/sw_cluster_tb.sv``
(``check_edge``, the data compare, the counting lines 304 to 305 and 324 to
325, the task ``workload``), of ``model/sw_model.py`` (lines 84 to 111) and of
``model/gen_cases.py`` (``case_read_latency`` and ``case_workload``) returns
a329000 as the only commit. ``git log -S READ_ISSUE_TO_LOCAL_INPUT`` returns
a329000 alone, and ``git log -S read_to_egress`` adds b4cf8ef (2026-12-20
04:50 UTC), which added new calls for the clear and reset-start cases and left
the existing ones as they were.

The generated case files changed once. Commit 0a6afa2 (2026-12-20 01:34 UTC)
set ``INPUT_DEPTH`` to 5, and the regenerated ``r1_read_latency.txt`` and
``workload.txt`` differ only in their ``depth`` line (4 to 5), which the bench
prints and does not check. Every ``edge`` line and the line
``workload 500 1024`` are as they landed. The three bench goals were set in
22fb85a (2026-12-19 22:46 UTC). Commit ade8d93 (2026-12-20 09:01 UTC) added
the die-area goal below them and did not touch them. Running
``model/gen_cases.py --out build/h3/cases_regen`` at ade8d93 gives files
identical to ``tests/cases``.

Runs
----

Both levels' bench configurations were run at commit ade8d93, with
``rtl``, ``tb``, ``model``, ``tests/cases``, ``designs`` and ``signoff``
unmodified in the checkout. The third command adds the goals check, to judge
the throughput figures. The lists after ``not run:`` and the goals error are
cut below.

::

   signoff run signoff/sw_tile.toml -j 3 --only design,bench --out build/h3/tile_bench
   signoff run signoff/sw_cluster.toml -j 3 --only design,bench --out build/h3/cluster_bench
   signoff run signoff/sw_cluster.toml -j 3 -v --only design,bench,goals --out build/h3/cluster_goals

::

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 39 s
           note: tested through a level above, as sw_cluster_tb.dut.u_tile0, sw_cluster_tb.dut.u_tile1, ...
   figures: bench_ingress_gbps=64 bench_egress_gbps=64 bench_slowest_output_vectors_per_cycle=1 bench_workload_window_start_ns=2334 bench_workload_window_end_ns=3358
   SIGNOFF PARTIAL sw_tile (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 31 s
   SIGNOFF PARTIAL sw_cluster (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
   SIGNOFF FAIL sw_cluster (not signed off): 2 passed; failed: goals; not run: lock, coverage, mutants, ...

The workload run's log in both bench runs reads:

::

   channel 0: 1024 vectors in, 1024 out over 1024 cycles
   FIGURE ingress_gbps 64.00
   FIGURE egress_gbps 64.00
   FIGURE slowest_output_vectors_per_cycle 1.0000
   run workload: 3772 edges, 0 errors
   BENCH PASS

Channels 1 to 3 show the same counts. All twelve runs passed at both levels,
``r1_read_latency`` in 419 edges. In the goals run, ``bench_ingress_gbps``,
``bench_egress_gbps`` and ``bench_slowest_output_vectors_per_cycle`` passed
(64, 64 and 1 against 64, 64 and 1). The die-area goal errored because the
run read no layout, so that run's verdict is FAIL. The die area was not judged
here.

Each check was also seen to fail on a damaged copy of the RTL at ade8d93
under ``build/h3/negative``. The bench was built there with sign-off's
Verilator command (without its probe) and run for ``r1_read_latency`` and
``workload``, and the last copy was also run with ``--only
design,bench,goals``.

==========================================  ===========================================  ==========================
damage                                      ``r1_read_latency``                          ``workload`` figures
==========================================  ===========================================  ==========================
none                                        pass                                         64.00, 64.00, 1.0000
one more register in the read path          fail, ``21 edges after ingress vector0 0,    64.00, 64.00, 1.0000
                                            expected 20``
deep select from the live read address      fail, egress word 0 seen as zero             64.00, 64.00, 1.0000
``INPUT_DEPTH`` 3                           fail, ingress edges one late                 48.00, 48.00, 0.7500, run
                                                                                         passes, goals fail
==========================================  ===========================================  ==========================

What this shows and what it does not
------------------------------------

On the rebanked RTL, with the behavioural macro model in
``tb/fakeram7_128x64.sv`` (read data registered at the macro clock edge), the
cycles seen at the ports match the reference model exactly and the edge moves
64 GB/s each way. It does not show the timing of the macros. The read cycle at
the slow corner (218 ps access, the wire across a 2 x 2 group and the deep
select) is given in the bank map, 525.5 to 572.2 ps of slack on the routed
tile of release 1.0, and that figure is an estimate because the macro Liberty
has a typical view only. No timing was run for this record. The netlists were
not simulated in these runs (sign-off's gatesim check was not run), and
coverage and mutants were not run. The figures above name the bench runs of
ade8d93.

At release 1.0
--------------

The whole sign-off runs of release 1.0 (run record "Release 1.0") ran the same
bench on the same RTL, and at both levels the bench check passed 15 of 15
items, with gatesim, coverage and mutants passing too. Their figures are those
above: ``bench_ingress_gbps`` 64, ``bench_egress_gbps`` 64 and
``bench_slowest_output_vectors_per_cycle`` 1, and the top's goals check held
them to their limits. The check lines quoted above are unchanged at that
commit.
