Interface checks of release 1.2.1
=================================

Checks of the released RTL against the interface specification found seven
places where the RTL serves the user and the documents said something else
or nothing: the edge from which a budget write counts, a budget reached in
mid-pass, the fill count when the last write and the last read of a pass
meet at a count of 0, ``INPUT_DEPTH``, the words held by a stalled egress
adapter, a program write one edge before a pass begins, and the edge at
which clearing ``token_enable`` frees the write program. The RTL was read at
each place, each behaviour was shown by a run of the bench, and the
documents were changed to match. No RTL, bench run or layout changed.

What the RTL does
-----------------

* The done bit of each program is a register computed from the budget
  (``sw_addr_gen``), so a budget written at the tile's ring edge X is used
  for issues from X+2.
* The tensor buffer checks done, the waiting token and the fill count only
  for the first access of a pass (``write_issue`` and ``read_ready`` in
  ``sw_tensor_buffer``), so a pass that has begun runs to its end.
* The fill count's update adds the write pass's end and subtracts the read
  pass's end only while the count is above 0, so both at one edge take a
  count of 0 to 1.
* ``sw_pkg`` sets ``INPUT_DEPTH`` to 5.
* The egress adapter holds a popped word in its skid register while the pin
  register is stalled, so a stalled adapter holds ``INPUT_DEPTH`` + 2 words.
* ``token_waiting`` in ``sw_scalar_local`` falls at the edge after
  ``token_enable`` is cleared, and the write pass waits on it.

The runs
--------

Each case is a bench script in ``runs/interface-checks/``, run on the
released base (commit 5a136ff) with a probe (``probe.patch``) that prints the
edge of every AHB address phase, ring hit, write and read issue, token send,
egress transfer and change of the budget, control, done bits, fill count,
pass counts and programs of one tile. Edges are the bench's own count. To
run them, in a copy of the repository::

   patch -p1 < runs/interface-checks/probe.patch
   cp runs/interface-checks/*.txt tests/cases/
   make bench-build BENCH_DIR=build/probe
   build/probe/verilator/Vsw_cluster_tb +test=case3 +period_ns=1

``case1a_tile2`` needs the probe on tile 2: add
``+define+PROBE_TILE_PATH=dut.u_tile2 +define+PROBE_CHANNEL=2`` to the
simulator's command line. Every run ended with BENCH PASS, and the probe
lines of a second build in a fresh export of 5a136ff equalled the first's
for every case but ``case1a_tile2``, which was run once. A is the edge at
which the AHB address phase is sampled and X the tile's ring edge, A+2+t.

.. list-table::
   :header-rows: 1

   * - Case
     - Set-up
     - Seen
   * - ``case1a``, ``case1a_tile2``
     - one write per pass, tokens to scalar egress, budget 2 reached, words
       waiting; budget written to 0
     - tile 0: X = A+2 = 142, done falls at 143, first write at 144 (X+2),
       none at X+1; tile 2: X = A+4 = 144, write at 146
   * - ``case1b``
     - single-access write passes streaming; budget written at or below the
       pass count
     - tokens off: one more pass at X+1, done at X+1, nothing after; tokens
       on: one more pass at X+1 when no token blocks it there
   * - ``case2w``
     - 50 writes per pass from ingress 0, tokens to scalar egress 0; write
       budget 2, and after a clear budget 1, written in the third pass
     - done rises at X+1 (218), the pass runs to its 150th word at 251, pass
       count 3, token ``00030000`` sent at 252, no write after it; status
       reads write done 1 while the pass finishes
   * - ``case2r``
     - 50 reads per pass to vector egress 0; read budget 1 written at the
       135th read
     - read done at X+1 (337), reads run to the 150th at 351, exactly 150
       words out
   * - ``case3``
     - one write per pass, two reads per pass on bank 1 streaming with
       ``fill_enable`` 0, one word waiting; control written to 0x7
     - X = 295; at 296 the write issues with the last read of the pass that
       began at 295, the fill count goes from 0 to 1, and a further read pass
       runs at 297 and 298
   * - ``case4``
     - back-to-back write passes; base, stride0, count0 and offset each
       written with a pass beginning at X+1
     - the pass at X+1 starts at the old base and offset; its second access
       uses the new stride, and it runs to the new count
   * - ``case5``
     - scalar egress 0 held not ready, token 13 waiting; ``token_enable``
       cleared
     - X = 146, ``token_waiting`` falls at 147, the next write pass begins at
       148 (X+2); token 13 never leaves

Documents changed
-----------------

In the interface specification: Link protocol gives ``INPUT_DEPTH`` as 5;
Issue rules move "not done" into the first-access condition of both
programs; Budgets says that a done program begins no new pass, that a begun
pass runs to its end, and that a budget written at X is used from X+2;
Fill count and the row of Where requests meet take a count of 0 to 1 when
both passes end at one edge; Completion tokens gives the edges after
``token_enable`` is cleared; the rows for program writes between passes and
budget writes give the edge after the write. In the protocol models
document, Decisions item 5 and the table of counterexamples give
``INPUT_DEPTH`` + 2 words for the design, and What the models leave out
names the skid register. The reference model (``model/sw_model.py``) checks
done only at the first access of a pass; the cases it generates are the
same, byte for byte, for the base and for the patched copy.

Not checked
-----------

No run of the bench's twelve exercises a budget written in mid-pass, a
budget write one edge before a pass, the fill count at 0 with both passes
ending together, a program write one edge before a pass or ``token_enable``
cleared while a token waits. The runs above are outside the bench and are
not part of sign-off.
