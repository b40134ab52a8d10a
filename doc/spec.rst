===========================
Willowherb-SW specification
===========================

Status: RTL freeze is declared at commit 0a6afa2. From then on an RTL change
needs a reason from a report, a review or a failing test. Two changes have
been made since, both for the failing new-region part of the bench run
``programs`` (design review case R11): the clear command (commit 8542edd) and the completion token
that keeps its pass count through a clear (commit c1bf44d).

Willowherb-SW is the switch-and-memory cluster of a dataflow training
accelerator. The accelerator carries 128 of these clusters between its compute
clusters. Each cluster contains eight identical tiles and a top level. A tile
is a five-port circuit-switched switch on a 128-bit vector network and a
32-bit scalar network, with a 16 KB tensor buffer behind its local port. The
top contains four ingress and four egress edge adapters, an AHB-Lite slave that
loads the tiles through a configuration ring, and the reset logic. The cluster
is built in ASAP7 for 1.0 GHz at the slow corner, with 16 fakeram7_128x64
macros in every tile and 128 in all.

Routes and buffer programs are static. The compiler loads every route table and
address program before a region runs, and tensors then stream with valid and
credit flow control and no arbitration. This is the switch model of the
statically configured fabric in "Performance Evaluation of a DySER FPGA
Prototype System Spanning the Compiler, Microarchitecture, and Hardware
Implementation" (section II, DySER Design), where switches are set up before a
region runs. The same document (section V, Performance Analysis) found that
such a fabric idles when data delivery is slow, which is why every tile has its
own buffer.

The ports, registers, cycle numbers and outcomes that verification checks are
given in the Willowherb-SW interface specification. This document gives the
structure, the physical plan and the budgets.


Levels
======

The cluster is built in two levels. The tile is hardened once and placed eight
times, and the top is built around the eight copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Own cells (estimate)
     - Cell ceiling
     - Signal routing
   * - tile
     - ``sw_tile``
     - 8
     - 26,000
     - 52,000
     - M1 to M6, supply pins on M6
   * - top
     - ``sw_cluster``
     - 1
     - 14,000
     - 28,000
     - M1 to M7, supply on M8 and M9

With the 128 macros the cluster holds about 222,000 cells. The estimates are
set again from the first synthesis.


Clocks and modes
================

There is one clock, ``clk``, which is also the AHB-Lite clock (HCLK), so the
cluster has a single clock domain. Two modes are timed at both levels.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Uncertainty (setup, hold)
   * - func
     - 1.000 ns
     - held at 0
     - 30 ps, 8 ps
   * - shift
     - 10.0 ns
     - free, so its fan-out is timed
     - 30 ps, 8 ps

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) and the fast
corner, with extracted parasitics and a 5% on-chip variation derate on cells
and nets, early and late. The fakeram7_128x64 Liberty has a typical view only,
so the macros carry a 10% derate. A capture mode is not needed because no test
pin changes the logic. The clock gates take ``scan_en`` on their test enable
and every reset is synchronous inside the cluster.


Resets
======

The cluster has two reset pins. Both are active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Timing at the pin
     - Clears
   * - fabric
     - ``rst_n``
     - asynchronous, synchronized by two flops in the top
     - all valids, buffer pointers and occupancies, credit counters (to full),
       the edge adapters, the write buffer, the read pipeline valids, the fill
       count, the generators' counters, ping-pong phase and pass counts, the
       pending-start count, the start queue and the completion-token state
   * - configuration
     - ``hresetn``
     - synchronous to ``clk``, timed as an AHB input
     - the AHB slave, the ring stages, route registers, programs, control and
       budgets, and everything the fabric reset clears

The fabric reset seen inside the cluster is the OR of both pins. A
configuration reset therefore never leaves words in buffers behind cleared
routes. A fabric reset alone keeps routes, programs, control and budgets, so
traffic restarts on the same routes with empty buffers, full credits and both
programs at the start of their first pass. The AHB slave and the ring keep
working during a fabric reset alone, so the tiles can be read and configured
while the datapath is held. Flops that only hold data (buffer entries, output
data, read data registers) have no reset.

Each reset reaches the tiles through one register in the top and one in the
tile. The synchronizer adds two flops in front of the fabric reset. The edge
adapters take the top's fabric reset through one more register, so they leave
reset in the same cycle as the tiles and never send into a tile that is still
in reset. While a reset is active no port behind it accepts a transfer. Ingress
ready and egress valid are low in every cycle in which the adapters are in
reset, and the AHB slave holds HREADYOUT high and ignores the bus while
``hresetn`` is low. The exact cycles are given in the interface specification.


Tile
====

Switch
------

Each network has its own switch with five ports (north, east, south, west and
local). Every mesh input has a buffer of ``INPUT_DEPTH`` entries. Every output
has a route register that selects one input or none, and several outputs may
select the same input (multicast). An input's head leaves in the cycle in
which every output that selects it has a credit, and then all those outputs
load it together, so a multicast word is never split. Any output may select any
input, the U-turn included.

A hop takes two cycles. In the first cycle the head of an input buffer passes
the crossbar into an output register. In the second the output register drives
the channel and the word lands in the neighbour's input buffer. The credit for
a freed entry is registered in the receiver and counted on arrival in the
sender. A word loaded into the sender's output register at edge E lands in
the receiver's buffer at E+1 and can leave it at E+2, when the receiver sets
its credit register. The sender counts that credit at E+3 and can spend it on
a new word at E+4, so the credit loop is four cycles.

A link therefore needs four entries to carry one word in every cycle. With
``INPUT_DEPTH`` at 3 the sender spends its three credits at E, E+1 and E+2 and
waits for the first one to return at E+4, so a hop carries three words in four
cycles. That misses the requirement that every configured output moves one
vector per cycle, so only 4 and 5 are usable. The RTL works for both, and the
design uses 5, the depth whose first synthesis came nearest the planned tile
size (see Tile). The local vector input has 8 entries because the tensor buffer's read
pipeline adds two cycles to its credit loop (see below).

An output toward an unconnected cluster edge must stay unconfigured. Its credit
input is tied low, so it would send ``INPUT_DEPTH`` words into the open edge
and then hold every later word, and with it every input it selects.

The link protocol with a two-way multicast is model-checked at two buffer
entries and six words. The model checks that credits are conserved, that both
outputs load the same words, that words arrive in order with their data, and
that every word reaches both receivers. It leaves out route changes, resets in
mid-stream and the cycle timing, which the testbench covers.

Tensor buffer
-------------

The buffer holds four logical banks of 256 words of 128 bits, 1,024 words or
16 KB in all. A word address has 10 bits: the bank in bits 9:8, the deep select
in bit 7 and the row in bits 6:0. The memory release offers fakeram7_128x64 in
place of the withdrawn 256-word macros, so each logical bank is built two
macros deep by two wide. Bits 63:0 of a word sit in one macro of a pair and
bits 127:64 in the other, and the deep select chooses between two such pairs
(deep halves). An access enables the two macros of one deep half. Every tile
therefore contains 16 macros.

.. list-table:: Bank map (instances below ``u_buffer`` in ``sw_tile``)
   :header-rows: 1

   * - Bank
     - Word addresses
     - Deep half 0 (bit 7 = 0)
     - Deep half 1 (bit 7 = 1)
   * - 0
     - 0 to 255
     - ``u_bank0/u_half0/u_ram_low``, ``u_bank0/u_half0/u_ram_high``
     - ``u_bank0/u_half1/u_ram_low``, ``u_bank0/u_half1/u_ram_high``
   * - 1
     - 256 to 511
     - ``u_bank1/u_half0/u_ram_low``, ``u_bank1/u_half0/u_ram_high``
     - ``u_bank1/u_half1/u_ram_low``, ``u_bank1/u_half1/u_ram_high``
   * - 2
     - 512 to 767
     - ``u_bank2/u_half0/u_ram_low``, ``u_bank2/u_half0/u_ram_high``
     - ``u_bank2/u_half1/u_ram_low``, ``u_bank2/u_half1/u_ram_high``
   * - 3
     - 768 to 1023
     - ``u_bank3/u_half0/u_ram_low``, ``u_bank3/u_half0/u_ram_high``
     - ``u_bank3/u_half1/u_ram_low``, ``u_bank3/u_half1/u_ram_high``

``u_ram_low`` holds bits 63:0 and ``u_ram_high`` bits 127:64. Within a half
the row is the macro address.

Each deep half has its own clock gate in the SRAM wrapper (``sw_sram_half``),
enabled by the half's access enable, with ``scan_en`` on its test enable. Only
the macros of an enabled half are clocked. The gate matters for power because
the macro Liberty charges energy on every clock edge whether or not the macro
is enabled (see Power grid and IR drop).

One read and one write can be done in every cycle, to different banks. The
write and read generators' next banks are compared before either address
reaches a macro. On a match the write issues and the read is held before
issue, until the first cycle with no write to its bank. A held read does not
add to its own latency, which is counted from issue.

The macro's own input register is the address register. The generators drive
the macro pins from their address state through the issue logic, and the macro
captures the address at the issue edge. The read pipeline is then:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents of the cycle before it
   * - E0
     - macro input register
     - issue decision (credit, bank compare, pass conditions), deep-half
       clock gate enable, macro address and enable pins
   * - E1
     - bank read data register
     - macro access (218 ps typical), the wire across the 2 x 2 group, the
       deep select
   * - E2
     - bank crossbar register
     - four-way select by the issued bank
   * - E3
     - local vector input buffer of the switch
     - wire from the crossbar register to the switch

Address to read data is one cycle, and a read reaches the local switch input in
3 cycles, within the 4 allowed. The read generator issues only against the
credits of the local input buffer. A credit used at E0 comes back for a new
issue at E6 at the earliest (word leaves the buffer at E4, credit counted at
E5), so the loop is six cycles and the 8-entry local input keeps one read per
cycle going.

The write path takes words from the switch's local vector output into a write
buffer of ``INPUT_DEPTH`` entries with its own four-cycle credit loop. A word
captured in the write buffer at edge W can issue at W+1 at the earliest.

Each generator runs a program of three nested counters with strides. The
address is the phase base plus i x stride0 + j x stride1 + k x stride2, modulo
1024, with i innermost. A pass is one full run of the three counters. For
double buffering each program alternates between its base and its base plus
an offset on successive passes. A fill count (0 to 2) links the two programs
when enabled. A write pass begins only while fewer than two regions are full,
and a read pass only while at least one is. With the fill count disabled the
programs run independently, for a buffer loaded once and read many times. Each
program can be given a pass budget, after which it stops.

A new region starts with a clear command, written while both programs are
stopped. It returns both programs to the first access of their first pass in
the base phase and clears their pass counts, done bits, the fill count and the
pending-start count, so a region never inherits the phase or the fill of the
one before it. Without it, a region that follows an odd number of passes
would write its first tensor at base plus offset while its reads start at
base. A clear written while either program runs is refused with ERROR.

The generators keep running sums per loop level, so a step is one add and no
address is formed by multiplication.

Scalar local port
-----------------

The scalar network's local port carries control tokens. Words delivered to the
tile's scalar local output enter a start queue of ``INPUT_DEPTH`` entries, and
each one adds one to a pending-start count that saturates at 15. The queue
holds its words while the count is at 15. When ``read_on_start`` is set, every
read pass needs one pending start and consumes it at its first issue. A start
command written through the ring adds one to the same count.

When completion tokens are enabled (``token_enable``, off after reset) the tile
sends a word with its write pass count and identifier into the scalar network
at the end of each write pass, and the next write pass waits until that word
has been sent. With tokens off, streaming never depends on the scalar network.
Tokens must only be enabled with a scalar route that drains them, because a
token that cannot be sent stops the write program and, behind it, the stream
into the tile.

Configuration ring
------------------

Each tile holds ten route registers (five per network), the write and read
programs, a control register, a budget register, a command register and a
status register. The AHB-Lite slave in the top reaches them through a ring with
one register stage per tile. A ring word carries valid, write, tile number (3
bits), register address (6 bits), 32 data bits and an error bit. The ring
follows the floorplan from the head in the south strip through tiles (0,0),
(1,0), (2,0) and (3,0) along the south row, then (3,1), (2,1), (1,1) and (0,1)
along the north row, and back to a tail register in the slave, so read data
comes back on the same ring. Tiles are numbered 0 to 7 in ring order, and each
tile learns its number from its tied ``tile_id`` input.

The slave has one request in flight. A tile that is addressed by a word writes
its register or replaces the data with the register's value, and every other
word passes unchanged. A start command that reaches a tile during that tile's
own fabric reset is dropped by the tile, which sets the error bit, and the
slave answers ERROR from that bit. The answer therefore always matches what
the tile did, whatever the tile's distance from the slave.


Top
===

Each ingress adapter k takes a valid/ready channel from the compute cluster
into a two-entry skid buffer, so that ready comes from a register and the
channel still carries a word in every cycle. It sends into the south input of
tile k with a credit counter for that input buffer. Each egress adapter k takes
the south output of tile k into an ``INPUT_DEPTH``-entry buffer that returns
credits, and drives a registered valid/ready channel with a one-word skid
register, so the pin ``egress<k>_*_ready`` never reaches the buffer's credit
logic. The vector and scalar networks each have their own adapters on every
channel.

The vector network carries 16 bytes per cycle on each of the four channels, so
the edge moves 64 GB/s each way at 1.0 GHz. The scalar network adds 4 bytes per
cycle per channel beside it.

The top also contains the AHB-Lite slave with the ring head and tail, and the
reset control (the two-flop synchronizer on ``rst_n`` behind its wrapper and
the registers that drive the tiles' and the adapters' resets). There is no
combinational path from any input pin to any output pin.


Floorplan
=========

Tile
----

The macro is 16.72 x 21.6 um (361 um2) with all its pins on its west edge in
M4. Each bank is a 2 x 2 group of 33.4 x 43.2 um made of two columns back to
back. The west column is placed R0 with its pins facing west and the east
column MY with its pins facing east, so every pin faces a logic channel and
only R0 and MY are used. Within a column the two deep halves are stacked, so a
column holds one 64-bit slice of both halves. The two macros of a column are
placed 2.16 um apart, because with the macros abutting the router left M4
violations at the first pin of the upper macro. A group is therefore
33.44 x 45.36 um.

The first synthesis of the tile gave 21,896 cells at ``INPUT_DEPTH`` 4 and
23,775 cells at 5. The planned 26,000 cells is nearer the second, so the
buffers hold five entries, and the planned size is corrected to about 24,000
cells from synthesis. Placement repair, the clock tree and hold buffers add
to it, and the routed count is given in the README with its run.

The core is set from cells and macros at 46% utilization. At 26,000 cells the
cells take about 4,000 um2, and the 16 macros take 16 x 361 = 5,780 um2. The
core is then (4,000 + 5,780) / 0.46, about 21,300 um2. A ring of 2.16 um (eight
rows) lies between the core and the tile edge. The core's shape follows from
the cluster outline below. For a cluster about twice as wide as it is tall,
the tile must be about 30 um wider than it is tall, so the core is drawn at an
aspect of 1.2, about 160 x 133 um, and the tile is about 164 x 137 um. The
synthesized cell area sets the final figures.

Each group is centred in its own quadrant of the core (bank 0 south-west, 1
south-east, 2 north-west, 3 north-east), which leaves a cross of logic
channels. Across the tile the groups take 2 x 33.4 = 66.8 um and leave 93 um
of logic width. The central vertical channel takes about 47 um and holds the
two crossbars, the local port, the bank read data registers, the bank
crossbar, the generators and, at its ends, the north and south port registers.
The west and east margins take about 23 um each and hold the west and east
port registers and the deep selects beside the outer macro pins. Up the tile
the groups take 2 x 43.2 = 86.4 um and leave about 47 um, of which the central
horizontal channel takes about 23 um and the north and south margins about
12 um each. The longest wire of the read cycle crosses one group, about 35 um
from the pins of a column to the read data register in the central channel.

Every tile output comes from a register next to its pin and every input lands
in a register or buffer entry next to its pin. Facing ports line up across a
channel (``north_out_*[i]`` at the x of ``south_in_*[i]``, ``east_out_*[i]``
at the y of ``west_in_*[i]``), so every mesh link is a straight wire and every
tile is placed R0. ``config_in_*`` and ``config_out_*`` sit at one x near the
north-west corner of the north edge, so every ring hop spans one tile pitch.

Cluster
-------

The tiles are placed in four columns and two rows, all R0, with channels of
12 um between them (the limit). The vertical channels carry only the straight
east-west links. The horizontal channel between the rows also holds the ring
hop from tile 3 to tile 4 and repeaters for the north-south nets.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - width
     - 4 tiles x 164.3 + 3 channels x 12 + 2 side margins x 4
     - 701 um
   * - height
     - south strip 60 + 2 tiles x 137.3 + 1 channel x 12 + north margin 10
     - 357 um
   * - aspect
     - 701 / 357
     - 1.96
   * - tile pitch
     - 164.3 + 12 across, 137.3 + 12 up
     - 176 um, 149 um

The south strip takes the height that the aspect leaves after the tiles, the
row channel and the north margin. That height is checked against what the
strip must hold. Each channel's 328 south pins sit on M5 at a pitch of
0.432 um (nine tracks), about 142 um centred under the tile column, in the
compute cluster's interleaved order. In the worst case each of those wires
needs its own horizontal track to reach its adapter. On M4 and M6 together
this is about 11 um of tracks, or about 21 um at half usable track density.
The same reordering is needed again between the adapters and the tile's south
port, whose pins are gathered over the tile's central channel. The adapters,
the AHB slave, the ring head and tail and the reset control take about
2,200 um2 of cells, about 7 um of rows along the strip at half density.
Together this is about 50 um, so the 60 um strip has some room. Tile column k
sits over ingress and egress adapter k. The reset control sits in the strip.
The AHB slave with the ring head and tail is left to the placer, which puts it
in the north margin next to the AHB pins. That keeps the AHB-Lite paths,
which have 380 ps and 420 ps, short, and moves the long wires onto the ring
head toward tile 0, a registered hop with a full cycle.

The north margin (10 um) holds the input buffers and the first repeaters of
the north pins. AHB-Lite, scan, the clock and both resets enter on the north
edge and run south on M7 over the tiles. They are repeated in the north
margin, the row channel and the strip, which keeps spans to about 140 um. The
12 um vertical channels and the side margins are narrower than the 14 um below
which the tap step places no tap beside a macro, so they carry a placement
blockage. Any cell that must sit there gets a tap placed by script.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - the 1,312 channel pins, channel 0 at the west, ingress and egress bits
       interleaved (doc/pin_order.csv)
   * - north
     - ``clk``, ``rst_n``, ``hresetn``, AHB-Lite, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - east, west
     - none

Signals are routed on M1 to M6 inside the tiles and on up to M7 in the top. M8
and M9 carry power only.


Clock structure
===============

Each tile builds its own clock tree from its ``clk`` pin. The top's tree drives
the eight tile clock pins and the top's own registers, and delays its own
registers by the tile's insertion delay so that a top register and a tile
register see the same clock. The flat timing script checks this across both
levels. Each macro takes its clock from its deep half's clock gate, and the
eight gates of a tile hang on the register tree, so the macros do not form a
separate tree. The registers on port paths are kept close to the mean clock
arrival, because the port budgets count from it.


Power grid and IR drop
======================

The tile grid has M1 and M2 rails and M5 and M6 straps. The macros' M4 supply
pins are joined by M5 straps over them, and the tile's supply pins are on M6.
The top has M8 and M9 meshes over the whole cluster and M7 straps below them,
joined to the tiles' M6 pins through M7 and to its own rails. Power enters at
the accelerator's bump sites, one per rail on a 50 um pitch, which are given to
sign-off as feed points under each bump pad.

The static drop of 3% per rail is shared between the levels because their drops
add. The tile, whose grid is fed over all its M6 pins, gets 0.5%. The top gets
2.5%.

The requirement gives 1.5 mW per enabled macro, with two macros enabled per
access, or 6 mW per tile for one read and one write in every cycle. The
fakeram7_128x64 Liberty charges 1.345 pJ on each clock edge whether or not the
macro is enabled, which is 2.69 mW per clocked macro at 1 GHz. With ungated
clocks all 16 macros of a tile would draw 43 mW and break the top's share.
With the deep-half clock gates only the four enabled macros are clocked, about
10.8 mW per tile at full rate. Because each enabled macro is then charged more
than 1.5 mW, the Liberty figure bounds the requirement and no power is added
for the macros. These macro figures rest on a typical-only Liberty and are
estimates.


Scan
====

Every flop except the two synchronizer flops is a scan flop. The scan flop is
SDFHx1, which has only a QN output, so the chains invert and the shift
simulation takes the parity of each chain into account. The clock gates are
ICGx1 with their test enable on ``scan_en``. Chains hold at most 600 flops, and
no chain crosses a tile boundary. They are stitched by placement after global
placement, so the RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops (estimate)
     - Chains
     - Flops per chain
     - Pins
   * - tile
     - about 6,000
     - 16
     - about 375
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - top (own logic)
     - about 6,000
     - 12
     - about 500
     - ``scan_in[139:128]``, ``scan_out[139:128]``

Tile t uses cluster chains 16t to 16t+15. Twelve top chains leave room for
7,200 flops, which covers the adapters' buffers.


Timing budget
=============

Each budget is the period less the outside delay, the 30 ps setup uncertainty
and the capturing register's setup time (35 to 45 ps for SDFHx1 at SS, taken as
40 ps). An output budget has no setup term because the outside delay contains
it. All figures are at SS with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Available
     - Planned
   * - read cycle, macro clock to bank read data register
     - 1000 - 30 - 40 = 930 ps
     - 218 ps plus the 10% derate, about 35 um of wire and the deep select,
       about 330 to 450 ps (estimate)
   * - hop cycle 1, input buffer to output register
     - 930 ps
     - up to 150 um across the tile
   * - hop cycle 2, output register to the neighbour's input
     - 930 ps
     - 250 ps out of one tile, 300 ps into the other, about 380 ps for the
       top's wire and the difference between the two tile trees
   * - south edge input, pin to register
     - 1000 - 350 - 30 - 40 = 580 ps
     - 560 ps
   * - south edge output, register to pin
     - 1000 - 400 - 30 = 570 ps
     - 550 ps
   * - AHB-Lite input
     - 1000 - 550 - 30 - 40 = 380 ps
     - 360 ps over about 300 um
   * - AHB-Lite output
     - 1000 - 550 - 30 = 420 ps
     - 400 ps over about 300 um
   * - scan ports (shift mode)
     - 4.0 ns each way
     - not critical

The tile's port budgets are the project's own. A tile output must be valid
250 ps after the clock at the tile pin, and a tile input has 300 ps from its
pin to its register. Between two tiles this leaves the top
1000 - 250 - 300 - 30 - 40 = 380 ps for the wire across the channel and the
skew between the two tile trees. Ring hops and the links from the adapters to
the tiles use the same split. For hold the split is 25 ps: a tile output must
not change until 25 ps after the clock at its pin, and a tile input counts on
that. Without the split, hold repair put about three buffers in front of every
input register and cost the input paths over 100 ps of setup. The flat timing
across both levels checks the sum on every link. The read cycle figures rest on the typical-only
macro Liberty and are estimates. Long paths are fixed in the RTL before the
floorplan is tuned.


Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - fabric clock
     - 1.000 ns at SS, 0.63 V, 100 C, setup uncertainty 30 ps, hold 8 ps
   * - scan shift
     - 10 ns in its own mode, full scan with clock gating
   * - scan chains
     - at most 600 flops, none crossing a tile boundary
   * - south-edge channels
     - input delay 350 ps, output delay 400 ps
   * - AHB-Lite
     - 550 ps each way
   * - SLVT cells
     - at most 35% of cells (LVT unrestricted)
   * - tile utilization
     - 46% at the start
   * - channels between tiles
     - at most 12 um
   * - routing
     - tile to M6, top to M7, power on M8 and M9
   * - static IR drop
     - 3% per rail, 0.5% in the tile and 2.5% in the top
   * - cells
     - at most 52,000 per tile and 28,000 in the top's own logic
   * - buffer read latency
     - address to read data one cycle, read to local switch input at most 4
       cycles (3 by design)
   * - ingress and egress throughput
     - at least 64 GB/s each way
   * - slowest configured output
     - at least 1.0 vector per cycle

The throughput figures come from the testbench's sustained workload run, which
also gives the switching activity for power. The read cycle slack at SS is
reported with the bank map in the README and is an estimate, because it rests
on the typical-only macro Liberty.
