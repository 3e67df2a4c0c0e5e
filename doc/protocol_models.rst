Protocol models
===============

The fetch lists and the completion protocol are checked with two Murphi
models, written for the Rumur model checker, and the bank write buffers
with a third. The first model follows the
messages between the units (requests, AR and R beats, appends, pops,
frees, response beats and credits) with no notion of time, so every order
in which the units can act is explored. The second model follows fetch
issue, the fetch list unit, the completion count, the scheduler and the
drain cycle by cycle, with the registers and the stalls that the
Pinios-RRE microarchitecture document states. Both run at the smallest
size at which requests meet on a line, a tag, a list, a bank and the
credits. The third model follows the fill, the four banks and the drain's
back-off cycle by cycle at full size, and proves how many beats a write
buffer can hold.

Running the models
------------------

You run the models with ``make -C model/murphi``. Rumur turns each model
into a C checker in ``build/murphi``, which is compiled with
``-O2 -mcx16`` and run on two threads. The run fails when the checker
prints an error trace, crashes, cannot be built or takes more than 300
seconds, and the log of each model is left in ``build/murphi``. The
models are not run in CI.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - messages
     - 2 QPs, 3 lines, 3 READs, 1 read-back, five READ shapes
     - 3,976,087
     - 17,703,153
     - 241 s
   * - pipeline
     - 2 QPs, 3 lines, 2 tags, 2 READs, five READ shapes
     - 366,589
     - 1,098,228
     - 52 s
   * - messages, before the oldest packet could start ahead of its
       fetches
     - 2 QPs, 3 lines, 3 READs, 1 read-back, five READ shapes
     - 3,251,553
     - 14,367,693
     - 166 s
   * - pipeline, before the same change
     - 2 QPs, 3 lines, 2 tags, 2 READs, five READ shapes
     - 349,065
     - 1,046,408
     - 42 s
   * - buffers
     - 4 banks, any bank for each R beat
     - 884
     - 42,300
     - under 1 s
   * - pipeline, before the drain's back-off was added to it
     - 2 QPs, 3 lines, 2 tags, 2 READs, five READ shapes
     - 338,275
     - 994,169
     - 44 s
   * - messages, before shape 4 was added and the QP moved to the tag
       table entry
     - 2 QPs, 3 lines, 3 READs, 1 read-back, four READ shapes
     - 1,741,545
     - 7,642,115
     - 96 s
   * - pipeline, before the same change
     - 2 QPs, 3 lines, 2 tags, 2 READs, four READ shapes
     - 144,408
     - 425,641
     - 20 s
   * - pipeline before tags and lines were separated, run once without
       the liveness property
     - 2 QPs, 3 tags, 3 READs
     - 2,268,784
     - 8,337,351
     - 82 s

With 3 READs and the liveness property the pipeline model explored
2.26 million states in 95 seconds and had not proved liveness after 300
seconds, so the committed size is 2 READs. The run without liveness has
not been repeated since the pipeline model got its own tags.

Size and abstraction
--------------------

A byte address is counted in units of 16 bytes, so a beat is two units
and the two halves of a beat can fall in different packets. A fetch block,
which stands for the 256-byte host fetch, is two beats, and a line owns
two beat slots in two banks. Each READ is drawn from the five shapes below,
and the packet, fetch and beat boundaries are computed in the model from
the address, length and MTU with the rules of the Pinios-RRE interface
document (sections Read requests and Fetches). The last column gives a
READ of the same structure at full size for the testbench.

.. list-table:: READ shapes
   :header-rows: 1

   * - Shape
     - Address, length, MTU (units)
     - Packets and fetches
     - Full-size READ
   * - 0
     - 0, 0, 4
     - one zero-length packet, a line with no tag and no AR
     - length 0
   * - 1
     - 0, 2, 4
     - one packet, one fetch of one beat
     - 32 bytes at a 256-byte boundary
   * - 2
     - 1, 6, 4
     - packet 0 has fetches of two beats and one beat, packet 1 has one
       fetch of two beats whose first beat packet 0 also needs
     - address 0x10, 288 bytes, MTU 256
   * - 3
     - 2, 4, 8
     - one packet with two fetches of one beat each
     - address 0xE0, 64 bytes, MTU 512
   * - 4
     - 3, 6, 4
     - packet 0 has fetches of one beat and two beats, packet 1 has two
       fetches of one beat, and the first of them holds only the beat that
       packet 0 also needs, so the drain passes over it
     - address 0xF0, 288 bytes, MTU 256

Sequence numbers count modulo 4 instead of 256 and the credit limit is 2.
The host may return any outstanding beat in any cycle, beats of one tag
in order, and the transmit builder may return a held credit in any cycle.
Fields that a state does not use (a free tag, an idle drain, an empty
queue entry) are undefined, and reading one is an error.

The message model
-----------------

Each rule of ``messages.m`` is one step of one unit. The requester sends
a READ. Fetch issue allocates any free line, sends the AR to the host and
queues the append. In this model the line also serves as the fetch's AXI
ID, so an ID is held until the drain frees its line. The pipeline model
gives the fetches tags of their own. The host returns one beat, and the fill writes it and
sets its valid bit. The completion count takes any complete fetch. The
fetch list unit performs the next append or pop from its queues. The
scheduler picks a resident packet, or the oldest packet on its first beat
when none is resident, before all of its fetches are issued unless it may
continue the packet before it and has no link after its first fetch
yet. The drain reads one beat, sends a zero-length beat, or ends a
fetch, where it queues the pop and follows the link or ends the packet. It
ends a fetch that does not end its packet only once the link to the next
fetch is written, and a fetch issued for a packet that has been picked
drains with it. Fetch issue queues each append with the QP of its READ, and the
drain queues each pop with the QP of the packet that it reads, so the
fetch list unit takes the QP from the message and the line state holds
none. The drain may also send a read-back beat between packets, and the
transmit builder returns credits.

A message that its receiver does not expect stops the check: an R beat
for a tag with no outstanding fetch, an AR on a tag whose fetch is still
outstanding, a pop of a fetch that is not at the head of its list, a
completion counted against a tag that does not head the fetch's packet,
a credit beyond the limit, and a beat sent without a credit.

The pipeline model
------------------

``pipeline.m`` has one rule for each choice of the inputs of a cycle (a
READ offered to fetch issue, an R beat on the pins, a credit). Every unit
reads the registers as they were at the start of the cycle and writes
their next values. The model holds these parts.

* Fetch issue allocates a line, and a tag unless the fetch is empty, from
  the allocators' look-ahead registers in one cycle and queues the append
  and the AR in the next, so it issues at most one fetch every two
  cycles. For a packet's first fetch it also writes the line's tag table
  entry (QP, sequence number and header). The pacing of fetches to one beat a cycle is left out, because
  it only delays a fetch.
* Each look-ahead register holds the lowest free line or tag of the next
  free vector, so a line or tag freed in one cycle can be allocated in
  the next.
* The fill finds the line of each R beat from its tag, and frees the tag
  with the last beat of its fetch, so a tag can be reused while its line
  still waits for the drain.
* The R pin register, one write buffer of two beats for each bank, and a
  registered ``axi_rready`` that falls after a handshake in which a bank
  would hold more than two beats.
* A bank writes one buffered beat in each cycle in which the drain does
  not read it, and the valid bit is set in the cycle of the bank write.
  The drain reads a bank only while it holds one beat or none, which the
  buffer model proves of the engine's back-off. At this size no bank
  receives enough beats in a row to fill its buffer, so the pipeline
  model passes without that rule as well, and the bound rests on the
  buffer model.
* The completion count takes the lowest-numbered complete line that has
  not been counted, one a cycle.
* The fetch list unit reads the QP's entry of ``u_qp_lists`` in one cycle
  and writes it, with ``list_head``, ``next``, ``next_valid`` and
  ``issued``, in the next. The QP comes with the append or the pop. It alternates between the append and pop queues
  (two entries each) and frees the popped line in its write cycle.
* The scheduler registers the ready and oldest-packet conditions of every
  line in its first stage. The second stage picks round-robin over the
  resident packets, else the oldest packet, into the pick register.
* The drain reads one beat a cycle, follows ``next`` in the cycle of a
  fetch's last beat, takes the pick or chains the same QP's next packet in
  the cycle of a packet's last beat, and skips the shared beat of a
  continued packet. It takes the packet's QP, sequence number and header
  from the tag table entry of the packet's first fetch. A first fetch that
  holds only the shared beat is popped in the cycle after the start.
* ``sequence``, ``oldest_sequence`` and the done map, which moves the
  oldest pointer one packet a cycle.
* Credits, with the returned credit registered before the drain sees it.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - A line or tag is allocated only when free, and a tag gets no AR
       while the host still owes it beats. An R beat arrives only on a tag
       in use, whose line is in use. A line is freed with no beat left in
       a write buffer and no tag mapped to it. The drain reads only a line
       that is in use and draining.
   * - data
     - The reorder buffer holds the host beat number, and every beat that
       the drain reads, or reuses from the rotator, must be the next host
       beat of its packet. A packet must end with all its host beats read
       and all its response beats sent.
   * - order
     - Each QP keeps the packets that its READs must produce, and a packet
       that the drain starts must be the first of them.
   * - QP of a pop
     - The pop of a first fetch that the drain passed over (the deferred
       pop) carries the QP of the packet in progress, which is the QP of
       that fetch's READ. In the message model every append and pop
       carries the QP of its fetch's READ, and in the pipeline model a pop
       with another QP breaks the list order.
   * - lists (pipeline)
     - Head, links and tail reach every listed fetch of a QP once, in
       append order, and only a listed fetch has ``list_head``.
   * - bank write first (pipeline)
     - A beat is read only after its bank write.
   * - credits
     - Held, registered and outstanding credits add up to the limit.
   * - every READ answered
     - From every reachable state the engine can reach the idle state, with
       no line in use and every expected packet sent. The message model
       also reports any state with work left and no enabled rule.

Write buffer model
------------------

``buffers.m`` holds the fill's ready register and R register, the four
banks' beat counts, the reorder buffer's ``bank_busy`` and
``bank_waiting`` flags and read register, and the drain's first stage
(``stage1_valid`` and ``last_bank``). In each cycle the host may put a
beat for any bank on the R pins, since the bank follows from the tag
that it returns, so every order of R beats is covered, with tags
interleaved beat by beat and with every beat in one bank. The drain may
read any bank that its back-off allows, fire without a read (an empty
fetch or a read-back, which set ``last_bank``), take a flush (which does
not) or wait. Reset starts with every buffer empty and any
``last_bank``.

.. list-table:: Properties of the buffer model
   :header-rows: 1

   * - Property
     - Kind
   * - no beat is pushed into a full buffer that does not write
     - assertion
   * - a buffer holds at most two beats
     - invariant
   * - the drain reads a bank only while it holds one beat or none
     - invariant
   * - ``axi_rready`` stays high from the first cycle after reset
     - invariant

Three copies of the model must fail, and ``make model`` checks that each
stops on its own error.

.. list-table:: Variants that must fail
   :header-rows: 1

   * - Variant
     - Change
     - Error
   * - ``buffers-late``
     - the drain leaves a bank alone from three beats on
     - a beat pushed into a full buffer
   * - ``buffers-no-repeat``
     - no rule for a bank read in the cycle before
     - a beat pushed into a full buffer
   * - ``buffers-tight``
     - a bound of one beat
     - a buffer holds more than one beat

The last variant shows that two beats are reached, so the bound is
exact. ``make model`` also runs a copy of the message model whose oldest
packet never waits for its fetches. It must stop on ``continued packet
starts over a one-beat fetch with no link``, and does, after 506,604
states.

What the models found
---------------------

Run as the microarchitecture document reads, the models found the
following faults. They were found while each fetch had one tag that was
also its line, and a tag in these rows is the fetch's line today. Each is fixed in the committed models in the way given,
and the design must adopt that fix or an equal one.

.. list-table::
   :header-rows: 1

   * - Fault and counterexample
     - What the design must do
   * - The oldest packet starts on its first beat, and its first fetch is
       drained, popped and freed while the completion of a later fetch of
       the same packet is still to be counted. The count then decrements
       ``pending`` of a freed tag, or of a new packet that reuses it, which
       then looks resident too early. The pipeline model shows it in 21
       cycles. QP 1 gets a zero-length READ and then a shape 2 READ. The
       beats of packet 0's first fetch and of packet 1 return first.
       Packet 0 starts on the oldest rule and its first fetch is freed in
       cycle 20. The single beat of its second fetch (host beat 0x100)
       returns last and is counted in cycle 21.
     - Set ``draining`` on every fetch of the picked packet (the tags
       whose ``packet_head`` is the pick), and have the completion count
       mark a draining fetch seen without changing ``pending``.
   * - ``list_head`` and ``next_valid`` of a freed tag stay set, since no
       rule clears them. When the tag is reused behind another fetch it
       passes for a list head. In the message model one QP gets a 32-byte
       READ A, a 32-byte READ B and a zero-length READ C. A returns and
       leaves.
       C reuses A's tag behind B, whose beat has not returned, is taken as
       resident and leaves before B. The pipeline model also sends C twice,
       once picked and once chained.
     - Clear ``list_head`` and ``next_valid`` of the popped tag in the
       pop's write cycle (or at allocation, with every reader qualified by
       ``in_use``).
   * - Sequence numbers wrap while the oldest packet waits. The done map
       has 256 entries, but nothing stops fetch issue from numbering a
       256th packet behind ``oldest_sequence``, and drained packets hold no
       tag. In the message model a 32-byte READ on QP 1 has its beat held
       back, while a shape 2 READ and a zero-length READ on QP 0 leave. The
       next packet would then reuse QP 1's number. At full size this takes 255
       short READs during one host latency, about 510 cycles of fetch
       issue against 954 cycles at 900 ns.
     - Hold a packet's first fetch while the next sequence number plus one
       equals ``oldest_sequence``.
   * - A drain that waits on a beat still claims its bank, so the fill can
       never write that beat. In the pipeline model liveness fails after a
       shape 2 READ on QP 1 whose second packet is picked on the oldest
       rule while its beat at 0x120 is still at the host. At full size the idle head-of-line case
       hangs the same way when the second beat of a 64-byte read arrives
       after the drain has started.
     - Claim the bank only in a cycle in which the drain reads, that is
       with the beat valid and a credit held.
   * - One credit for every bank read leaks a credit on each unaligned
       packet that does not continue the one before, because it reads one
       host beat more than it sends, and a zero-length packet sends a beat
       with no read. The message model deadlocks with a limit of 2 after a
       zero-length READ and a shape 2 READ on QP 1 and a 32-byte READ on
       QP 0. At full size, write a credit limit of 2 and send two
       unaligned READs.
     - Take a credit for each response beat. A bank read takes one only
       when it completes a response beat, and a zero-length packet and a
       read-back take one each.

Decisions made for the models
-----------------------------

These points are not settled by the microarchitecture document, and the
models take the reading given here.

* The drain reads the packet's QP, sequence number and header from the
  tag table entry of the first fetch, and keeps them in its own registers
  from the cycle in which it takes the packet, because the first fetch's
  line is freed while later fetches are still drained. Only a packet's
  first fetch has a defined entry, and a freed line's entry is undefined.
* A packet is chained through ``next`` of the last fetch of the packet
  before it. As written, chaining waits for a ready packet, which needs
  ``list_head``, and ``list_head`` is set only by the pop that the drain
  queues in the same cycle, so it never chains. The chained packet must
  have ``next_valid`` on the link, ``packet_start``, ``issued``, zero
  ``pending`` and no ``draining``.
* The scheduler's second stage drops a first-stage candidate that has
  become ``draining`` since.
* The completion count, the scheduler and the fetch list unit look only
  at lines that are ``in_use``.
* A continued packet is one of kind MIDDLE or LAST, on the QP of the
  packet sent just before it, with a non-zero rotation, and with no
  read-back or other packet in between.

Deliberately wrong variants
---------------------------

To show that the checks can fail, each model was run once with a broken
rule. The broken variants are not kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Rumur printed
   * - messages
     - a pop writes ``valid 0`` whatever the tail
     - ``Assertion failed: pop of a fetch that is not at the head``, after
       118,296 states
   * - pipeline
     - a pop writes ``valid 0`` whatever the tail
     - ``invariant "fetch lists are intact" failed``, after 168 states
   * - pipeline
     - the valid bit is set when the beat enters its write buffer
     - ``Assertion failed: beat read before it is written to its bank``,
       after 8,515 states
   * - pipeline
     - the fill frees a tag with every beat, not with the last beat of its
       fetch
     - ``invariant "a busy host fetch belongs to a tag in use and its
       line" failed``, after 54 states
   * - messages
     - the deferred pop carries fetch issue's QP while a READ is split
     - ``Assertion failed: deferred pop carries another packet's QP``,
       after 527,293 states
   * - pipeline
     - the deferred pop carries fetch issue's QP while a READ is split
     - ``Assertion failed: deferred pop carries another packet's QP``,
       after 43,433 states
   * - messages
     - an append carries the drain's QP while a packet drains
     - ``Assertion failed: append to another QP's list``, after 5,519
       states
   * - messages
     - a pop carries the QP of the picked packet while a pick waits
     - ``Assertion failed: pop from another QP's list``, after 80,054
       states

What the models leave out
-------------------------

* Host error responses and ``rsp_error``.
* Configuration writes, MTU changes, the QP context and the MSN.
* ``rst_n``, the post-reset walk and MBIST.
* The rotator, segmenter and response pin register, which keep the
  drain's order. Order, data and credits are checked at the drain.
* Read-back beats in the pipeline model.
* Four banks and eight-beat fetches. The models have two of each, and an
  MTU of at most two fetch blocks.
* More than 3 lines, 2 tags, 2 QPs, 3 READs (2 in the pipeline model
  with the liveness property), and sequence numbers beyond 4. The message
  model has no tags apart from its lines.
* AR back-pressure. In the pipeline model the host takes every AR at once.
* The cycle of the tag table read. The models read the entry in the cycle
  of the start, and the design gets it in the next cycle.
