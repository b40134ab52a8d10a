Tile at INPUT_DEPTH 5, first sign-off
=====================================

The first synthesis gave 21,896 cells at ``INPUT_DEPTH`` 4 and 23,775 at 5,
so the buffers hold five entries (commit 0a6afa2). The tile grew from
163.3 x 136.1 um to 166.8 x 140.4 um at the same 46% start, and the cluster
from 697.2 x 354.2 um to 711.0 x 362.8 um.

The first whole sign-off of that tile (commit 7374d18) failed two checks:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.008121 ns (at least 0), config_in_tile[2] to
         u_config.config_out_data[2]$_DFF_P_/D; 45 of 15338 endpoints miss,
         by 0.1156 ns in all

and, after the fix below, ``electrical``:

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between:
         south_out_scalar_credit

The slack miss is the ring read path described in the record of the tile's
ring path, 8 ps longer in the larger tile. Flat timing of the same layout gave
the ring hops at least 148 ps of setup to spare, because a hop is one tile
pitch, so the tile's ring inputs now take 400 ps of the cycle in place of 300
(commit 63d2570). The same run of the flat timing script missed hold by 2.8
and 6.1 ps in shift mode at the fast corner, from ``scan_in`` into the first
flop of a chain in tiles 4 and 7. The tile now holds its scan inputs 20 ps
longer than the budget asks.

The electrical miss came from port buffering, which had left
``south_out_scalar_credit`` feeding a full adder straight from the pin. The
placement hook now buffers every input port that was skipped (commit 8b18142,
two ports).

===============================  ===========  ===========  ===========
figure                           7374d18      63d2570      8b18142
===============================  ===========  ===========  ===========
setup, func, SS                  -8.1 ps      pass         pass
failing setup endpoints          45           0            0
port buffers                     \-           1 missing    0 missing
flat hold, shift, fast           -6.1 ps      \-           +9.4 ps
===============================  ===========  ===========  ===========

The run at 7374d18 was stopped after its timing, layout and function checks,
and the one at 63d2570 after ``routing``, each once the next fix was known.
Their gate-level, mutant, drop and DRC checks did not run.
