Release run of both levels
==========================

Both levels were built and signed off from a clean checkout of commit
2561fc0 with ``make all`` and then ``make signoff-tile``, ``make
signoff-cluster`` (both with ``SIGNOFF_ARGS=--record``), ``make own-checks``
and ``make handoff``, in that order, which is what ``make signoff`` runs. The
checkout was moved to commit 11494e8 while the tile's sign-off ran. That
commit changed only the open items in signoff/pending (the top's slack and DRC
rows, which a whole run would otherwise fail as stale) and two run records, so
the top's layout and every input of both runs are those of 2561fc0. The whole
sequence took 9,204 s; the top's DRC deck alone took 6,704 s.

==================  ======================  ======================
figure              sw_tile                 sw_cluster
==================  ======================  ======================
verdict             SIGNOFF PASS            SIGNOFF PASS
setup, func, SS     +5.4 ps                 +31.0 ps
hold, func, FF      +4.7 ps                 +1.0 ps
static drop         0.199% / 0.223%         1.54% / 1.88%
power, workload     21.65 mW                189.5 mW
synthesized cells   24,144                  21,518
placed cells        30,113                  43,457
mutants caught      30 of 30                29 of 30
==================  ======================  ======================

::

   SIGNOFF PASS sw_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 553 s
   PASS  ir           2 of 2 items passed, 2048 s

   SIGNOFF PASS sw_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 6704 s
         note: the deck ran on 533 of the die's 2664 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1222 s
         note: survivor 31 (all): rtl/tile/sw_addr_gen.sv:59: bit 8 of the value after 'end else if (issue) begin'
         stuck at 0 in 'if (reset | clear) begin', in the logic of u_tile0.u_buffer.u_read_generator.k

The top's worst setup path is ``ingress1_scalar_valid`` into the skid
buffer's ready register, and its worst hold path is ``hresetn`` into the
slave's ``hresp`` register. The record check wrote both levels' figures to
runs/signoff.csv and was not compared.

The surviving mutant shows that no bench run used a loop count of 256 or
more. Commit f3cd655 added a third part to the ``programs`` run that runs
each loop level alone with counts up to 1023 in both generators of every
tile. Sign-off's bench, coverage and mutants checks were run again at that
commit: 30 of 30 mutants caught at both levels, 100% of lines and branches.
The whole runs were not repeated there.

The project's own checks passed except flat timing:

::

   SCAN SHIFT PASS: sw_cluster, 140 of 140 chains pass
   XCHECK PASS
   FAIL: func fast: hold slack -2.1 ps on whole design all paths (hresetn to u_ahb.hresp$_SDFF_PP0_/D)
   FLAT TIMING FAIL: 4 sessions, 4 problems

Flat timing reads the same path as the top's worst hold path, 3.1 ps worse
at FF. Its input delay counts from the mean clock arrival over the registers
of both levels, which lies a few picoseconds from the top's own reference,
and the path's margin at the top is only 1 ps although the top's hold repair
has a 70 ps margin. A likely cause is that the same input feeds the
setup-critical decode into ``hresp``, which limits the delay that hold repair
can add; the repair log was not examined. The miss stands in
signoff/pending, and no fix was tried, since a change to the top's layout
needs another whole sign-off of about two hours. Setup passed flat at +18.7 ps, and every mesh link, ring
hop and adapter path met setup and hold.
