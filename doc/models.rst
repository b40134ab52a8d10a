Protocol models
===============

The link protocol and the hop pipeline are model-checked with Murphi, using the rumur checker (Debian package ``rumur``). Two models are kept in ``model/murphi/``. ``link.m`` describes the protocol as messages that may arrive in any order, and ``hop.m`` describes the hop pipeline cycle by cycle, with the clock as its only rule. Both carry a multicast from one switch input to two outputs, because the all-or-nothing departure is where the credits of two links meet.

``make model`` (or ``make -C model/murphi``) builds each verifier with rumur, compiles the generated C with ``cc -O2 -mcx16``, runs it under a 300 s limit and fails on any error. The models are not run in CI. Generated verifiers and logs are written to ``build/murphi/``.

Message model
-------------

``link.m`` has three links. Link 0 runs from a sender into a switch input, and links 1 and 2 run from the two switch outputs that select that input into two receivers. Each link has a sender credit counter, data messages in flight, a receiver buffer of ``DEPTH`` entries and credit messages in flight. The sender loads a stream of six words, each with a sequence tag and a 2-bit value chosen freely, and records the value of each word until both receivers have taken it. The input head leaves only when both outputs have credit, and then loads both outputs in one step. The receivers drain at any time. Once the stream has been delivered and all credits have returned, a fabric reset starts the next stream from the reset state, so the end of a stream is not reported as a deadlock.

A message that the receiving state does not expect stops the run with an error:

.. list-table::
   :header-rows: 1

   * - message
     - state in which it is an error
   * - word on a link
     - receiver buffer full
   * - credit on a link
     - sender counter at ``DEPTH``
   * - word at a receiver
     - tag other than the next one expected (lost, repeated or reordered word)
   * - word at a receiver
     - value other than the one sent with that tag
   * - word at a receiver
     - stream already complete

Three invariants hold in every state: credits are conserved on each link (counter, words in flight, buffer entries and credits in flight add up to ``DEPTH``), both outputs have loaded the same number of words, and neither output has loaded a word that the input has not released. The liveness property requires that each reachable state can still reach a state in which both receivers have the whole stream. Deadlock detection is left on.

The model is run at ``DEPTH`` 2, the smallest depth at which a buffer holds two words in order while the other output's counter runs out. Larger depths put more words in flight but add no new kind of message or state, and depth 3 already reaches the time limit (see Results).

Pipeline model
--------------

``hop.m`` follows one word from the ingress pins through tile k and out on two outputs of its switch. The south output is a U-turn into the egress adapter, and the east output goes into the west input buffer of the neighbour tile. Each firing of the clock rule is one rising edge, and all registers are computed from the values held before the edge.

.. list-table::
   :header-rows: 1

   * - stage
     - entries
     - loads when
     - credit
   * - ingress skid buffer
     - 2
     - valid and registered ready
     - ready is registered as occupancy after the edge below 2
   * - adapter output register
     - 1
     - skid buffer not empty and adapter counter above 0
     - counter starts at ``INPUT_DEPTH``
   * - tile south input buffer
     - ``INPUT_DEPTH``
     - adapter output valid
     - registered credit raised when the head leaves
   * - switch output registers (south, east)
     - 1 each
     - head valid and every output that selects the south input has a count above 0
     - one counter per output, starting at ``INPUT_DEPTH``
   * - egress buffer, east neighbour input
     - ``INPUT_DEPTH`` each
     - output register valid
     - registered credit raised when the head leaves
   * - egress pin register
     - 1
     - egress buffer not empty and the register empty or taken at this edge
     - none

In each cycle the environment chooses the ingress valid, the egress ready, whether the neighbour drains its head and, in two configurations, whether the east route register is written. The route registers are part of the state. The configurations are multicast on both outputs, the south output alone and the east output alone. The multicast start may remove the east route once, and the south-only start may add it once, in any cycle. A fifth start, full-rate multicast, holds ingress valid, egress ready and the neighbour drain high throughout. Words carry a 3-bit sequence tag that also serves as their data. The pipeline does not branch on data, so distinct consecutive tags check data and order as well as wider values would.

The checks are:

* no write into a full buffer, judged against the occupancy before the edge, so a write and a read at the same edge on a full buffer is an error too,
* no counter above ``INPUT_DEPTH``, and conservation of credits on the adapter link and on both output links,
* each word at the egress pins and at the neighbour in order, with none lost or repeated,
* no word on an output whose route has been none since reset, and the two output registers of a multicast holding the same word,
* from each reachable state, a state in which the egress pins deliver a word and one in which the neighbour takes a word can still be reached (liveness), plus deadlock detection,
* with ``RATE_CHECK`` set and at full rate, a word is accepted at the ingress pins, leaves the south input and is delivered on both outputs at each edge from the eighth edge after reset onward.

Results
-------

Figures come from runs of ``make -C model/murphi`` on a 15-thread host that was shared with other jobs (load average about 44), so the times are upper bounds. A full run, compilation included, took 86 s.

.. list-table::
   :header-rows: 1

   * - target
     - model and size
     - states
     - rules fired
     - time
     - result
   * - ``link``
     - ``link.m``, ``DEPTH`` 2, six words
     - 223,144
     - 861,127
     - 5 s
     - no error
   * - ``hop``
     - ``hop.m``, ``INPUT_DEPTH`` 4
     - 259,771
     - 2,287,736
     - 19 s
     - no error
   * - ``hop-depth5``
     - ``hop.m``, ``INPUT_DEPTH`` 5
     - 399,763
     - 3,527,992
     - 26 s
     - no error
   * - ``hop-depth3``
     - ``hop.m``, ``INPUT_DEPTH`` 3, rate check off
     - 149,755
     - 1,312,016
     - 10 s
     - no error
   * - ``hop-depth3-rate``
     - ``hop.m``, ``INPUT_DEPTH`` 3, rate check on
     - 113 to 3,469
     - 464 to 10,640
     - under 1 s
     - counterexample, as expected

The state sizes are 123 bits for ``link.m`` and 132 to 156 bits for ``hop.m``. The ``hop-depth3-rate`` target passes only when the verifier fails on the rate invariant, and its state count varies because the search stops at the first error found by any thread.

The message model was also tried at ``DEPTH`` 3 with eight words. It reached 16,027,812 states in 297 s on a quiet host and did not finish its liveness pass within 330 s on the shared host, so it is not part of ``make model`` and its outcome is not claimed.

Rate at full load
-----------------

At ``INPUT_DEPTH`` 4 the first word is accepted at edge 2 after reset (ingress ready is low during reset and rises at edge 1), reaches the south input at edge 4, the output registers at edge 5 and the egress pins at edge 7, and is taken at edge 8. From edge 8 on, one word moves at each edge through all stages, and the rate invariant holds. With a warm-up of 7 edges the invariant fails, so the warm-up of 8 adds no slack.

At ``INPUT_DEPTH`` 3 the invariant fails at edge 8. The adapter counter reaches 0 after edge 5, ingress ready falls after edge 6, the output counters reach 0 after edge 7 and the output registers are empty after edge 8. Over a 24-edge trace the pattern then repeats with one idle edge in four at the ingress pins, the output registers and the egress pins, which is three words in four cycles. This is the expected counterexample, and it is why only depths 4 and 5 are usable.

Decisions
---------

The models fixed these points, which the RTL and the testbench must follow:

#. The credit counter decides a send from its registered value. A credit raised at edge X is counted at X+1 and used at X+2, which makes the loop four cycles.
#. A word does not reach a full input buffer, even at an edge at which the head leaves, because the credit for a freed entry returns two edges later. The input buffers therefore need no write-when-full path.
#. The input head leaves when every output that selects it has a count above 0. An output whose route is none does not hold the head back.
#. A route write takes effect at the edge after the write. A departure at the write edge uses the old routes. An added output starts with the next word to leave, and the words already in a removed output's register and downstream buffer are still delivered.
#. The egress buffer raises its credit when its head leaves the buffer, not when the pins transfer it. The registers after the buffer therefore lie outside the credit loop. With egress ready low the design's egress side holds ``INPUT_DEPTH`` + 2 words, in the buffer, the skid register and the pin register. The model has no skid register, so there it holds ``INPUT_DEPTH`` + 1.
#. Ingress ready is low during reset and rises at the first edge after release. The skid buffer registers ready as occupancy after the edge below 2, which keeps one word per cycle with two entries.
#. An input that no output selects keeps its words. The ingress then accepts ``INPUT_DEPTH`` + 2 words (six at depth 4) and holds ready low. A side run of ``hop.m`` with both routes none and deadlock detection off confirmed the count, and the configuration is left out of ``make model`` because deadlock detection reports that stall.
#. In ``link.m`` the credits in flight are a count, because messages there have no cycle timing and two words can leave before a credit is counted. ``hop.m`` has the one-bit credit register.

Counterexamples and tests
-------------------------

.. list-table::
   :header-rows: 1

   * - counterexample
     - what it shows
     - testbench run
   * - ``INPUT_DEPTH`` 3 at full rate (expected)
     - three words in four cycles on all stages
     - sustained workload run, ``FIGURE slowest_output_vectors_per_cycle`` must be 1.0 at depth 4
   * - both routes none at the south input (expected, side run)
     - ingress accepts ``INPUT_DEPTH`` + 2 words, then ready stays low and nothing leaves
     - route none at an ingress tile: count accepted words and check that no output moves
   * - none found
     - multicast waits for the output without credit
     - multicast with one destination out of credit: hold the neighbour's drain until its counter is 0, then check that neither output gets the next word until it drains
   * - none found
     - route write in mid-stream
     - east route removed and added in mid-stream: words in flight delivered, an added output starting with the next word
   * - none found
     - egress stall
     - egress ready low for long stretches: ``INPUT_DEPTH`` + 2 words held on the egress side, order kept
   * - none found
     - first cycle after reset
     - ingress valid held high through fabric reset release: ready low in reset, first accept at the second edge

Each check was seen to fail on a deliberately broken copy of its model:

.. list-table::
   :header-rows: 1

   * - change to the model
     - check that failed
   * - ``link.m``: head leaves on whichever outputs have credit
     - word lost, repeated or out of order
   * - ``link.m``: input credit returned on arrival instead of departure
     - word arrives at a full buffer
   * - ``link.m``: one credit counted twice
     - credit arrives at a full counter
   * - ``link.m``: one credit dropped
     - deadlock
   * - ``hop.m``: multicast departs when any selected output has a count
     - a multicast word is never split
   * - ``hop.m``: credit raised when a word enters the south input
     - adapter credits are conserved
   * - ``hop.m``: skid ready kept high after an accept that filled it
     - word accepted into a full skid buffer
   * - ``hop.m``: warm-up of 7 edges at ``INPUT_DEPTH`` 4
     - one word per cycle at full rate

What the models leave out
-------------------------

Neither model has buffer pointers. Buffers are kept as arrays that shift on a read, so the read and write pointers of the RTL and their wrap are left to the testbench. Only one input is modelled, because inputs do not compete for an output in this fabric. The scalar network is not modelled separately, since it uses the same protocol. The egress adapter's skid register is left out, so the pin register loads straight from the egress buffer. Fabric and configuration resets in mid-traffic are not modelled, and all units leave reset together. The configuration with both routes none, the unconnected cluster edges (credit tied low) and the tensor buffer's read pipeline and local ports are left out. The link model stays at ``DEPTH`` 2 and six words, and the pipeline model uses tags modulo 8, which would miss a loss of eight consecutive words.
