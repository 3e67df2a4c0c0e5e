Pinios-RRE microarchitecture
============================

This is how the engine is built: its units, the state that each one
keeps, and the rules that they share. The ports and the behaviour seen at
them are in the interface document. Names here are the RTL's.

Parameters
----------

``rre_pkg`` holds the sizes. ``TAG_COUNT`` is the number of fetch tags
(96 to 128), the AXI IDs. ``LINE_COUNT`` is the number of reorder buffer
lines (128). ``TAG_WIDTH`` and ``LINE_WIDTH`` are 7, ``QP_COUNT`` is 256,
a beat is 32 bytes and a fetch holds at most 8 beats. Every fetch has a
line, and a line owns the eight beat slots ``{line, slot}`` of the
reorder buffer. The slot of a beat is bits [7:5] of its host address, its
bank is ``(slot + line) mod 4`` and its row in the bank is
``{line, slot[2]}``. Adding the line spreads the same slot of consecutive
lines over the banks, because a host often returns the first beats of
several fetches back to back. A fetch with data also has a tag, which
the fill maps to its line.

Inside the core the per-fetch state, the fetch lists, the scheduler and
the drain are indexed by line. Their signals keep names that end in
``_tag`` (``pop_tag``, ``offer_tag``, ``current_tag``, ``follow_tag`` and
the like), and these carry line numbers. Only fetch issue's AR entry, the
fill and ``u_tag_alloc`` handle tags.

Data flow
---------

1. The request intake takes a request from ``req_`` into its pin register,
   and queues READs, configuration writes and configuration reads in
   stream order. For each READ it reads the QP context, drops the READ if
   the QP is disabled, and passes ``{qp, psn, address, length, mtu}`` to
   fetch issue. Configuration writes and reads access the QP context or
   the global registers, and a read passes its value to the segmenter.
2. Fetch issue cuts each READ into packets of ``mtu`` bytes and each
   packet into fetches at 256-byte host boundaries. For each fetch it
   takes a line from the line allocator and, unless the fetch is empty, a
   tag from the tag allocator. It writes the tag table entry of the line,
   sets the line's state and the tag's map, queues an append to the QP's
   fetch list, and queues the AR with the tag as its ID. It issues at most
   one fetch every two cycles, and paces fetches with data to one beat a
   cycle (see Tags).
3. The fill registers each R beat, finds its line and slot from the
   tag's registers, and puts it into the write buffer of its bank. It
   frees the tag with the fetch's last beat. Each bank writes one beat a
   cycle from its buffer when the drain does not read that bank. The
   beat's valid bit in the scoreboard is set in the cycle of the bank
   write.
4. The line state keeps, for each line, the registers that the scheduler
   and the drain need in the same cycle (listed below), and counts the
   fetches of each packet that are still incomplete.
5. The scheduler looks at every line that heads its QP's fetch list and
   starts a packet, and picks one whose packet is ready, in round-robin
   order over two pipeline stages. When none is ready it may pick the
   oldest packet in the engine as soon as its first beat is valid, before
   all of the packet's fetches have been issued.
6. The drain walks the picked packet's fetches in order by the links
   between their lines, reads one beat a cycle from its bank while it holds a credit and
   the beat is valid, and queues a pop of each fetch from its list after
   its last beat. It reads the tag table entry of the packet's first fetch
   for the header, and asks the segmenter to read the QP context.
7. Bank read data is merged in the channels (bank 0 into bank 1, bank 3
   into bank 2), selected by the drain mux, realigned by the two-stage
   rotator, and sent by the segmenter with its header fields.
8. The fetch list unit owns ``u_qp_lists``. It performs appends and pops
   one at a time, each as a read and a write of the QP's entry in two
   consecutive cycles, and frees the popped line after the write.

Line state
----------

``rre_tag_state`` holds, for every line, the following registers. They
are written by fetch issue at allocation unless stated.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``in_use``
     - 1
     - allocated and not yet freed (allocator)
   * - ``first_slot``, ``last_slot``
     - 3, 3
     - slots of the first and last beat; a zero-length fetch has no beat
       and is marked ``empty``
   * - ``empty``
     - 1
     - the fetch has no beat (zero-length READ)
   * - ``beat_valid``
     - 8
     - the scoreboard: slot written to its bank; cleared at allocation
   * - ``error``
     - 1
     - some beat came with an error response (fill)
   * - ``last_error``
     - 1
     - the last beat of the fetch came with an error response (fill)
   * - ``packet_start``
     - 1
     - first fetch of its packet
   * - ``packet_end``
     - 1
     - last fetch of its packet
   * - ``order``
     - 8
     - on a ``packet_start`` line the packet's sequence number, in issue
       order, and on any other line the line of its packet's first fetch
   * - ``pending``
     - 5
     - on a ``packet_start`` line: fetches of the packet not yet complete
   * - ``issued``
     - 1
     - on a ``packet_start`` line: every fetch of the packet is appended
   * - ``list_head``
     - 1
     - heads its QP's fetch list (fetch list unit)
   * - ``next``, ``next_valid``
     - 7, 1
     - line of the next fetch on the same QP's list (fetch list unit)
   * - ``complete_seen``
     - 1
     - its completion has been counted
   * - ``draining``
     - 1
     - picked by the scheduler and not yet freed

A fetch is complete when every slot from ``first_slot`` to ``last_slot``
is valid, or at once when it is ``empty``. Completions are counted one a
cycle: a priority pick over the lines that are complete and not yet
``complete_seen`` decrements ``pending`` of their packet's first line,
which is the line itself on a ``packet_start`` line and the line in
``order`` on any other.
``pending`` is loaded with the packet's fetch count when its first fetch
is allocated, which is always before any of its fetches completes.

A packet is ready when its first line is ``in_use``, has ``list_head``,
``issued`` and ``pending`` zero, and is neither ``draining`` nor in the
pick register. The oldest packet is the one whose first line's ``order`` equals
``oldest_sequence``. That counter moves past a sequence number once the
packet has started, using a 256-bit map of started packets, so
``oldest_sequence`` is the first packet in issue order that has not
started, and the next packet can be picked while the current one drains.
A packet takes its sequence number when its first fetch is issued. Fetch
issue starts no new packet while 255 sequence numbers are in use, so a
number is never given out again while its packet is still in the engine.
The oldest packet may also be picked when its first line is ``in_use``,
has ``list_head``, is neither ``draining`` nor in the pick register, and
its first beat (``first_slot``) is valid, before ``issued`` is set. The
one exception is a first line that may be continued (``can_continue``),
which needs ``issued`` or ``next_valid``, because a start that skips a
one-beat first fetch moves to the line after it at once.

The first line of a packet is freed at its own pop only once the
packet's ``pending`` count has reached zero, and otherwise as soon as it
does. Fetches of a packet that started on its head beat go on counting
their completions against that line, so it must not be reused before
they have all completed.

Allocation clears every per-line register of the new line
(``beat_valid``, ``error``, ``last_error``, ``next_valid``, ``list_head``,
``complete_seen``, ``draining``), and a pop clears ``list_head`` and
``next_valid`` of the popped line.

Round-robin works in rounds, so that it is fair over QPs and not only
over line numbers. Each line carries a round bit. When a pop makes a line the
head of a QP that has been served in the current round, the line is marked
for the next round. The scheduler picks among candidates of the current
round, and starts a new round (``round_clear``) when none is left and a
marked packet is ready. While no packet is ready at all the marks stay,
so a served QP still waits for the others after an idle period.

Tags
----

``u_tag_alloc`` and ``u_line_alloc`` are two copies of ``rre_tag_alloc``,
each a free vector with a registered look-ahead of the lowest free entry,
so each can give out one tag or line a cycle. The fill keeps two
registers for every tag, written when fetch issue takes the tag.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``tag_slot``
     - 3
     - slot of the fetch's next beat, stepped at each R beat
   * - ``tag_line_number``
     - 7
     - line of the fetch

The R pin register holds the beat's tag, and the line, slot and bank of
the beat come from these registers in the next cycle. When the slot
equals ``last_slot`` of the line in the line state, the beat is the last
of its fetch and its tag is freed in the same cycle. The line stays in
use until the drain has read the beat, so its ``last_slot`` is still
the fetch's. The beat is already in the R register then, so
a new fetch on the tag may rewrite the registers from the next cycle on.
The engine counts beats and does not use ``axi_rlast``.

Fetch issue keeps a budget of beats, which gains one beat each cycle up to
16. A fetch with data is taken only when the budget holds as many beats as
the fetch has, and the fetch spends them. A zero-length fetch takes no
tag and spends nothing. A host that sends the beats of all ready fetches
in turn ends a burst of fetches together, which would free their tags
together and send the next fetches out as a burst again. At one beat a
cycle the fetches reach the host about as fast as the R channel can
return them (see the specification's Tags and lines).

Write buffers
-------------

Each bank has a write buffer of two entries, each holding a beat with its
row (``{line, slot[2]}``). The fill pushes the beat of its R register
into the buffer of the beat's bank, and the bank writes the oldest entry
to its memory in every cycle in which the drain does not read it. A full
buffer takes a beat in a cycle in which it writes one. The buffer counts
its beats, and the reorder buffer registers two flags of each bank from
the count of the next cycle.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when the bank's buffer will hold
   * - ``bank_busy``
     - two beats or more
   * - ``bank_waiting``
     - at least one beat

The drain reads a bank only when it is not busy, and not when it is
waiting and the drain's previous cycle also fired on that bank. The read
reaches the bank a cycle after the drain fires, through the reorder
buffer's read register, so the bank holds at most one beat in a cycle in
which it is read, and at most two in any cycle. The buffer model of the
Pinios-RRE protocol models document proves this bound for every order of
R beats (see Write buffer model there). Two entries are therefore
enough, and ``axi_rready`` stays high. The fill still lowers its ready
register after a handshake in which a bank would hold more than two
beats, and two assertions in the bank check the bound and the read rule
in every simulation.

One entry with a back-off one beat earlier was not taken. The beat in
the R register reaches its bank in the cycle of the read, so one entry
overflows (the buffer model shows it), unless the drain also waits for
that beat, which puts the fill's tag lookup in front of the drain's
decision and holds the drain off a bank that receives a stream of beats.
A skid shared by the four banks would hold only the beats that arrive
after ``axi_rready`` falls, and there are none.

Fetch lists
-----------

Each QP's entry in ``u_qp_lists`` holds ``valid`` and ``tail``. The
following operations run one at a time, read in one cycle and written in
the next, so that no two of them overlap and no bypass is needed.

* Append of line ``n`` to QP ``q``: if the entry is valid, set
  ``next[tail] = n`` and ``next_valid[tail]``; else set ``list_head[n]``.
  Write ``{valid 1, tail n}``. If ``n`` is the last fetch of its packet,
  set ``issued`` on the packet's first line.
* Pop of line ``t`` from QP ``q``: if ``tail`` equals ``t``, write
  ``valid 0``; else set ``list_head[next[t]]``. Free ``t``.

Appends and pops reach the unit through short queues, and it alternates
between them when both wait. A packet other than the oldest starts only
when its ``issued`` bit is set, so every link inside it is valid before
the drain walks it. The oldest packet may start before, and the drain
then does not read the last beat of a fetch, nor pop it, until the link
to the packet's next fetch is valid (``advance_ok``).
The link from a packet's last fetch to the next packet may be set later;
the pop then finds ``tail`` not equal to ``t`` and reads the link, which
the append wrote before the pop's read.

Drain
-----

The drain holds one packet at a time and the next pick in a register.
A line in the pick register is not a candidate, and a pick whose line has
been freed or has started draining meanwhile is dropped.
For each beat it presents ``{line, slot}`` to the bank of that slot; the
bank read takes priority over any fill to that bank. The drain claims a
bank only in a cycle in which it reads, never while it stalls, because a
stalled drain that held the bank would keep out the very beat that it
waits for. It reads the tag table entry of the packet's first line in the
cycle in which it takes the packet and holds the entry's header in its
own register from the next cycle. It stalls while the
beat is not valid or too few credits are free (see below). After the last beat of a fetch it queues a pop and
follows ``next``. After a packet's last fetch it takes the next pick, or
chains the next packet of the same QP when no other is picked. Chaining
follows ``next`` of the packet's last fetch and tests that line as the
scheduler would (``packet_start``, ``in_use``, ``issued``, and ``pending``
zero or the oldest rule), without waiting for the pop to set
``list_head``, and sets ``draining`` on it.

Credits count port beats, not bank reads. At each host beat the drain
works out how many port beats that beat completes at the rotator (0, 1 or
2), waits until it holds one credit (none for a beat that completes
none), and takes as many as the beat completes. A zero-length packet
takes one. A host beat that completes two port beats while only one
credit is free is split: the beat goes out with its end flag cleared and
completes only the merged port beat, and a flush follows, the next beat
that the drain sends, once another credit is free. The flush reads no
bank and leaves the drain mux register as it was, so the rotator takes
the same host beat again, and with the flush flag it pushes only the
merged beat, which is now the tail, with the end flag. So every credit
limit from 1 up serves; at a limit of 1 each such packet costs the
credit's round trip once more. The split cannot fall on a packet that a
continued packet follows, because a continued packet follows only an
MTU-sized packet, whose last host beat completes one port beat.

When a packet continues the READ of the packet before it and the rotator
still holds that packet's last beat (the rotation is not zero and nothing
came between), the drain skips the first beat of the new packet, which
is the same host beat. An unaligned 4 KB response at MTU 256 then needs
129 bank reads, not 144.

When the first fetch of a continued packet holds only the skipped beat
(a packet that starts in the last beat of a 256-byte window), the drain
pops that fetch at once without a read and follows ``next``.

In the cycle after such a start ``follow_tag`` still points at the new
current fetch, so ``follow_fresh`` is cleared for that cycle. A variant of
the RTL that leaves it set is expected to behave the same at the ports,
because each reader of the flag then gives the same value either way.
The current fetch starts at slot 0 of a 256-byte window, so unless it is
the packet's last fetch it holds eight beats and cannot end in its first
cycle, which leaves ``advance_ok`` unchanged. The stale ``follow_tag`` is
not the first line of a packet, so ``follow_ready`` is 0. ``continuing``
counts only at a start, where ``start_tag`` comes from the pick, the offer
or a chain, which are first lines of packets, and ``chain_ready`` is 0 in
that cycle. The flag is set again in the next cycle, and from then on the
two versions hold the same state.

This is an argument and not a proof. The equivalence checker was run on
the RTL against the variant with ``tools/follow_equiv.sh`` and gave no
answer either way.

.. list-table::
   :header-rows: 1

   * - Job
     - Outcome
   * - variant, from reset, 1,800 s budget
     - no answer: no relation between the registers found in 1,496 s
   * - variant, settled mode, 3,600 s budget
     - no answer: no relation between the registers found (14.5 minutes)
   * - unchanged copy, from reset
     - equivalent, in under a minute
   * - copy with ``tdo_en`` left out of Shift-DR, from reset
     - not equivalent, in 3 minutes
   * - copy without the read-back term of ``start_allowed``, from reset
     - no answer in 1,800 s

The last row is a real difference, which needs the walk after reset and
a configuration read to show, so the checker does not reach the traffic
states of this engine, and its silence on the variant says little. A
probe in a copy of the drain counted the starts after a skipped head in
the bench runs (84 of them, in the cases, random, config, errors, reset
and resident runs), and in none did the variant's flag change a reader.
The Murphi pipeline model reaches continued packets through its fifth
READ shape, but it follows links a fetch at a time and has no follow
lookup ahead of need, so it cannot decide the question either.

An open model checker proves the variant equal to the RTL at every output
of the drain, under two rules of the tag state that are themselves not
proved. You run it with
``model/formal/follow_check.sh``, which needs SymbiYosys, Yosys with its
SystemVerilog front end, and Yices. The script copies the drain twice into
``build/follow-formal``, drops the term from one copy, and joins the two in
a miter that drives both from the same free inputs and compares every
output of the drain in every cycle. The copies power up in one common
state, which is otherwise free, and reset is asserted in the first cycle.
Every later reset, ``credit_reset`` and ``scan_en`` are free. The output
register behind the clock gate is read as a register with an enable.
k-induction proves the miter with three lemmas: every register but
``follow_fresh`` and ``chain_ready`` is equal in the two copies,
``follow_fresh`` differs only in the cycle after a start over a skipped
head, and ``chain_ready`` differs only while no packet is being read.

The proof corrects the argument above in one place. In the cycle after
such a start the deferred pop blocks every fire at the end of a fetch, so
``advance_ok`` never changes what the drain does, whatever the length of
the current fetch, and no packet can start in that cycle. Only
``follow_ready`` is left, and for it the proof needs four rules of the tag
state, which the miter takes as assumptions on the drain's inputs.

.. list-table::
   :header-rows: 1

   * - Rule
     - Status
   * - A valid link leads from a line in use to a line in use.
     - Not proved. The first half is the link assertion of the tag state,
       which only simulation checks.
   * - A link from a line that does not end its packet leads to a line
       that is not a packet start.
     - Not proved.
   * - A line in use whose fetch may be continued and holds one beat never
       ends its packet.
     - Proved. Fetch issue allocates no other such line, and the line
       allocator and the tag state keep the rule for every line in use.
   * - The packet start flag of a line holds while the line stays in use.
     - Proved, together with the allocator's own assertion that it never
       hands out a line in use.

The script proves the last two rules as two contracts. The fetch issue
contract holds for fetch issue alone with free inputs. The line state
contract holds for the line allocator and the tag state together in
functional mode (``scan_en`` low), given the allocations that the fetch
issue contract guarantees. The first two rules depend on the fetch lists
and their memory, and no proof of them has been attempted. The variant is
therefore proved equal to the RTL at the ports under the first two rules,
and not proved outright. Without the four rules the checker finds a trace
from reset in which the outputs differ: a one-beat head that may be
continued ends its packet and links to a packet start, and the variant
chains that line two cycles after the start. Four cover points show that
the rules still let the flag differ, after a start from the pick and
after a chain.

Each check was also run on a copy with a real fault and failed, as it
must. The script fails on a time-out, on an induction that does not
close, on a fault copy that gives no counterexample, and when a line that
it edits in a copy is not found exactly once.

.. list-table:: Run of ``model/formal/follow_check.sh`` on the RTL of commit fe511fa, in which a start from the offer looks the follow up at once, 1,800 s limit each
   :header-rows: 1

   * - Check
     - Outcome
     - Time
   * - fetch issue contract
     - proved
     - 1 s
   * - fetch issue copy that lets a packet continue without a further host
       beat
     - counterexample from reset
     - 1 s
   * - line state contract
     - proved
     - 39 s
   * - tag state copy that loads the fields of every line at each
       allocation
     - counterexample from reset
     - 16 s
   * - miter, unchanged copy
     - proved
     - 112 s
   * - miter, variant
     - proved under the first two rules
     - 104 s
   * - cover points, variant
     - 4 of 4 reached
     - 62 s
   * - miter, copy whose ``follow_fresh`` stays low after a chain
     - outputs differ from reset
     - 136 s
   * - miter, variant without the four rules
     - outputs differ from reset
     - 50 s

The last row runs only when you pass ``unconstrained`` to the script.

The sign-off mutant stays a survivor, because no bench run can tell it
from the RTL. It is an equivalent mutant as far as the first two rules
hold.

Neither rule can be seen at the ports, and the testbench may not look
inside the design, so the testbench checks what each rule implies at the
ports. Fetch issue appends a fetch to its QP's list in the cycle in which
it queues the AR, so AR order is list order. The rule monitor
(``tb/rre_tb_rules.sv``) fails a run when an AR passes an earlier fetch of
its own QP, which is what a link from inside a packet to another packet's
line would show. A link to a line that is not in use would send a fetch's
beats out of list order, twice, or not at all, and the checker of the
response port already fails a packet that is not its QP's next one and
every beat whose data is not the host's. These checks run on the RTL and
on both netlists. What stays unproved is the rules themselves: a link
state that breaks them without changing the order or data at the ports,
and the link of a zero-length READ's line, which has no AR, are not
checked. On the RTL the assertion ``a_link_in_use`` also checks the first
half of the first rule.

The drain reads the tag table entry of each packet's first fetch when it
takes the packet. The entry holds the packet's PSN, length, kind and
rotation (the low five bits of the packet's start address), the QP index
and the packet's sequence number. The register file is read at the line
that a start would take whenever a start can happen, so that its pins do
not wait for the start decision, and the data is used in the cycle after
a start. In that cycle the context request takes the QP and the last
flag (a LAST or ONLY kind) from the read data, the oldest pointer takes
the sequence number, and the packet register takes the header, which then
serves the packet's pops and goes with its first beat to stage 3 through
one more register.

Rotator and segmenter
---------------------

The rotator takes the stream of host beats with a rotation ``r`` and a
last-beat flag for each packet, and produces packet beats, each made of
bytes ``r`` to 31 of one host beat and bytes 0 to ``r - 1`` of the next.
It has two register stages. The segmenter adds ``rsp_sop``, ``rsp_eop``,
``rsp_empty`` and the header fields, and ``rsp_error`` when any fetch of
the packet had ``error``, or when the packet starts from the held beat and
that beat came with an error. The drain keeps the ``last_error`` flag of
a packet's last fetch as ``held_error`` when it sends that fetch's last
beat, and a continued packet takes it into its error flag at its start.
The whole-fetch ``error`` of the packet before cannot stand for the held
beat, because another beat of that fetch may have come with the error. At the start of each packet it reads the QP
context for ``rsp_qp`` and ``rsp_msn``, and for a LAST or ONLY packet
writes the MSN back in the next cycle, so the intake cannot access the
context in between. The write-back is made from the registered read data, two
cycles after the grant, with the context port held in between, because
the macro's read data is too late to reach its own inputs in one cycle.

Register groups
---------------

Every group of more than 256 registers is listed below with the cycle
that writes it and the one that reads it. Cycles are those of the idle
head-of-line beat (next section). A line lives from its allocation to its
pop, which at 700 ns of host latency is about 800 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Group
     - Registers
     - Written
     - Read, and why this size
   * - line state ``tag_order``, 8 bits a line
     - 1,024
     - at allocation
     - by the scheduler's first stage and the completion pick in every
       cycle. A packet's first line holds its sequence number (the
       256-packet window), every other line its first line's number.
   * - beat-valid scoreboard
     - 1,024
     - at the bank write, cycle 3
     - by the scheduler (cycle 4), the completion pick and the drain in
       every cycle, one bit for each of the 1,024 beat slots
   * - line state ``tag_next``
     - 896
     - in the write cycle of an append to a list that is not empty
     - by the drain's look-ahead in every cycle and by a pop. The tag
       table macro has one read port, which the drain's header read
       takes.
   * - line state ``tag_pending``
     - 640
     - at allocation, then three cycles after each fetch completes
     - by the scheduler, the drain's chain test and the release in every
       cycle. A 4 KB packet at an odd address has 17 fetches.
   * - line state first and last slot
     - 768
     - at allocation
     - by the drain at a start and at each fetch boundary, and by the
       fill's release (cycle 2)
   * - bank write buffers, two entries a bank
     - 2,112
     - by the fill in cycle 2
     - by the bank write in cycle 3 (see Write buffers)
   * - ``west_data`` and ``east_data``
     - 512
     - in cycle 8, from the bank read
     - by the drain mux register in cycle 9. The register gives the bus
       across the strip a cycle of its own.
   * - fill ``tag_line_number``, 96 tags
     - 672
     - when fetch issue takes a tag
     - in cycle 2, for the beat's bank and row. No other table maps a tag
       to its line, since every other one is indexed by line.
   * - fill ``tag_slot``, 96 tags
     - 288
     - when fetch issue takes a tag, then at each beat
     - in cycle 2. An R beat carries no address.
   * - rotator ``stage1``, ``held``, ``entry0``, ``entry1``
     - 1,024
     - ``stage1`` and ``held`` in cycle 10, the entries in cycle 11
     - ``stage1`` and ``held`` hold the two host beats that a packet beat
       is merged from, ``entry0`` is the output stage and ``entry1`` takes
       the second packet beat when one host beat completes two
   * - intake request queue, two entries
     - 260
     - in the cycle after the request pin register
     - at the issue of each request, at best one every three cycles

Three groups of release 1.3 were larger than their need. The write
buffers held four entries where two are proved enough, the intake queue
held four requests where two keep up with its service rate, and the fill
kept each tag's last slot, which the line state already holds (design
review rows R25 to R32). The rotator's output entry stays, because the
testbench checks that the idle head-of-line beat passes the 12 registers
of its path (row R33).

Latency of an idle head-of-line beat
------------------------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - R pin register
   * - 2
     - bank write buffer
   * - 3
     - bank write, valid bit set
   * - 4
     - scheduler, first stage
   * - 5
     - scheduler, pick register
   * - 6
     - drain read register
   * - 7
     - drain address presented to the bank
   * - 8
     - bank read data in the channel merge register
   * - 9
     - drain mux register
   * - 10
     - rotator, first stage
   * - 11
     - rotator, second stage
   * - 12
     - response pin register, ``rsp_valid`` high

That is 12 cycles, exactly the limit. The drain's bank read is registered
because the path from the pick through the line state to the bank address
did not fit in one cycle, so no further stage can be added on this path.

A beat that a started packet waits for takes 10 cycles. The drain sees
the bank write in its own cycle (``written_same``), so the beat skips the
scheduler's two stages and is read in cycle 4. The latency run checks
this with a second beat that comes 40 cycles after the first, in each
bank, because a drain that noticed the write a cycle late would still
meet the 12-cycle limit.

Reset and clearing
------------------

``rre_reset`` synchronizes ``rst_n`` in two stages and sends it to each
unit through a local reset register. Every ``clk`` register with a reset
is reset synchronously by its unit's local reset, because the kit's scan
flip-flops have no reset pin. Each port group also has an
asynchronous-assert, synchronous-release synchronizer (``rre_reset_sync``)
whose output forces its valid and ready outputs low from the cycle in
which ``rst_n`` falls. After reset, and after a memory test, the intake
walks all 256 QPs and writes 0 to the QP context and the fetch list
entry, then raises ``req_ready``. The end of a memory test also resets
the tag and line allocators, the line state, the scheduler, the drain
and the fill through their local resets. It does not reset the count of
beats that are out at the transmit builder, which only ``rst_n`` clears,
so the credits held stay true to the credit limit across a test.

A line's flags are cleared when it is allocated, and ``next_valid`` is
also cleared on every line by the local reset. A free line keeps its
start value until it is allocated, and while the drain waits between
packets it looks up the link of whatever line ``current_link`` names. A
free line with ``next_valid`` set could point ``follow_tag`` at the next
packet to start, which would then be taken as a continuation and get its
first host beat from the packet before. The assertion ``a_link_in_use``
allows ``next_valid`` only on lines in use.

The memory test's start synchronizer has no reset, and its edge detector
keeps loading the synchronized value until two cycles after the local
reset ends, so a start bit that was already high gives no edge.

Host error count
----------------

The count of host error beats (status bits [39:32]) sits in the intake
beside ``discard_count``. The fill's ``error_valid``, high in the
cycle after an R beat with SLVERR or DECERR was accepted, leaves the core
as ``host_error``, and the intake counts it into ``host_error_count``,
which stops at 255 and which the intake's local reset clears. The status
case of ``readback_value`` places the count in bits [39:32]. A beat
accepted in cycle *k* is counted from cycle *k* + 2, and a status read
taken at the request port in cycle *r* loads the read-back register at the
end of cycle *r* + 4 at the earliest, so an idle intake returns every beat
accepted up to cycle *r* + 2, as the interface states.

Release 1.6 made this change in metal alone, from spare cells of release
1.5. Its gate description ``eco/host_error_count/gates.txt``, the patch
writer ``scripts/eco_patch.py`` and its make targets run at commit
fb43588, and the run record of that ECO gives its gates and figures. Every
later release synthesizes and places the count with the rest of the
intake.

Memory test
-----------

Every memory sits in its own wrapper (``rre_sram_256x128``,
``rre_sram_256x64``, ``rre_sram_256x32``, ``rre_regfile_128x64``) that
holds the memory test collar: a multiplexer in front of the macro's
inputs, a comparator on its read data, and a sticky fail bit. The MBIST
controller drives one narrow bus to every collar (``rre_pkg::bist_t``) and
runs March C- over 256 addresses on all of them together. The register
file ignores addresses 128 and above.

March C- is: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
down (r1, w0); down (r0), with all-zero and all-one words.

The controller loads ``fail_frozen`` at the end of each test, before it
sets ``done``, and never clears it. ``rst_n`` and the arming of the next
test clear ``done`` alone. The TAP synchronizes ``done`` into
``done_synced``, and loads its own ``fail_held`` from ``fail_frozen`` on
the edge at which ``done_synced`` is high and ``done_held``, one register
behind it, is still low. MBIST_STATUS captures ``fail_held`` and
``done_held``, so a capture in the edges after ``done`` was cleared sees
the old done with the fail bits of the same test, even when the clear came
before the copy.

Clock gates
-----------

Clock gates sit behind ``rre_clock_gate``, which holds the kit's ICG cell
with its test enable on ``scan_en``. They gate the write buffer entries,
the drain data pipeline, the rotator, the response data register, the
fields of each line that are written once, and the fill's registers of
each tag.

Interfaces between units
------------------------

The types are in ``rre_pkg``. Every handshake is valid and ready, and a
transfer happens in a cycle in which both are high.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Use
   * - intake
     - fetch issue
     - ``read_valid``, ``read_ready``, ``read_request`` (``read_request_t``)
     - READs in stream order, with the MTU code of their QP
   * - intake
     - drain
     - ``readback_valid``, ``readback_ready``, ``readback`` (``readback_t``)
     - configuration read-back values, sent as one-beat packets
   * - intake
     - drain
     - ``credit_limit`` (8 bits)
     - the credit limit register; the drain counts the beats sent and not
       yet returned, and holds ``credit_limit`` minus that count
   * - response pin register
     - drain
     - ``credit_return``
     - registered ``rsp_credit``
   * - drain
     - intake
     - ``context_valid``, ``context_ready``, ``context_qp``,
       ``context_last``
     - read the QP context for a packet, and write MSN plus one back when
       ``context_last`` (a LAST or ONLY packet); the intake grants it
       before its own accesses and keeps the read and the write back to
       back
   * - intake
     - segmenter
     - ``context_answer_valid``, ``context_answer``
       (``header_context_t``)
     - the context fields, two cycles after the grant, in grant order
   * - drain mux
     - rotator
     - ``beat_valid``, ``beat_data`` (256), ``beat_start``, ``beat_end``,
       ``beat_error``, ``header`` (``packet_header_t``, valid with
       ``beat_start``)
     - host beats in order; ``beat_end`` marks a packet's last host beat
       and ``beat_error`` on it is the packet's error flag. A read-back is
       one beat with ``rotation`` 0 and its value in ``beat_data[63:0]``.
       A zero-length packet is one beat with ``length`` 0.
   * - tag allocator
     - intake
     - ``tags_in_use`` (8 bits)
     - status register
   * - engine units
     - MBIST controller
     - ``engine_idle``
     - no tag or line in use, intake and drain empty, and every credit
       returned
   * - MBIST controller
     - intake
     - ``test_hold``
     - hold ``req_ready`` low from the armed edge until the walk after the
       test ends
   * - MBIST controller
     - engine units
     - ``engine_clear``
     - one-cycle pulse at the end of a test, taken as a local reset

``header.continued`` is set on the first beat of a packet whose first host
beat the drain skipped because the rotator holds it already. The rotator
then uses its held beat as the packet's first host beat.
