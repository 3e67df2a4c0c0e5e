Design review
=============

The plan was reviewed before design work began, from the requirements and
the plan alone, by working concrete cases through it. A second reading of
the plan added five cases. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. The
changes that later work made to the plan are reviewed at the end.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - R beats of two tags interleaved beat by beat hit banks 0, 0, 1, 1.
       A drain that wins a bank loses a fill slot for good, so one shared
       skid caps the fill at 0.80 to 0.89 beats a cycle.
     - serious
     - A write buffer for each bank, in its channel, of four beats up to
       release 1.3 and of two since (rows R25 to R29).
     - ``+test=sustained`` with interleaved completions, which also checks
       that ``axi_rready`` stays high
       (fault ``write_buffer_one_beat``)
   * - 2
     - With a registered ``axi_rready`` and every beat in bank 0, two
       beats are accepted after the buffer fills, and one is lost. Its
       valid bit never sets and its QP hangs.
     - serious
     - ``axi_rready`` falls while the buffer still has room for the beat on
       the pin and the one in the R register.
     - ``+test=onebank`` and the fill's overflow assertion. No run
       catches the planted fault ``rready_one_beat_late``, because the
       bank back-off keeps every write buffer at two beats or fewer, so
       ``axi_rready`` never has to fall.
   * - 3
     - Waking a QP on its head beat and then holding the port for a whole
       packet stalls the port for about 636 cycles when fetch 0 returns at
       300 ns and fetch 1 at 900 ns.
     - serious
     - The scheduler prefers packets that are wholly in the reorder
       buffer, and lets only the oldest packet start on its head beat.
     - ``+test=sustained``, the lower of a fixed and a spread latency
       (fault ``head_start_not_oldest``)
   * - 4
     - An 8 KB read 16 bytes past a 32-byte boundary at MTU 4096 puts a
       packet boundary inside a beat. Freeing that beat after packet 0
       loses packet 1's first 16 bytes or leaks its tags.
     - serious
     - Each packet fetches its own copy of a shared beat, so no beat is
       needed by two packets. The drain skips the copy only when the
       rotator still holds the same beat.
     - random run with unaligned addresses and lengths, checked byte for
       byte, and the case files from the reference model, among them
       ``readback_continued`` with read-backs between packets that share
       a beat
       (fault ``continued_skips_own_copy``)
   * - 5
     - At MTU 256 a 4 KB response has 15 packet boundaries, and two
       arbitration cycles at each give 166 cycles against 144.
     - moderate
     - The next packet is picked while the current one drains, and the
       same QP is chained with no gap.
     - ``+test=resident``, figure ``resident_4k_cycles``
       (fault ``chain_waits_for_head``)
   * - 6
     - At 96 tags and 700 ns a 70-cycle tag overhead gives 0.946 beats a
       cycle.
     - moderate
     - The overhead from allocation to free is budgeted at 60 cycles.
     - ``+test=sustained`` at the chosen tag count
   * - 7
     - ``rst_n`` alone in mid-traffic frees a tag whose read is still
       outstanding, and old beats later fill its reuse.
     - serious
     - ``rst_n`` also resets the three streams, and the integration notes
       say so.
     - ``+test=resets``, with the host and transmit models reset by
       ``rst_n``
       (fault ``host_keeps_reads_over_reset``)
   * - 8
     - With only a synchronous reset, ``req_ready`` and ``axi_rready`` stay
       high for 3 to 5 cycles after ``rst_n`` falls, and transfers are lost.
     - serious
     - An asynchronous-assert synchronizer for each port group gates its
       valid and ready outputs.
     - ``+test=resets``, which fails on any handshake from the cycle in
       which ``rst_n`` falls
       (fault ``ready_during_reset``)
   * - 9
     - A zero-length READ makes no fetch, so nothing wakes its QP and it is
       never answered.
     - serious
     - It takes a tag with no AR, is complete at once, and leaves as one
       READ RESPONSE ONLY beat of length 0.
     - random run and case files with zero-length reads
       (fault ``zero_length_fetch``)
   * - 10
     - A memory test started with tags in use overwrites the lists and
       contexts and leaks those tags. A start bit left at 1 starts it
       again after reset.
     - moderate
     - The test starts on a rising edge of the synchronized start bit, only
       when the engine is idle, and the edge detector loads during reset.
       The engine is cleared after the test.
     - ``+test=mbist``
   * - 11
     - Fail bits synchronized one by one can be read with done but without
       a late fail, which is a false pass.
     - moderate
     - The fail bits are frozen before done rises, and only done is
       synchronized.
     - ``+test=mbist`` with a fault injected in the tag table
   * - 12
     - The three small macros stacked in one column need 117.6 um of an
       87 um core.
     - moderate
     - Two columns beside the central column.
     - the floorplan check in CI
   * - 13
     - Over bank 1's inner macro only M6 runs horizontally, and the plan
       routed about 1,170 wires over it.
     - serious
     - Bank 0 merges into bank 1 and bank 3 into bank 2 in their channels,
       and only the request path crosses to the west.
     - global-route overflow and the floorplan check's M6 demand
       (fault ``bank0_merged_centrally``)
   * - 14
     - A 15 um channel leaves 11 um rows without taps.
     - serious
     - Channels of at least 18 um.
     - the floorplan check and ``signoff run --early`` in CI
       (fault ``narrow_channel``)
   * - 15
     - Port registers 180 um apart on an 80 ps tree can sit 60 ps from the
       mean arrival, over the 47 ps that sign-off allows.
     - moderate
     - Port registers are budgeted at 30 ps from the mean, with their leaf
       buffers at equal depth.
     - the clock report after the tree and sign-off's port skew
   * - 16
     - The 12-cycle path is 11 cycles with the channel registers, and 13
       if the drain reads the head from the fetch list memory.
     - moderate
     - The stage list is restated, and the scheduler works from the
       per-tag registers. With the drain's bank read registered for
       timing, the path is 12 cycles, at the limit.
     - ``+test=latency`` in each bank, with every trial on line 0 so that
       its slot is its bank, figure ``idle_head_latency_cycles``; the core
       bench, which checks the bank of each trial's beat
   * - 17
     - A sustained run with regular payload lets the virus reach 1.15
       times its power for the wrong reason.
     - minor
     - The sustained run uses random payload.
     - the power ratio script, which reads both runs' activity
       (fault ``power_runs_swapped``)

Two risks stand without a change to the plan. Clock insertion from the
east edge over about 400 um was estimated at 300 to 340 ps against 350,
and in the checkerboard bump array each rail has a bump only every 70.7
to 100 um.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - A beat marked valid while still in its write buffer can be read
       from the bank before it is written, and stale bytes leave as data.
     - serious
     - The valid bit is set in the cycle of the bank write, and the drain
       reads only valid beats.
     - ``+test=latency``, which fails a head beat that leaves in fewer
       than the 12 registers of its path
       (fault ``valid_at_buffer_entry``). The bank back-off keeps an early
       valid bit from giving stale data, so the byte checks of
       ``+test=onebank`` pass with it.
   * - B
     - A host error on a later fetch of a packet that has already started
       cannot be reported, since the header is already sent.
     - serious
     - ``rsp_error`` is valid with ``rsp_eop``. The builder discards that
       packet and the rest of the READ and sends the NAK.
     - ``+test=errors``, SLVERR on the last fetch of a packet that started
       early
       (fault ``host_error_dropped``)
   * - C
     - Starting any packet on its head beat can hold the port for over
       600 cycles while an older packet is complete.
     - serious
     - Only the oldest packet in the engine may start on its head beat.
     - ``+test=sustained``, eight QPs of 4 KB at MTU 4096 with latencies
       from 318 to 954 cycles behind a held oldest beat, figure
       ``port_blocking_hold_cycles``
       (fault ``head_start_not_oldest``)
   * - D
     - An unaligned resident 4 KB response at MTU 256 reads 144 beats and
       takes about 152 cycles.
     - moderate
     - A continued packet reuses the shared beat that the rotator holds,
       so 129 reads are needed.
     - ``+test=resident`` at offsets of 1 and 240 bytes
   * - E
     - A configuration write can change the MTU of READs that were taken
       before it.
     - moderate
     - The MTU is taken with each READ in stream order and used by fetch
       issue, which cuts the packets.
     - ``+test=config``, MTU 4096 written behind an 8 KB READ at MTU 256,
       and the case file ``mtu_change``
       (fault ``mtu_from_context``)

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Change
     - Reason
     - Covered by
   * - Fetches are cut at packet boundaries as well as at 256-byte host
       boundaries, so a beat shared by two packets is fetched twice.
     - No beat is then needed by two packets, and a packet's fetches can
       be counted as complete or not. Only unaligned reads pay, with one
       extra beat for each packet.
     - the message model, the random run and the case files
   * - The next-tag links and list heads are registers, and the fetch list
       memory holds only each QP's valid bit and tail.
     - The drain follows a link and the list unit sees it in the same
       cycle, with no read of the tag table.
     - the pipeline model
   * - The scheduler picks among head tags in round-robin order of the tag
       number.
     - Each QP has one head, so this is round-robin over ready QPs with
       128 candidates in place of 256.
     - the random run
   * - A memory test armed with requests in the engine waits until they
       are done.
     - ``req_ready`` falls at once, so the engine empties and the test
       never meets traffic.
     - ``+test=mbist``
   * - A host beat that completes two port beats is split when only one
       credit is free: the beat completes the merged port beat, and a
       flush of the same host beat sends the tail with a credit of its
       own.
     - At a credit limit of 1 such a beat could never hold the two
       credits that it needed, and the engine stopped with every credit
       returned.
     - ``+test=config`` at a credit limit of 1; the core bench's low
       credit phase, which counts the flushes and checks each one's
       charge and data
   * - Each fetch takes a tag, its AXI ID, of 96 and a reorder buffer
       line of 128. The fill maps each tag to its line and frees the tag
       with the fetch's last R beat, and the line is freed where the tag
       was. Fetch issue paces fetches with data to one beat a cycle.
     - With latencies spread from a third of 700 ns up to it, a fetch
       waited about 265 cycles for slower fetches ahead of it in PSN
       order, so 96 tags that were also the lines gave 0.909 to 0.934
       beats a cycle. Without the pacing, a host that sends the beats of
       all ready fetches in turn ends bursts of fetches together, and the
       fixed-latency draws fell to 0.800 to 0.841.
     - ``+test=sustained`` at 96 tags, the core bench's sustained phase,
       the pipeline model with tags apart from lines, and the sweep of
       packet heads in ``+test=latency``
   * - The tag table entry of a packet's first line also holds the
       packet's sequence number. The drain reads the entry at the start,
       takes the QP, the last-packet flag and the sequence number from it,
       and carries the header with the first beat. The line state keeps no
       QP and no last-packet flag, and one 8-bit field holds the sequence
       number on a packet's first line and the first line's number on the
       others.
     - The routed layout of release 1.2 filled 63.6% of the core against
       54% within 4 points, and the line state held 8,296 of its 19,772
       registers. The drain needs these fields only from the cycle after
       the start, and no reader of the sequence number or the packet's
       first line looks at a line where the field means the other.
     - every bench run, with the same figures as before, the core bench,
       and rows R17 to R24

Review of the changes
---------------------

The changed plan was reviewed again from the requirements, the plan and
the project's documents, before the units were joined. The last change in
the table above, the separate tags and lines, came after that review and
was reviewed on its own (rows R13 to R16). The move of the line state's
packet fields to the tag table was reviewed on its plan, before its RTL,
by working the drain's cases through it against the RTL of release 1.2
and by a core bench run that compared, at every start, the tag table
entry with what the drain sent (rows R17 to R24).
The cut of the register groups for release 1.4 was reviewed on its plan,
before its RTL, by working the write buffer, the intake queue and the
fill's release through each change cycle by cycle against the RTL of
release 1.3 (rows R25 to R33).
The host error count of release 1.6 was reviewed on its plan and its first
closed layout, before sign-off, by a reader who had no part in it. The
review evaluated the spare gates against the patched RTL for every count,
proved the ECO's netlist against a resynthesis of that RTL, worked the
read-back's cycles through the RTL and timed the new paths in every mode
at both corners (rows R34 to R41). It did not simulate the netlist or run
DRC, LVS or IR drop; the sign-off runs do.
The mends of release 1.7 (the held beat's error, the follow lookup
at a start from the offer, the oldest packet ahead of its fetches, the
ignored credit limit of 0 and the TAP's copy of the fail bits) were
reviewed on their plan and their RTL by a reader who had no part in them,
who worked the cases through the RTL, built case files and a counter
probe of the drain, and swept ``rst_n`` against the memory test's end in
a bench of the top level (rows R42 and R43). It did not run the whole
bench with its fix, nor look at the coarser guard of the oldest rule that
came after it; the sign-off runs of release 1.7 did. One fault was found
and fixed before the release layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A packet chained on the same QP waits for the previous pop to set
       its ``list_head``, about four idle cycles at each boundary, so a
       resident 4 KB response at MTU 256 takes about 200 cycles.
     - serious
     - The drain chains through ``next`` of the packet's last fetch and
       tests that tag itself.
     - ``+test=resident`` at MTU 256
       (fault ``chain_waits_for_head``)
   * - R2
     - The oldest packet still matches the early-start rule while it is
       draining, so it is picked a second time and sent twice.
     - serious
     - Candidates must be in use, not draining and not in the pick
       register, and a stale pick is dropped.
     - ``+test=latency``, a packet missing its second fetch at the head of
       each tag in turn and of each line from 96 to 126, and the drain's
       assertion that a tag is freed once
       (fault ``oldest_picked_twice``)
   * - R3
     - A packet started on its head beat frees its first tag, and later
       completions of its fetches count against the tag's next owner.
     - serious
     - A packet's first tag is freed with the pop of its last fetch.
     - ``+test=latency`` (the pipeline model's freed-head sequence) and the
       pipeline model
       (fault ``head_tag_freed_early``)
   * - R4
     - Per-tag registers that other units set (``list_head``, ``error``,
       ``next_valid``) survive a free, so a freed tag reads as ready.
     - serious
     - Allocation clears every per-tag register, and a pop clears
       ``list_head`` and ``next_valid``.
     - ``+test=errors``, an errored tag reused by a clean READ, and
       ``+test=latency``, the message model's stale list head
       (fault ``error_survives_free``)
   * - R5
     - The end of a memory test resets the credit counter but not the
       credit limit, so a later limit write leaves the engine with credits
       below zero for good.
     - serious
     - The drain counts beats out at the builder and holds the limit less
       that count. The test waits for every credit and does not clear the
       count.
     - ``+test=mbist`` with a credit limit write after the test, and a
       test armed while the transmit builder holds 48 credits, which must
       not run until they return and must leave all 64 credits usable
       (fault ``test_clears_credit_count``)
   * - R6
     - With one fetch far slower than the rest, 256 later packets can wrap
       the 8-bit sequence number past the oldest packet.
     - moderate
     - Fetch issue starts no packet while 255 numbers are in use.
     - ``+test=latency``, one beat held while 300 short READs leave, and
       the pipeline model
   * - R7
     - Round-robin by tag number lets QPs with many interleaved tags pass a
       QP whose head sits at a high tag number for about 940 cycles.
     - moderate
     - Round-robin in rounds, with a round bit on each tag.
     - ``+test=random``, two late QPs among busy ones, with a strict
       round-robin check
   * - R8
     - ``rsp_error`` at the end of a packet forces a builder that waits for
       it to hold a whole packet, while 64 credits are less than an MTU
       4096 packet.
     - moderate
     - The interface states that the builder invalidates a packet with a
       corrupted ICRC, or holds a credit limit of at least one MTU.
     - interface document
   * - R9
     - Credits taken for each bank read do not match port beats for
       unaligned and zero-length packets, so the engine stops or overruns
       the builder.
     - moderate
     - Credits count port beats, 0, 1 or 2 at each host beat.
     - ``+test=config`` and the case file ``credits_small`` at credit
       limits of 1, 2 and 3, with the transmit model's credit check
   * - R10
     - A continued packet whose first fetch holds only the skipped beat is
       never popped, and the drain waits for ever.
     - moderate
     - The drain pops that fetch at once.
     - ``+test=resident`` at an offset of 240 bytes
   * - R11
     - The 870 ps budget leaves out skew, and the MSN write-back straight
       from the macro's read data is marginal.
     - minor
     - The write-back uses the registered read data, two cycles after the
       grant.
     - timing at placement
   * - R12
     - A reset start synchronizer can give a false rising edge after
       ``rst_n`` when the start bit is already high.
     - minor
     - The synchronizer has no reset, and the edge detector loads until two
       cycles after reset.
     - ``+test=mbist``, reset with the start bit held high
   * - R13
     - The frozen outline holds a core of 41,539 um2. The netlist with
       separate lines has 10,595 um2 of cells and 19,772 registers, about
       12,040 um2 once the flops are counted as scan flops, so cells and
       macros fill about 59% of the core before taps, the clock tree and
       repair, against 54% within 4 points. The placed cell count rises
       to about 75,000.
     - serious
     - None in this release. The outline is a sign-off goal, and the
       sustained rate is a requirement, so the utilization and the placed
       cell count stand as misses in signoff/pending.
     - the floorplan check and the metrics script
   * - R14
     - Above 96 tags the 128 lines bind. At 128 tags and 900 ns the core
       bench's spread-latency draws give 0.938 to 0.959 beats a cycle,
       six of eight below 0.95, with 127.6 lines in use on average.
     - moderate
     - ``TAG_COUNT`` stays at 96. The specification states that the 128
       lines carry the rate to 700 ns, and that a higher tag count needs
       more lines.
     - the core bench with ``TAGS=128``
   * - R15
     - The bank of a beat is its slot plus its line, modulo 4, and lines
       are not seen at the ports. The idle head-beat trials chose the bank
       by the address slot alone, and from reset the line allocator
       alternates lines 0 and 1, so they reached only banks 0 and 2.
     - minor
     - The trials break the line parity, so that they reach all four
       banks.
     - ``+test=latency`` and the core bench's latency phase, which checks
       that every bank was reached
   * - R16
     - The sweep of packet heads holds a tag and a line with each filler,
       so heads land only on lines 0 to 95, and lines 96 to 127 are reached
       only in general traffic.
     - minor
     - The sweep keeps filler lines resident while their tags are freed,
       so heads also land on lines 96 to 127.
     - ``+test=latency``
   * - R17
     - A continued packet whose first fetch holds only the skipped beat
       pops that fetch at once, which frees its line. When the packet's
       first beat then waits for a credit, the line is allocated again and
       its tag table entry written before the header is read in stage 1,
       so the packet goes out with another packet's header. This is a
       fault of release 1.2 that no run reached: at a credit limit of 1
       with slow credit returns and unaligned READs at MTU 256 the PSN
       came out 2 off and the engine stopped.
     - serious
     - The tag table is read at the start, and the header is held for the
       packet.
     - the core bench's stale header phase and the case file
       ``stale_header`` in ``+test=cases``, both of which fail on the RTL
       of release 1.2 (wrong headers, then a hang)
   * - R18
     - A read enable taken from the start decision puts the register
       file's enable and address pins at the end of the design's worst
       path, with 50 ps of setup and the hold buffers of a macro input.
     - moderate
     - The register file is read at ``start_tag`` whenever a start can
       happen (a pick, an offer or a packet in progress), and the data is
       used only in the cycle after a start.
     - timing after layout
   * - R19
     - The read data feeds ``context_qp``, the intake's address
       multiplexer and the QP context macro in one cycle, a path from
       macro to macro like the one of R11.
     - moderate
     - None in the RTL, because a register there would add a cycle to the
       idle head-of-line beat, which is at its limit of 12 cycles. The
       central column lies between the two macros, and the path is judged
       by its slack after layout.
     - timing after layout
   * - R20
     - Two header registers behind the packet register are one too many,
       and the sequence number and the last-packet flag need no register.
     - minor
     - One packet register and one stage register hold the header. The
       last-packet flag is the header's kind (LAST or ONLY), and the
       sequence number is used straight from the read data.
     - every bench run and the core bench's header checks
   * - R21
     - The core bench's fairness check, the formal contracts and the
       follow proof's miter read the removed fields.
     - moderate
     - They are brought to the new fields in the same change.
     - the core bench and the follow proof
   * - R22
     - The microarchitecture and the specification list the QP among the
       line fields. The Murphi pipeline model already takes the QP and the
       sequence number at the start, so it models the change and could
       not have found R17.
     - minor
     - The documents and the models are brought in step.
     - ``make model``
   * - R23
     - The QP and the last-packet flag alone save about 500 um2, 1.2
       points of the core, so the utilization would stay near 62%.
     - moderate
     - R24 is taken as well, and the clock tree and the repair cells are
       worked on in the layout. The utilization stays listed while it
       misses.
     - the metrics script at the floorplan, at placement and after
       routing
   * - R24
     - The packet's first line needs only the sequence number, and every
       other line only the first line's number, since each reader of
       either tests ``packet_start``. One 8-bit field holds both and saves
       896 registers with no change of latency.
     - proposal
     - Taken. The completion pick carries ``packet_start`` with each
       group's winner and takes the winner's own number for a first line.
     - every bench run, the core bench, the line proof
   * - R25
     - A full write buffer that writes a beat and takes one in the same
       cycle has both pointers on one entry, so the entry is written to
       the memory and overwritten at the same edge.
     - minor
     - None needed, because the memory takes the old entry at that edge.
       The overflow assertion allows a push into a full buffer only in a
       cycle in which the buffer writes.
     - every bench run, with the overflow assertion. A probe of the RTL
       counted 2,082 such cycles in ``+test=sustained``, 50 in
       ``+test=random`` and 2 in ``+test=onebank``
   * - R26
     - With two entries, ``axi_rready`` is no flow control of its own. To
       guard a buffer alone it would have to fall whenever a bank holds a
       beat, which is the fill slot loss of row 1 of the plan review. The R channel then
       rests on the drain's back-off alone, and a back-off that is one
       beat late loses beats.
     - serious
     - The buffer model proves the bound of two beats for every order of
       R beats, and fails on a back-off one beat late. An assertion in the
       bank checks the model's read rule (a bank is read only with one
       beat or none buffered) in every simulation.
     - ``make model`` (the buffer model and its three failing variants),
       the fault ``backoff_one_beat_late`` in ``+test=sustained``
   * - R27
     - The bound holds only while the drain's read reaches the bank one
       cycle after the drain fires and the back-off flags come from the
       next cycle's count. A register added on the read path, for timing,
       would break it without a visible failure in most runs.
     - moderate
     - The buffer model holds the read register and the flags as the RTL
       has them, and the read assertion fails at once on such a change.
     - the bank's read assertion in every bench run
   * - R28
     - A fire on an empty fetch and a read-back set ``last_bank`` without
       a read, and a flush sets ``stage1_valid`` without changing it.
     - minor
     - None, since each only holds the drain off a bank for a cycle. The
       buffer model includes all three.
     - ``make model``
   * - R29
     - No buffer of release 1.3 held more than two beats, so the change
       should be cycle-identical at the ports, and any moved bench figure
       would show a fault.
     - minor
     - The figures are compared with those of release 1.3.
     - the 16 bench runs of the buffer change alone (commit c17f085): all 12
       figures equal to those of run signoff-5dc3bef
   * - R30
     - The intake queue of two entries lowers ``req_ready`` more often.
       The intake serves a request at best every three cycles (issue, wait,
       decide), and with ``req_ready`` registered a two-entry queue takes
       a request in each of those cycles, while one entry takes one every
       five.
     - moderate
     - Two entries. A minimum READ request at 200 Gb/s arrives about
       every four cycles, and a 1 KB READ needs one every 32.
     - ``make intake-rate`` (one request every three cycles, fails at one
       entry), every bench run with the same figures
   * - R31
     - The fill's end slot of each tag equals the last slot of the tag's
       line, both written from ``alloc_last_slot`` in the same cycle, so
       one of them is redundant. Read from the line state, it is valid
       only while the line stays in use until the fetch's last beat.
     - moderate
     - The fill reads ``last_slot`` of the beat's line. The line is freed
       only after the drain has read every beat of its fetch, and the
       pipeline model checks that the line of each beat in the R register
       is in use and expects the beat.
     - every bench run, ``make model``
   * - R32
     - The release now runs through the tag's line and a 128-way select of
       the line's last slot, beside the path from ``beat_tag`` to the
       ready register, which had 72.6 ps of setup slack in release 1.3.
     - moderate
     - Kept in one cycle and judged at placement and after routing,
       with a registered release as the fallback.
     - setup at the slow corner after layout
   * - R33
     - The rotator's output entry could go, with its second entry as a
       skid, and the tag could be freed on ``axi_rlast``. The first makes
       the idle head-of-line beat 11 cycles, against the testbench's check
       of the 12 registers of its path, and the second changes the
       interface, which states that the engine counts beats.
     - proposal
     - Neither is taken in this release.
     - none
   * - R34
     - The ECO's configuration could take the base's synthesized netlist
       and RTL, as the dry run's configuration does, so that ``equiv``
       and ``rtl`` would compare the ECO with release 1.5, and without an
       ``except`` entry ``frozen`` fails on the eight new clock sinks.
     - moderate
     - A configuration of its own names the resynthesized netlist, the
       patched copy of the RTL and bench, and the eight flip-flops under
       ``except``.
     - ``frozen``, ``equiv`` and ``rtl`` of the ECO's sign-off run
   * - R35
     - The count flip-flops join the chain between
       ``u_core.u_drain.follow_tag[5]`` and ``follow_tag[2]``, so chain 4
       grows from 1,886 to 1,894 flops and every flop after the count moves
       eight places. Patterns and the scan view of release 1.5 no longer fit
       chain 4. The inversion count stays even.
     - moderate
     - The scan view of release 1.6 is written from the ECO's layout and
       the integration notes give the new chain lengths.
     - the scan shift script on the ECO's netlist, ``rebuilt`` on
       ``views/release-1.6/rre_scan.txt``
   * - R36
     - The floorplan check took any spare flip-flop on a chain as a fault,
       so it would fail on the ECO's layout.
     - minor
     - It counts a spare flip-flop whose clock pin is off its group's tie
       net as a scan flop, as the scan shift script does.
     - the floorplan check's faults on the base
   * - R37
     - The chain net ``_001290_`` loses ``follow_tag[2]`` and gains
       ``spare_17_flop0``, and its functional paths lose up to 14.9 ps of
       setup slack (to 33.1 ps at the slow corner).
     - minor
     - Listed among the tapped nets, with the figure in the run record.
     - ``slack`` of the ECO's sign-off run
   * - R38
     - The new loads raise the slew of ``_019147_`` from 116 to 254 ps,
       of ``_017987_`` from 158 to 204 ps and of ``net48348`` from 96 to
       165 ps at the slow corner, against 320 ps.
     - minor
     - Kept, with the margins in the run record.
     - ``electrical`` of the ECO's sign-off run
   * - R39
     - The true count bits 0, 2, 4 and 6 run from an INVx1 over 31 to
       95 um, and bit 6 sets the new logic's least setup slack (55.8 ps
       at ``readback[38]``).
     - minor
     - The plan says so. A buffered copy would need a spare buffer in
       each bit group, which is used by the chain.
     - ``slack`` of the ECO's sign-off run
   * - R40
     - A status read racing an errored beat: the read reaches the queue in
       cycle *r* + 2, issues, waits, decides in *r* + 4 and loads the
       read-back register at its end, which holds ``error_valid`` up to
       *r* + 3 and so the beats accepted up to *r* + 2. No case was found
       that differs from the interface's statement.
     - none found
     - None.
     - the cut test of ``+test=errors``, which aims errored beats at
       *r* - 2 to *r* + 4
   * - R41
     - Reset and the memory test: only the intake's local reset clears
       the count, and ``engine_clear`` is not in its cone. A beat taken
       just before ``rst_n`` falls is cleared with the count.
     - none found
     - None.
     - the reset and memory test steps of ``+test=errors``
   * - R42
     - A reset of ``clk`` alone that lands after the TAP's first sample of
       done and before its copy of the fail bits: the controller cleared
       done and the fail bits on one edge, the copy took the cleared bits,
       and MBIST_STATUS read 0x001 (a pass after failing memories) for one
       or two ``tck`` periods. 12 of 1,020 reads in a sweep of ``rst_n``
       from 0.3 to 140.3 ns after done.
     - serious
     - The controller loads its fail bits only at the end of a test and
       never clears them. Done masks them in the status.
     - the copy sweep of ``+test=mbist`` (six false passes on the RTL
       before the fix, none after)
   * - R43
     - The oldest packet ahead of its fetches: lines and tags run out, a
       first line freed before its last append, a skip start over a
       one-beat head with no link, the held beat's error after a read-back
       or split, writes of 0, 0x100 and 0xFF00 to the credit limit, and a
       link written to ``offer_tag`` in the start cycle.
     - none found
     - None. The chain still needs ``issued``, and a packet that may
       continue the one before it needs its second link before the
       oldest rule offers it.
     - ``+test=latency``, ``+test=errors``, ``+test=config``, the message
       model's variant without the guard
