=========================================
Willowherb-SW interface specification
=========================================

The cluster meets the compute cluster through four channel pairs on its south
edge, each with a vector and a scalar network, and the chip through an AHB-Lite
slave, two resets, the clock and the scan ports on its north edge. Each tile
meets its neighbours through four mesh ports and the top through the
configuration ring and its resets. The cycle numbers given here are binding for
the RTL and the testbench.

Cycles are counted in rising edges of ``clk``. A register that loads at edge n
shows its new value in cycle n, which is the period from edge n to edge n+1.
A value driven in cycle n is sampled at edge n+1. A valid/ready transfer takes
place at the edge at which valid and ready are both sampled high, and an AHB
transfer is accepted at the edge at which its address phase is sampled.


Cluster ports
=============

In the table k is the channel number, 0 to 3. Channel k connects to tile k,
which sits in column k of the south row.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - fabric and AHB clock
   * - ``rst_n``
     - in
     - 1
     - north
     - fabric reset, active low, asynchronous
   * - ``hresetn``
     - in
     - 1
     - north
     - configuration reset (AHB reset), active low, synchronous
   * - ``ingress<k>_vector_data``
     - in
     - 128
     - south
     - vector word from the compute cluster
   * - ``ingress<k>_vector_valid``
     - in
     - 1
     - south
     - vector word present
   * - ``ingress<k>_vector_ready``
     - out
     - 1
     - south
     - vector word accepted when valid is also high
   * - ``ingress<k>_scalar_data``
     - in
     - 32
     - south
     - scalar word from the compute cluster
   * - ``ingress<k>_scalar_valid``
     - in
     - 1
     - south
     - scalar word present
   * - ``ingress<k>_scalar_ready``
     - out
     - 1
     - south
     - scalar word accepted when valid is also high
   * - ``egress<k>_vector_data``
     - out
     - 128
     - south
     - vector word to the compute cluster
   * - ``egress<k>_vector_valid``
     - out
     - 1
     - south
     - vector word present
   * - ``egress<k>_vector_ready``
     - in
     - 1
     - south
     - compute cluster takes the vector word
   * - ``egress<k>_scalar_data``
     - out
     - 32
     - south
     - scalar word to the compute cluster
   * - ``egress<k>_scalar_valid``
     - out
     - 1
     - south
     - scalar word present
   * - ``egress<k>_scalar_ready``
     - in
     - 1
     - south
     - compute cluster takes the scalar word
   * - ``hsel``
     - in
     - 1
     - north
     - slave select
   * - ``haddr``
     - in
     - 32
     - north
     - address, bits 10:0 decoded
   * - ``htrans``
     - in
     - 2
     - north
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - north
     - write when high
   * - ``hsize``
     - in
     - 3
     - north
     - transfer size, only 2 (32 bits) is mapped
   * - ``hburst``
     - in
     - 3
     - north
     - burst type, ignored
   * - ``hprot``
     - in
     - 4
     - north
     - protection, ignored
   * - ``hmastlock``
     - in
     - 1
     - north
     - locked transfer, ignored
   * - ``hwdata``
     - in
     - 32
     - north
     - write data
   * - ``hready``
     - in
     - 1
     - north
     - previous transfer on the bus is complete
   * - ``hreadyout``
     - out
     - 1
     - north
     - this slave's transfer is complete
   * - ``hresp``
     - out
     - 1
     - north
     - ERROR when high
   * - ``hrdata``
     - out
     - 32
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 140
     - north
     - chain inputs, bits 16t+15:16t for tile t, 139:128 for the top
   * - ``scan_out``
     - out
     - 140
     - north
     - chain outputs, same numbering

Every functional output comes from a register, and no input reaches an output
through logic alone. Every port is specified as driven by BUFx2_ASAP7_75t_R and
loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``ingress*``, ``egress*``
     - func
     - 350 ps
     - 400 ps
   * - AHB-Lite and ``hresetn``
     - func
     - 550 ps
     - 550 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - 4.0 ns
     - 4.0 ns

The delays count from the mean clock arrival at the registers. ``rst_n`` is
asynchronous and has no budget.


Tile ports
==========

The tile has the same ports in each of the four directions. D stands for
``north``, ``east``, ``south`` and ``west``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``D_in_vector_data``
     - in
     - 128
     - vector word from the neighbour
   * - ``D_in_vector_valid``
     - in
     - 1
     - vector word present
   * - ``D_in_vector_credit``
     - out
     - 1
     - one vector input entry freed
   * - ``D_out_vector_data``
     - out
     - 128
     - vector word to the neighbour
   * - ``D_out_vector_valid``
     - out
     - 1
     - vector word present
   * - ``D_out_vector_credit``
     - in
     - 1
     - one entry freed in the neighbour's vector input
   * - ``D_in_scalar_data``
     - in
     - 32
     - scalar word from the neighbour
   * - ``D_in_scalar_valid``
     - in
     - 1
     - scalar word present
   * - ``D_in_scalar_credit``
     - out
     - 1
     - one scalar input entry freed
   * - ``D_out_scalar_data``
     - out
     - 32
     - scalar word to the neighbour
   * - ``D_out_scalar_valid``
     - out
     - 1
     - scalar word present
   * - ``D_out_scalar_credit``
     - in
     - 1
     - one entry freed in the neighbour's scalar input
   * - ``config_in_valid``, ``config_in_write``
     - in
     - 1 each
     - ring word from the previous stage
   * - ``config_in_tile``
     - in
     - 3
     - addressed tile
   * - ``config_in_address``
     - in
     - 6
     - register index
   * - ``config_in_data``
     - in
     - 32
     - write data, or read data on its way back
   * - ``config_in_error``
     - in
     - 1
     - error set by an earlier stage
   * - ``config_out_valid``, ``config_out_write``, ``config_out_tile``,
       ``config_out_address``, ``config_out_data``, ``config_out_error``
     - out
     - as the inputs
     - ring word to the next stage, from a register
   * - ``tile_id``
     - in
     - 3
     - tile number, tied in the top
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - fabric reset from the top, active low, synchronous
   * - ``config_rst_n``
     - in
     - 1
     - configuration reset from the top, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - chain ends

Every tile output comes from a register and every input lands in a register or
buffer entry. The tile's port budgets are 250 ps from the clock to an output
pin and 300 ps from an input pin to its register.


Link protocol
=============

Every link carries data and valid forward and one credit back. The same
protocol runs on every mesh link, between the adapters and the tiles, between
the switch and the tensor buffer, and between the switch and the scalar local
port.

The sender holds a credit counter, which starts at the receiver's depth after
a fabric reset. The counter's next value is the count less the words sent plus
the credit input. A word can be sent only in a cycle in which the counter is
above zero. The sender drives data and valid from its output register, and
valid is high for exactly one cycle per word. The data pins are meaningful only
in a cycle in which valid is high. When a word leaves the receiver's buffer,
the receiver sets its credit output from a register for one cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - sender's output register loads the word and its counter drops by one
   * - E+1
     - receiver's buffer captures the word
   * - E+2
     - earliest edge at which the word leaves the buffer, receiver's credit
       output high in cycle E+2
   * - E+3
     - sender's counter includes the credit
   * - E+4
     - earliest send that uses the credit

.. list-table:: Receiver depths
   :header-rows: 1

   * - Receiver
     - Depth
   * - mesh input (vector and scalar), tile south input from an ingress adapter
     - ``INPUT_DEPTH`` (5)
   * - egress adapter buffer
     - ``INPUT_DEPTH``
   * - switch local vector input (fed by the tensor buffer)
     - 8
   * - switch local scalar input (fed by completion tokens)
     - ``INPUT_DEPTH``
   * - write buffer (fed by the switch's local vector output)
     - ``INPUT_DEPTH``
   * - start queue (fed by the switch's local scalar output)
     - ``INPUT_DEPTH``

``INPUT_DEPTH`` is 5. With a depth of at least 4 a link carries one word in
every cycle.


Switch
======

Each network has one switch. Its ports are numbered 0 north, 1 east, 2 south,
3 west and 4 local. Each output has a 3-bit route register that selects the
input it carries.

.. list-table::
   :header-rows: 1

   * - Route code
     - Input carried
   * - 0
     - none
   * - 1
     - north
   * - 2
     - east
   * - 3
     - south
   * - 4
     - west
   * - 5
     - local
   * - 6, 7
     - none (the register reads back the code written)

The rules are:

* An output whose route is none sends nothing.
* An input that no output selects keeps its words.
* At an edge at which input i holds a word and every output whose route selects
  i has a count above zero, all those outputs load the word and it leaves the
  buffer. Otherwise none of them loads it (a multicast word is never split).
* An output carries one input only, so outputs never compete for a word and
  there is no arbitration.
* Any output may select any input, the U-turn included.
* A route register written at edge X is used for sends at X+1 and later. Words
  already in output registers go on, and words in input buffers follow the
  routes in force when they reach the head. Credit counters belong to the
  outputs and are not changed by a route write.

A word on a path through the cluster spends two edges in each tile. A word
loaded into a tile's output register at edge E is in the next tile's output
register at E+2 at the earliest.


Edge adapters
=============

Ingress
-------

Each ingress adapter has a two-entry skid buffer. In cycle n,
``ingress<k>_*_ready`` is high when the skid buffer holds fewer than two words
after edge n and the adapter is not in reset. A word accepted at edge E can
move into the adapter's output register at E+1 when the adapter's credit
counter (``INPUT_DEPTH`` for the tile's south input) is above zero, and it is
in tile k's south input buffer at E+2. While the tile takes a word in every
cycle, ready stays high and the channel carries one word per cycle. The adapter
does not require valid to stay high until ready rises.

Egress
------

Each egress adapter has a buffer of ``INPUT_DEPTH`` entries, a one-word skid
register and a pin register. A word loaded into tile k's south output register
at edge Y is captured by the egress buffer at Y+1 and can be in the pin
register at Y+2, with ``egress<k>_*_valid`` high in cycle Y+2. Once valid is
high it stays high and the data stays unchanged until the transfer.
``egress<k>_*_ready`` may be low in any cycle. While it is high the channel
carries one word per cycle. While it is low the egress buffer, the skid
register and the pin register hold up to ``INPUT_DEPTH`` + 2 words, and then
the tile's south output stops for lack of credits. No word is lost.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
   * - ingress transfer to tile k's south input buffer
     - E to E+2
   * - ingress transfer to egress valid, U-turn in tile k
     - E to E+5 (valid in cycle E+5, transfer at E+6 at the earliest)
   * - each further tile on the path
     - 2 more
   * - ingress transfer to the write issue in tile k's buffer
     - E to E+5
   * - read issue in tile k to egress valid, read routed south
     - E0 to E0+6


Tensor buffer
=============

Addresses
---------

A word address has 10 bits: bank in bits 9:8, deep half in bit 7, row in bits
6:0. The four banks hold word addresses 0 to 255, 256 to 511, 512 to 767 and
768 to 1023. All address arithmetic is modulo 1024.

Programs
--------

The write and read programs have the same eight 10-bit fields: base, offset,
stride0, stride1, stride2, count0, count1 and count2. A count holds the number
of iterations less one. Within pass p the address of access (i, j, k) is::

    phase_base + i * stride0 + j * stride1 + k * stride2   (modulo 1024)

with ``phase_base`` equal to base when p is even and base + offset when p is
odd. i runs fastest, from 0 to count0, then j to count1, then k to count2. A
pass has (count0 + 1)(count1 + 1)(count2 + 1) accesses. Passes are numbered
from 0 after a fabric reset or a clear, and the pass count increases by one at the edge at
which the last access of a pass issues. The pass count has 16 bits and wraps.

Issue rules
-----------

A write issues at an edge when all of these hold in the cycle before it:

* the tile is not in fabric reset,
* ``write_run`` is 1,
* the write buffer holds a word,
* for the first access of a pass, the write program is not done, no
  completion token is waiting and the fill count is below 2.

A read issues at an edge when all of these hold in the cycle before it:

* the tile is not in fabric reset,
* ``read_run`` is 1,
* the read credit counter (8 after a fabric reset) is above zero,
* for the first access of a pass, the read program is not done, the fill
  count is above 0 when ``fill_enable`` is 1, and a start is pending when
  ``read_on_start`` is 1,
* no write issues to the same bank at the same edge.

A write issues at most one word and a read at most one word per edge. The
macros capture address and data at the issue edge. The write takes the head of
the write buffer, which frees an entry and sends a credit to the switch.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - read issues, macros capture the address
   * - E1
     - bank read data register holds the word (after the deep select)
   * - E2
     - bank crossbar register holds the word, valid toward the switch in cycle
       E2
   * - E3
     - word in the switch's local vector input buffer
   * - E4
     - earliest edge at which the word is in an output register

Address to read data is one cycle. A read reaches the local switch input in 3
cycles, within the 4 allowed. Words leave the read pipeline in issue order. A
read that was held by a write keeps these cycle numbers from its own issue
edge. A word written at edge W0 in the write buffer can issue at W0+1 at the
earliest.

Fill count
----------

The fill count runs from 0 to 2 and is visible in the status register.

* While ``fill_enable`` is 0 the count is 0, and neither program waits on it.
  Clearing ``fill_enable`` sets the count to 0 at the next edge.
* While ``fill_enable`` is 1 the count rises by one at the edge at which the
  last write of a pass issues, and falls by one at the edge at which the last
  read of a pass issues, unless it is already 0. Both at one edge leave the
  count unchanged, except that a count of 0 becomes 1.

Budgets
-------

Each program has a 16-bit pass budget, with 0 for no limit. A program is done
while its budget is nonzero and its pass count is at or above the budget. A
done program begins no new pass, and a pass that has begun runs to its end, so
the done bit can read 1 while that pass finishes. A budget written at edge X
is used for issues from X+2. Pass counts are cleared only by a fabric reset or
a clear, so a program that reached its budget stays done until one of them or
a budget write that lifts the condition.

Run bits
--------

Clearing ``write_run`` or ``read_run`` pauses the program where it stands, and
setting it again resumes the pass from the same access. Reads already issued
finish the pipeline.


Scalar local port
=================

Start queue and pending starts
------------------------------

Words from the scalar switch's local output enter a start queue of
``INPUT_DEPTH`` entries. Their content is ignored. The pending-start count has
4 bits. At every edge it becomes::

    min(15, count + queue_take + ring_start - read_take)

except at the edge at which an accepted clear takes effect, where it becomes 1
if the clear's own write also carried a start that the tile accepted, and 0
otherwise.

``queue_take`` is 1 when the queue holds a word, the count is below 15 and no
clear takes effect at that edge, in the cycle before the edge. Taking a word frees its entry and returns a credit
to the switch. ``ring_start`` is 1 for a start command that the tile accepts
from the ring at that edge. ``read_take`` is 1 when the first access of a read
pass issues with ``read_on_start`` set.

A word loaded into the scalar local output register at edge X is in the queue
at X+1 and in the count at X+2, so a read pass can begin at X+3 at the
earliest. While the count is 15 the queue holds its words, and once it is full
the scalar route into the tile stops. A ring start that finds the count at 15
is lost, and the AHB response is still OKAY. With ``read_on_start`` at 0 the
count is never consumed.

Completion tokens
-----------------

While ``token_enable`` is 1, the tile queues a token at the edge W at which the
last write of a pass issues. The token is sent into the scalar switch's local
input from a register, at W+1 at the earliest, when that input has a credit.
The token word is::

    {write pass count[15:0], 13'b0, tile_id[2:0]}

with the pass count after the increment, so the first token carries 1. The
count is taken at W, so a token that waits through a clear keeps it. The next
write pass cannot begin while the token waits. With tokens enabled the first
write of the next pass issues at W+2 at the earliest, and with tokens disabled
at W+1. Clearing ``token_enable`` at edge X discards an unsent token at X+1,
so the next write pass can begin at X+2 at the earliest. While
``token_enable`` is 0 no token is sent and the write program never waits on
the scalar network.


Configuration ring
==================

.. list-table:: Ring word
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - the stage holds a request
   * - write
     - 1
     - write when 1, read when 0
   * - tile
     - 3
     - addressed tile
   * - address
     - 6
     - register index
   * - data
     - 32
     - write data, or read data after the addressed tile
   * - error
     - 1
     - set by a tile that dropped a start command or refused a clear

The ring runs from the head register in the slave through tiles 0 to 7 and
back to the slave's tail register. Every tile stage is one register. At each
edge a tile stage loads the word at its input, and changes it only when valid
is set and the tile field equals ``tile_id``:

* a write stores the data in the register at that edge, and the word passes on
  with its data unchanged,
* a read replaces the data with the register's value in the cycle before that
  edge,
* a write to the command register with bit 0 set that arrives while the tile
  is in fabric reset is dropped, and the word leaves with its error bit set,
* a write to the command register with bit 1 set that arrives while
  ``write_run`` or ``read_run`` is 1 is refused, and the word leaves with its
  error bit set.

Tiles are numbered along the ring, and the top ties each ``tile_id``.

.. list-table::
   :header-rows: 1

   * - Tile
     - Position (column, row)
     - Instance
     - Unconnected mesh ports
   * - 0
     - (0, 0)
     - ``u_tile0``
     - west
   * - 1
     - (1, 0)
     - ``u_tile1``
     - none
   * - 2
     - (2, 0)
     - ``u_tile2``
     - none
   * - 3
     - (3, 0)
     - ``u_tile3``
     - east
   * - 4
     - (3, 1)
     - ``u_tile4``
     - north, east
   * - 5
     - (2, 1)
     - ``u_tile5``
     - north
   * - 6
     - (1, 1)
     - ``u_tile6``
     - north
   * - 7
     - (0, 1)
     - ``u_tile7``
     - north, west

Row 0 is the south row. The south ports of tiles 0 to 3 connect to channels 0
to 3. The north port of tile t in row 0 connects to the south port of tile
7 - t. East of tile t connects to west of tile t+1 in row 0 (t = 0 to 2) and to
west of tile t-1 in row 1 (t = 5 to 7).


AHB-Lite slave
==============

The slave runs on ``clk`` as HCLK and decodes a 2 KB window. ``hsel`` selects
the slave, and ``haddr[31:11]`` are ignored. ``haddr[10:8]`` selects the tile
and ``haddr[7:2]`` the register index. A transfer is accepted at edge A when
``hsel``, ``htrans[1]`` and ``hready`` are high in the cycle before A, so
NONSEQ and SEQ are treated alike. ``hburst``, ``hprot`` and ``hmastlock`` do
not change a transfer.

A transfer gets the ERROR response at once, without using the ring, when any
of these holds:

* ``hsize`` is not 2 (32 bits),
* ``haddr[1:0]`` is not 0,
* the register index is unmapped (0x05 to 0x07, 0x0D to 0x0F, 0x24 to 0x3E),
* it writes the status register (index 0x23) or the identification register
  (index 0x3F).

Every other transfer is mapped. A read of the identification register is
answered by the slave itself, and every other mapped transfer goes through the
ring. The slave has one request in flight, and ``hreadyout``, ``hresp`` and
``hrdata`` come from registers.

.. list-table::
   :header-rows: 1

   * - Address phase sampled at edge A
     - Cycles
     - ``hreadyout``, ``hresp``
     - Completes at
   * - mapped, OKAY
     - A to A+9
     - 0, 0 (10 wait states)
     -
   * -
     - A+10
     - 1, 0 (``hrdata`` valid for a read)
     - A+11
   * - identification read
     - A
     - 0, 0 (one wait state)
     -
   * -
     - A+1
     - 1, 0 (``hrdata`` holds the identification word)
     - A+2
   * - mapped, start dropped by the tile
     - A to A+9
     - 0, 0
     -
   * -
     - A+10
     - 0, 1
     -
   * -
     - A+11
     - 1, 1
     - A+12
   * - decoded ERROR
     - A
     - 0, 1
     -
   * -
     - A+1
     - 1, 1
     - A+2
   * - IDLE or BUSY
     - A
     - 1, 0 (zero wait states)
     - A+1

For a mapped transfer other than an identification read the ring head loads
the request at A+1, with ``hwdata`` as driven in cycle A (the first data-phase
cycle). Tile t handles it at A+2+t and the tail register captures it at A+10.
A mapped access through the ring therefore has exactly 10 wait states.
``hrdata`` is defined only in the last cycle of an OKAY read. No new transfer
is accepted while one is in progress, because ``hreadyout``, and so
``hready``, is low. A transfer whose address phase is held in a wait state is
accepted at the edge at which the previous transfer completes.

An identification read is accepted like any other transfer. The slave issues
no ring word for it, so ``ring_out_valid`` stays low and no tile sees the read.
At A+1 the slave loads ``hrdata`` with the identification word and raises
``hreadyout``, which gives exactly one wait state.

A burst of any type is a sequence of single transfers, each with its own wait
states, so the beats of a burst of mapped transfers complete 11 cycles apart
and those of a burst of identification reads 2 cycles apart. A BUSY beat gets
a zero-wait OKAY. After an ERROR the master may cancel the rest of the burst
in the second ERROR cycle, as AHB-Lite allows.

The slave is reset synchronously by ``hresetn``. While ``hresetn`` is sampled
low the slave holds ``hreadyout`` at 1 and ``hresp`` at 0, abandons a transfer
in progress (a pending identification read included) and ignores the bus. No
wait states are added after ``hresetn`` rises. A transfer accepted at the
first edge R at which ``hresetn`` is sampled high gets exactly 10 wait states,
because the ring head loads at R+1 and tile t, whose ring stage leaves reset
at R+1, handles the request at R+2+t.
An identification read accepted at R gets exactly one wait state.

When ``hresetn`` is low for a single edge, a word left in the ring from before
the reset can reach the tail in cycle R, ahead of the tiles' own reset at R+1.
A transfer through the ring accepted at R ignores it, because the slave is
still issuing its request in that cycle. An identification read accepted at R
has no such cycle, so the slave gives the pending identification read
priority over any ring word that reaches the tail in the same cycle. The read
completes at R+2 with OKAY and the identification word, and the ring word is
discarded. Without this priority the error bit of a left-over word would end
the read with ERROR. The next state of ``hreadyout`` and ``hresp`` is decided
in this order: reset, a transfer accepted at the edge, a pending
identification read, a word at the ring tail.


Register map
============

Each tile has 64 register indices. The AHB byte address of a register is
0x100 x tile + 4 x index. Every register is 32 bits. Bits not listed read as 0
and are ignored on a write. A read of any mapped index returns OKAY. Index
0x3F holds the identification register, which belongs to the slave and reads
the same in every tile window.

The identification register is the released function of release 1.2 and
1.2.1. It is made in metal on the base of release 1.2, whose RTL in ``rtl/``
has no identification register and treats index 0x3F as unmapped. The patch
``eco/01-identification.patch`` adds it to a copy of the RTL and the
testbench, and the cluster as released is that patched copy. Everything
below that concerns index 0x3F or the identification word describes the
patched design.

.. list-table::
   :header-rows: 1

   * - Index
     - Byte offset
     - Name
     - Access
     - Fields
   * - 0x00 to 0x04
     - 0x000 to 0x010
     - vector route of output north, east, south, west, local
     - rw
     - [2:0] route code
   * - 0x08 to 0x0C
     - 0x020 to 0x030
     - scalar route of output north, east, south, west, local
     - rw
     - [2:0] route code
   * - 0x10 to 0x17
     - 0x040 to 0x05C
     - write program: base, offset, stride0, stride1, stride2, count0,
       count1, count2
     - rw
     - [9:0]
   * - 0x18 to 0x1F
     - 0x060 to 0x07C
     - read program, same order
     - rw
     - [9:0]
   * - 0x20
     - 0x080
     - control
     - rw
     - [0] ``write_run``, [1] ``read_run``, [2] ``fill_enable``,
       [3] ``token_enable``, [4] ``read_on_start``
   * - 0x21
     - 0x084
     - budget
     - rw
     - [15:0] write budget, [31:16] read budget
   * - 0x22
     - 0x088
     - command
     - wo, reads 0
     - [0] start, adds one pending start; [1] clear, starts a new region
       (see below)
   * - 0x23
     - 0x08C
     - status
     - ro
     - [1:0] fill count, [7:4] pending starts, [8] write done, [9] read
       done, [14:12] ``tile_id``, [23:16] read pass count [7:0],
       [31:24] write pass count [7:0]
   * - 0x3F
     - 0x0FC
     - identification, answered by the slave
     - ro
     - [7:0] metal revision, [15:8] release, [31:16] design code

A write of 0 to bits 0 and 1 of the command register does nothing and returns
OKAY.

The clear bit starts a new region on a tile. It returns both generators to the
first access of pass 0 in the base phase and clears both pass counts, both done
bits, the fill count and the pending-start count. It keeps routes, programs,
control and budgets, the buffers, the start queue and a completion token that
is waiting to be sent; a start word still waiting in the start queue is
counted after the clear. The clear is accepted only while ``write_run`` and
``read_run`` are both 0. Otherwise the tile changes nothing for it, sets the
error bit of the ring word and the slave answers ERROR, as for a start dropped
in fabric reset. An accepted clear takes effect at the edge after the tile's
ring edge (A+3+t). The two bits of one write act independently: a write of 3
that is accepted leaves one pending start, and a start dropped in fabric reset
or a refused clear gives ERROR for the whole write while the other bit still
acts.
A read of a tile register returns the register's value in the cycle before
the tile's ring edge (A+2+t). A write takes effect at that edge.

.. list-table:: Identification word
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:16]
     - design code
     - 0x5357
   * - [15:8]
     - release
     - 0x12
   * - [7:0]
     - metal revision
     - 0x00, raised by one with every later metal-only change

The whole word reads 0x53571200 in release 1.2. It is a constant and no reset
changes it. Each bit of the metal revision is driven from a tie cell in the
layout (TIEHI for 1, TIELO for 0). A later change made in metal alone drives
the bits that change from the other kind of tie cell and so raises the
revision by one, without new base layers. The design code and the release
stay fixed.

.. list-table:: Values after reset
   :header-rows: 1

   * - Register or state
     - After a configuration reset
     - After a fabric reset alone
     - After an accepted clear
   * - routes, programs, control, budget
     - 0
     - kept
     - kept
   * - fill count, pending starts, pass counts, done
     - 0
     - 0
     - 0
   * - generator position and phase
     - first access of pass 0
     - first access of pass 0
     - first access of pass 0
   * - input buffers, write buffer, read pipeline, start queue, completion
       token
     - empty
     - empty
     - kept
   * - tensor buffer contents
     - kept
     - kept
     - kept


Resets
======

Inside the cluster the fabric reset is the OR of both pins. The following
tables give the edges at which each reset reaches each part. For ``rst_n``, T
and S are the edges at which the synchronizer's first flop captures the low
and the high level. Because the pin is asynchronous, a change close to an edge
may be captured one edge later. For ``hresetn``, H and R are the first edges
at which it is sampled low and high.

.. list-table:: ``rst_n`` alone (``hresetn`` high)
   :header-rows: 1

   * - Edge
     - Event
   * - T+3
     - Ingress ready and egress valid are low from cycle T+3, so the last
       transfers take place at this edge. A start command that reaches a tile
       at this edge is still accepted.
   * - T+4
     - Tiles and adapters are cleared. From here a start command that reaches
       a tile is dropped with ERROR.
   * - S+3
     - Ingress ready is high from cycle S+3. A start command that reaches a
       tile at this edge is still dropped.
   * - S+4
     - Tiles and adapters run. The first ingress transfer can take place, and
       a start command that reaches a tile is accepted.

.. list-table:: ``hresetn`` alone (``rst_n`` high)
   :header-rows: 1

   * - Edge
     - Event
   * - H
     - The slave is reset, with ``hreadyout`` 1 and ``hresp`` 0 from cycle H.
   * - H+1
     - Ingress ready and egress valid are low from cycle H+1, so the last
       transfers take place at this edge.
   * - H+2
     - Tiles and adapters are cleared. Routes, programs, control and budgets
       are 0.
   * - R
     - The slave runs. An AHB transfer can be accepted, with 10 wait states
       (one for an identification read).
   * - R+1
     - Ingress ready is high from cycle R+1.
   * - R+2
     - Tiles and adapters run. The first ingress transfer can take place, and
       tile 0 handles the first ring request.

What a reset does in mid-traffic:

* ``rst_n`` alone clears the datapath. A word accepted at an ingress port up to
  edge T+3 is either delivered at an egress port by edge T+3 or discarded.
  No word accepted before the reset leaves the cluster after it. The AHB slave
  and the ring keep working, so registers can be read and written during the
  reset, and a start command that reaches a tile during its reset gets ERROR.
  After release the same routes and programs run from the first access of
  pass 0 with empty buffers and full credits.
* ``hresetn`` alone clears the datapath and the configuration. An AHB transfer
  in progress is abandoned. After release every route is none, so the ingress
  adapters accept ``INPUT_DEPTH`` + 2 words per network (the tile's south input
  and the skid buffer) and then hold ready low. Those words leave first once
  routes are loaded. The compute cluster should not send before its routes are
  loaded.
* Both together hold the fabric reset until both pins are released. The
  configuration follows ``hresetn``.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write to one bank at one edge
     - The write issues and the read is held. The read issues at the first edge
       with no write to its bank, and its latency counts from that edge. A
       write stream to one bank holds a read of that bank for as long as it
       lasts.
   * - read and write of one word address
     - Ordered by issue edge. A read that issues after the write's issue edge
       returns the new word. Both cannot issue at one edge, because they
       share a bank.
   * - multicast with one destination out of credit
     - No output of the group loads the word and the input's head waits. When
       every selecting output has a credit, all of them load it at the same
       edge.
   * - output routed toward an unconnected edge
     - It sends ``INPUT_DEPTH`` words into the open edge, which are lost, and
       then holds its input's head forever, together with every other output
       that selects that input. An input from an unconnected edge never
       carries a word. The compiler must not route to or from these ports.
   * - start token from the scalar network during a read pass
     - The pending count rises by one. The pass in progress is not changed,
       and the next read pass with ``read_on_start`` set consumes the start.
   * - scalar start, ring start and a read pass start at one edge
     - The count follows the formula under Start queue and pending starts.
   * - start with the pending count at 15
     - A scalar start stays in the queue until the count falls. A ring start
       is lost with OKAY.
   * - ring start during the tile's fabric reset
     - Dropped, error bit set, the AHB transfer ends with ERROR.
   * - clear during the tile's fabric reset
     - Accepted or refused by the run bits as at any other time. It changes
       nothing that the reset does not already clear.
   * - clear and start in one write with the pending count at 15
     - The count is 1 after the clear takes effect.
   * - route write during traffic
     - Used from the next edge, as under Switch.
   * - program write between passes
     - Used in full by a pass whose first access issues at least two edges
       after the register write. A pass whose first access issues at the edge
       after the write follows the rules for a write in mid-pass. Programs
       should be written while the run bit is 0.
   * - program write in mid-pass
     - The rest of the pass follows the generator's running sums. A new count
       is used at the next comparison, and a count below the loop's present
       index lets the index run through 1023 and wrap. A new stride is used
       for every address computed after the write, so the next access still
       uses an address computed before it. A new base or offset is used from
       the next pass.
   * - control write during traffic
     - Used for issues from the next edge. Run bits pause and resume,
       ``fill_enable`` at 0 clears the fill count, ``token_enable`` at 0
       discards an unsent token as under Completion tokens, and
       ``read_on_start`` is checked at the first access of each read pass.
   * - budget write during traffic
     - The new budget is used for issues from A+4+t, two edges after the
       tile's ring edge. A pass that has begun runs to its end.
   * - status read while counts change
     - Returns the values in the cycle before the tile's ring edge.
   * - AHB error causes
     - Decoded ERROR for a wrong size, a misaligned address, an unmapped
       index or a write to status or identification. Ring ERROR for a start
       dropped in fabric reset and for a clear refused while a run bit is 1.
       Nothing else returns ERROR.
   * - new AHB transfer while one is in progress
     - Not accepted until the edge at which the previous transfer completes.
   * - AHB bursts and BUSY beats
     - Each beat is a single transfer with its own wait states, and BUSY
       gets zero-wait OKAY.
   * - egress ready held low
     - Words wait in the egress adapter and then in the tiles. None is lost.
   * - last write and last read of a pass at one edge
     - Fill count unchanged, except that a count of 0 becomes 1.
   * - ``rst_n`` alone in mid-traffic
     - As under Resets. Configuration kept, datapath empty.
   * - ``hresetn`` alone in mid-traffic
     - As under Resets. Configuration and datapath cleared.
   * - first AHB transfer after ``hresetn``
     - Accepted at R at the earliest, with exactly 10 wait states, or exactly
       one for an identification read.
   * - identification read and a ring word reaching the tail in its wait
       state
     - The read completes with OKAY and the identification word, and the ring
       word is discarded. Only a word left over from an ``hresetn`` low for a
       single edge can arrive there, in cycle R.
   * - first ingress transfer after ``rst_n`` or ``hresetn``
     - At S+4 or R+2, delivered to tile k's south input two edges later.
   * - first start command after ``rst_n``
     - Accepted when tile t handles it at S+4 or later, ERROR at S+3 or
       earlier.
