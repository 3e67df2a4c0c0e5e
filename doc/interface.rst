Pinios-RRE interface
====================

Pinios-RRE answers RDMA READ requests for one port of the SmartNIC. You
send it READ descriptors and configuration packets on the request stream,
it fetches the data from host memory on an AXI4 read channel, and it sends
MTU-sized READ RESPONSE packets, in PSN order for each queue pair (QP), on
the response stream to the transmit builder. This document gives what is
seen at the ports and in the registers, in enough detail to verify the
block from it.

All ports except the TAP are synchronous to the rising edge of ``clk``.
Every input is registered at its pin before it is used, and every output
comes straight from a register.

Ports
-----

Request stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - a request is on ``req_kind`` and ``req_data``
   * - ``req_ready``
     - out
     - 1
     - the engine takes the request in this cycle if ``req_valid`` is high
   * - ``req_kind``
     - in
     - 2
     - 0 READ, 1 configuration write, 2 configuration read, 3 reserved
   * - ``req_data``
     - in
     - 128
     - descriptor, see below

A transfer happens in every cycle in which ``req_valid`` and ``req_ready``
are both high. ``req_ready`` does not depend on ``req_valid`` in the same
cycle. A request with ``req_kind`` 3 is taken and discarded.

.. list-table:: READ descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [127:120]
     - QP index, 0 to 255
   * - [119:96]
     - starting PSN
   * - [95:32]
     - host byte address
   * - [31:0]
     - length in bytes, 0 to 2^32 - 1. The address plus the length must
       not exceed 2^64.

.. list-table:: Configuration write and read
   :header-rows: 1

   * - Bits
     - Field
   * - [127:120]
     - QP index (ignored by global registers)
   * - [119:112]
     - register number
   * - [111:64]
     - reserved, ignored
   * - [63:0]
     - value to write (ignored by a configuration read)

AXI4 read channel (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_arid``
     - out
     - 7
     - fetch tag, 0 to ``TAG_COUNT`` - 1
   * - ``axi_araddr``
     - out
     - 64
     - address of the first beat, a multiple of 32
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one, 0 to 7
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rid``
     - in
     - 7
     - tag of the fetch that the beat belongs to
   * - ``axi_rdata``
     - in
     - 256
     - 32 bytes, byte ``i`` of the beat on bits [8i+7:8i]
   * - ``axi_rresp``
     - in
     - 2
     - 0 OKAY and 1 EXOKAY are good, 2 SLVERR and 3 DECERR are errors
   * - ``axi_rlast``
     - in
     - 1
     - last beat of a fetch; the engine counts beats and does not use it

ARSIZE is always 5 (32 bytes) and ARBURST always INCR, so they are not
ports. Tie them at the top level. The engine has at most ``TAG_COUNT``
fetches outstanding, one for each tag, and never reuses a tag before all
the beats of its fetch have arrived. A tag can appear on AR again soon
after the last beat of its previous fetch, while that fetch's data still
waits in the engine. Beats of different tags may interleave in any
order. Beats of one tag must arrive in address order.

The fetches ask for at most one beat a cycle on average. Over any run of
``n`` cycles, the ARs that the engine issues ask for at most ``n + 32``
beats in total, counted at the AR handshakes.

Response stream (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - a beat of a response packet is on the port
   * - ``rsp_data``
     - out
     - 256
     - payload bytes, the first byte of the beat on bits [7:0]
   * - ``rsp_sop``, ``rsp_eop``
     - out
     - 1, 1
     - first and last beat of a packet
   * - ``rsp_empty``
     - out
     - 5
     - unused bytes at the top of the last beat; 0 on other beats
   * - ``rsp_kind``
     - out
     - 3
     - 0 READ RESPONSE FIRST, 1 MIDDLE, 2 LAST, 3 ONLY, 4 configuration
       read-back
   * - ``rsp_qp``
     - out
     - 24
     - destination QP number from the QP context
   * - ``rsp_psn``
     - out
     - 24
     - PSN of this packet
   * - ``rsp_msn``
     - out
     - 24
     - message sequence number carried in the AETH
   * - ``rsp_length``
     - out
     - 13
     - payload bytes in this packet, 0 to 4096
   * - ``rsp_syndrome``
     - out
     - 8
     - AETH syndrome, always 0x00 (ACK) on READ responses
   * - ``rsp_error``
     - out
     - 1
     - the payload of this packet contains bytes that the host returned
       with an error; valid with ``rsp_eop``
   * - ``rsp_credit``
     - in
     - 1
     - each cycle in which it is high returns one beat credit

The response stream has no ready. The engine sends a beat only while it
holds a credit, and uses one credit for each beat. Header fields
(``rsp_kind`` to ``rsp_syndrome``) are valid and constant on every beat of
a packet. Beats of a packet may be separated by idle cycles, but packets
are never interleaved. Unused bytes of a last beat, and ``rsp_data`` of a
zero-length packet, are undefined. A zero-length packet has one beat with
``rsp_empty`` 0 and ``rsp_length`` 0.

Clock, reset, scan and test access (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1.06 GHz functional and MBIST clock, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain and of the three streams, active low,
       asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; hold at 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chain inputs and outputs, one bit per chain
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - IEEE 1149.1 test access port, 25 MHz
   * - ``tdo_en``
     - out
     - 1
     - output enable of the chip's TDO pad, high while ``tdo`` carries data

Read requests
-------------

A READ of ``length`` bytes from host address ``address`` on a QP with
path MTU ``mtu`` is answered with ``n = ceil(length / mtu)`` packets, or
one packet when ``length`` is 0. Packet ``i`` carries bytes
``address + i * mtu`` up to, but not including,
``address + min((i + 1) * mtu, length)``, has PSN ``psn + i`` modulo 2^24,
and has kind ONLY when ``n`` is 1, else FIRST for ``i = 0``, LAST for
``i = n - 1`` and MIDDLE between. The address need not be aligned. Beat
``k`` of a packet carries the packet's bytes ``32k`` to ``32k + 31``.

Every packet of a READ carries ``rsp_msn`` equal to the QP's MSN plus one,
as the QP context held it when the packet was started. When the READ's
LAST or ONLY packet is started, that value is written back to the QP's
MSN, so the MSN counts the READs whose last packet has been started.
``rsp_qp`` is the destination QP of the context when the packet was
started.

The MTU and the enable bit are taken from the QP context when the READ
passes the intake, in stream order. A configuration write therefore
affects only the READs behind it on the request stream. A READ to a QP
whose enable bit is 0 is discarded without a response and counted in the
status register.

For each QP, packets leave in request order and in PSN order. The order
across QPs, and where read-backs fall between packets, is given below in
Order across QPs.

Host errors
~~~~~~~~~~~

A fetch whose beats include an error response still delivers all its
beats, and the engine sends every packet of the READ in full. A packet
that contains any byte of an errored beat has ``rsp_error`` high with
``rsp_eop``. A packet is also flagged when any beat fetched for it came
with an error, even one whose bytes it took from the packet before. When
a packet continues the packet before it inside one beat, the engine can
take the shared bytes from the copy of that beat fetched for the packet
before, and the later packet is then flagged when that copy came with an
error.

The transmit builder must discard or invalidate a flagged packet (a
builder that forwards cut-through ends it with a corrupted ICRC), drop
every later packet of the same READ, up to its LAST packet, and send the
NAK that the transport requires. The engine itself sends no NAK. Because
the engine may send a packet before all of its data has arrived, the
builder must not wait for ``rsp_eop`` before returning credits unless its
credit limit is at least one MTU in beats.

The status register counts host error beats in bits [39:32]: every R
beat accepted on the AXI read channel, that is with ``axi_rvalid`` and
``axi_rready`` both high at a rising edge of ``clk``, whose
``axi_rresp`` is 2 (SLVERR) or 3 (DECERR), whichever fetch, QP or packet
it belongs to. A beat that ``axi_rready`` holds back is counted only when
it is accepted, and OKAY and EXOKAY beats are not counted. The count
stops at 255 and stays there. ``rst_n`` clears it to 0, and from
the first cycle after reset every accepted errored beat counts; a memory
test and configuration writes leave it as it is (writes to the status
register are ignored).

Fetches
~~~~~~~

The engine splits each packet into fetches at 256-byte host boundaries,
so that a fetch never crosses a 256-byte boundary or a packet boundary.
A fetch reads the 32-byte beats that hold its bytes. Where a packet
boundary falls inside a beat, that beat is fetched once for each packet.
A zero-length READ makes no fetch on the AXI channel.

Order across QPs
~~~~~~~~~~~~~~~~

A packet is ready when all of its data is in the reorder buffer and it is
the next packet of its QP. At each packet boundary the engine picks among
ready packets in round-robin order of the reorder buffer line that holds
the packet's first fetch. The pick is the lowest line above the line of
the last round-robin pick, or the lowest line when none is above it.
Lines are not seen at the ports, so only the properties below can be
checked there.

The round robin works in rounds. When a packet of a QP ends while the
first fetch of the QP's next packet is already on the QP's fetch list,
the QP is marked as served. Ready packets of unmarked QPs are picked
first. Only when every ready packet belongs to a marked QP does the round
end, and then every mark is cleared. A round does not end while no packet
is ready, so a QP that has been served keeps its mark across an idle
period and waits for every unmarked QP that has a packet ready. A QP whose
next packet arrives after its last one has ended is not marked.

Two exceptions keep an idle engine fast. When no packet of an unmarked QP
is ready, the oldest packet in the engine may start as soon as its first
beat is in, whatever the marks, and before all of its fetches have been
issued. A packet is in the engine from the issue of its first fetch, and
the packets are ordered by that issue. A packet that starts early in this
way waits at each fetch boundary until its next fetch has been issued and
that fetch's first beat is in. A packet that shares its first beat with
the packet before it starts this way only once its second fetch has been
issued, or its only fetch. When no other packet
is offered, a QP's next packet may follow its current one with no gap.

A configuration read falls due when the intake reaches it and the
read-back of the configuration read ahead of it has been sent. From then
on the engine starts no READ packet. The read-back is sent as soon as the
packet in progress has ended and a credit is free, so a read-back waits
for at most one READ packet, the one in progress when it fell due.
Read-backs leave in request order, one at a time, and each new one that
falls due holds packets back in the same way. A READ packet can therefore
begin between two read-backs, even when no READ lies between their
configuration reads on the request stream.

Seen at the ports, these rules give the two properties below, which the
testbench checks. The allowances cover the pipelines between the AXI
channel, the intake, the scheduler and the response port.

.. list-table::
   :header-rows: 1

   * - Allowance
     - Cycles of ``clk``
   * - pipelines between AXI, scheduler and response port
     - 32
   * - a request leaving the intake after the one ahead of it, for a
       write of any register but 0x00 and for request kind 3
     - 4
   * - a configuration read falling due after it is taken, after the
       request ahead of it has left the intake, or after the read-back
       ahead of it has been sent, whichever is later
     - 6

A READ has left the intake at the latest when its first fetch is on the
AR channel, a configuration read when its read-back has been sent, and
every request when a later one has left. A read of register 0x00 also
waits for the QP context memory, where the drain's context read and
write-back of each READ packet go first. It falls due at most 3n + 2
cycles later than the last allowance gives, where n is the number of READ
packets that start between the cycle in which it is taken and the cycle
in which it falls due.

Round robin. Call a packet fresh when it is the first packet of a READ
that was taken while its QP had no packet in the engine. A fresh packet
never belongs to a marked QP. Let packet ``k`` of QP A be followed by A's
next packet ``x``, whose first fetch was on the AR channel more than 32
cycles before the first beat of ``k`` left. Let ``q`` be a fresh packet of
another QP whose last beat of data was taken on the R channel more than 32
cycles before ``x``'s first data beat (the first beat of its first fetch)
was taken on the R channel. Then ``q`` begins before ``x``, unless a
packet other than ``k`` and ``x`` that is not fresh could have been ready
between 32 cycles before ``k`` began and 32 cycles after ``q``'s data was
in, which could have ended the round. A packet cannot be ready before all
its data is in, nor before the last fetch of the packet ahead of it on its
QP has all its beats.

Read-back. Once a configuration read of a register other than 0x00 is
due, at most one READ packet begins on the response stream more than 32
cycles after that and before the read-back beat.

Configuration registers
-----------------------

A configuration write takes effect before any later request on the
stream is handled. A configuration read returns one response beat with
``rsp_kind`` 4, ``rsp_sop`` and ``rsp_eop`` high, ``rsp_length`` 8,
``rsp_empty`` 24, ``rsp_qp`` the QP index of the request, ``rsp_psn`` the
register number, ``rsp_msn`` and ``rsp_syndrome`` 0, ``rsp_error`` 0, and
the value on ``rsp_data[63:0]``. It uses a credit like any other beat. It
returns the register as it stands after every earlier request on the
stream has been taken, except that MSN updates of READs still in the
engine may or may not be included. A read-back leaves between packets,
at the first packet boundary after it falls due (see Order across QPs).

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Scope
     - Bits
   * - 0x00
     - QP context
     - per QP
     - [0] enable, [3:1] MTU code, [27:4] MSN, [51:28] destination QP,
       [63:52] reserved, stored as written
   * - 0x01
     - credit limit
     - global
     - [7:0] beats of credit that the transmit builder grants, 1 to 255,
       reset value 64
   * - 0x02
     - status
     - global, read only
     - see the status register below

MTU codes 1 to 5 select 256, 512, 1024, 2048 and 4096 bytes. The other
codes are reserved and select 256. A write to an unknown register is
ignored, and a read of one returns 0. Writes to the status register are
ignored.

After ``rst_n`` every QP context is 0 (disabled), the credit limit is 64
and the engine holds 64 credits. Only bits [7:0] of a written limit are
kept, and a write whose bits [7:0] are 0 is ignored, so the limit keeps
its value. A read of register 0x01 therefore returns the last nonzero
limit written, or 64 when none has been written since reset. A write of a
new credit limit adds the difference between the new and the old limit
to the credits held. The credits held can fall below zero when the limit
is lowered while beats are outstanding, and the engine then sends nothing
until enough credits have returned to bring them above zero. Every limit
lets every packet through. A new limit applies to every beat that reaches
``rsp_valid`` more than 32 cycles after the write has left the intake.

.. list-table:: Status register
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - ``TAG_COUNT``
   * - [15:8]
     - tags in use: fetches that hold a tag, from their allocation by
       fetch issue, before the AR handshake, until their last R beat has
       been accepted
   * - [16]
     - engine idle: no tag or line in use, nothing being issued or sent,
       and every credit returned. Requests in the intake do not count.
   * - [23:17]
     - reserved, read as 0
   * - [31:24]
     - READs discarded on disabled QPs, saturating at 255. A memory test
       leaves the discard count as it is.
   * - [39:32]
     - host error beats, saturating at 255 (see Host errors)
   * - [63:40]
     - reserved, read as 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration write to a QP's context while READs of that QP are
       in the engine
     - READs ahead of the write keep the MTU and enable that they were
       taken with. Packets started after the write carry its MSN and
       destination QP. MSN updates of READs started after the write count
       from the written value.
   * - configuration read behind a configuration write on the same QP
     - returns the written value (plus MSN updates, as above)
   * - two READs on one QP
     - all packets of the first leave before any packet of the second
   * - status read-back while errored R beats arrive
     - Let cycle *r* be the one in which the configuration read is taken
       (``req_valid`` and ``req_ready`` high). The value counts every
       errored beat accepted in cycle *r* + 2 or earlier, and none
       accepted in the cycle in which its response beat leaves
       (``rsp_valid`` high with ``rsp_kind`` 4) or
       later. Between the two the cut is free, and the value counts every
       errored beat up to the cut and none after it. With the intake
       idle when the read is taken (no earlier request still in the
       intake and no read-back waiting to leave it) the cut is exact:
       beats accepted in cycle *r* + 2 or earlier are counted, and beats
       from cycle *r* + 3 on are not.
   * - a fetch appended to a QP's list while the list's last fetch is
       being drained
     - both are handled, in either order; the list stays intact
   * - a fill and a drain in one reorder buffer bank in one cycle
     - the drain reads; the fill waits in its bank's write buffer. A beat
       is read only after it has been written.
   * - a tag freed and a tag allocated in one cycle
     - the freed tag can be allocated from the next cycle on. A tag is
       freed with the last beat of its fetch, whether or not the fetch's
       data has left.
   * - credit returned in the cycle in which a beat is sent
     - both count
   * - MBIST started while requests are in the engine
     - ``req_ready`` falls, the engine finishes every request that it has
       taken and waits for every credit to return, and then runs MBIST;
       see Memory test. The credit limit and the credits held are kept.
   * - ``rst_n`` during traffic
     - see Resets

Resets
------

``rst_n`` resets the ``clk`` domain and is also the reset of the request
stream, the AXI read channel (its ARESETn) and the response and credit
link, which the neighbors share. From the cycle in which ``rst_n`` falls,
``req_ready``, ``axi_arvalid``, ``axi_rready`` and ``rsp_valid`` are low,
and ``rsp_credit`` is ignored. ``rst_n`` must stay low for at least 16
cycles of ``clk``, with ``clk`` running. That covers the two-stage
synchronizer, the reset pipeline to each unit and a margin for the
neighbors' own synchronizers. After ``rst_n`` rises the engine clears its
QP contexts and fetch lists, and then raises ``req_ready``, at most 270
cycles after ``rst_n`` rises. Every request, fetch and credit that was in
flight is lost, and the neighbors must drop theirs too.

A reset of the ``clk`` domain alone clears done at the
second rising edge of ``clk`` after ``rst_n`` falls, and leaves the TAP's
instruction and start bit as they are. The TAP follows done within four
rising edges of ``tck`` (its two-stage synchronizer and one more register,
and one more edge when the first comes too close to the change), so
MBIST_STATUS captured more than four ``tck`` periods (160 ns) after that
``clk`` edge reads 0x000 (see Memory test for a capture before then).

``trst_n`` resets the TAP, asynchronously. Hold it low for at least two
cycles of ``tck`` (80 ns). A reset of the ``tck`` domain alone returns the
TAP to Test-Logic-Reset and clears its MBIST control register. A test that
is running goes on to its end, and the engine in the ``clk`` domain does
not see the reset.

Memory test
-----------

The TAP has a 4-bit instruction register, which captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - BYPASS
     - 0b1111, and every unused code
     - 1 bit
   * - MBIST_CONTROL
     - 0b1000
     - 1 bit: [0] start. Capture-DR loads the start bit.
   * - MBIST_STATUS
     - 0b1001
     - 12 bits, read only: [0] done, [11:1] fail bits of the 11 memories

The instruction register and the start bit are updated on the falling
edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 requires.
``tdo`` and ``tdo_en`` change on falling edges of ``tck``. ``tdo_en`` is
high from the falling edge in Shift-IR or Shift-DR to the first falling
edge after the TAP leaves that state, and ``tdo`` is low whenever
``tdo_en`` is low. The block has no three-state output, so the top level
drives its TDO pad from ``tdo`` with ``tdo_en`` as the pad's enable, which
gives the inactive drive that IEEE 1149.1 asks for at the chip pin.
``trst_n`` clears both.

Test-Logic-Reset, reached by ``trst_n`` or by TMS, selects BYPASS and
clears the start bit. A rising edge of the start bit, once it is
synchronized into ``clk``, arms the test. The engine then holds
``req_ready`` low, finishes every request it has taken, and runs March C-
on all 11 memories at once. When the test ends it clears its QP contexts,
fetch lists, tags and scoreboard as after a reset, sets done, and raises
``req_ready`` again.

A rising edge after ``rst_n`` has ended arms a test, also while the
engine clears its contexts after the reset, and the test then runs once
the clearing is done. An edge while a test is armed or running, up to the
cycle in which done is set, is ignored, and so is a start bit that is
already 1 when ``rst_n`` ends.

The fail bits are frozen before done rises and keep the result of the
last test until the next test ends. The TAP keeps its own copy of them,
loaded on the ``tck`` edge after its synchronized done rises, and
MBIST_STATUS captures that copy together with a copy of done that is
delayed by the same edge, so the fail bits read 0 while done reads 0.
Done is cleared when the next test is armed and by ``rst_n``. A status
captured while done is being cleared reads either the finished test's
status or 0x000, never done with fail bits missing.

.. list-table:: Fail bits
   :header-rows: 1

   * - Bit of the status register
     - Memory
   * - 1 to 8
     - reorder buffer bank 0 low, bank 0 high, bank 1 low, bank 1 high, up
       to bank 3 high
   * - 9
     - tag table
   * - 10
     - QP context
   * - 11
     - fetch lists

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured as
   * - sustained rate
     - at least 0.95 beats a cycle
     - 256-byte-aligned reads of 1 KB and more at 900 ns host latency
       with 128 tags, 700 ns with 96 and in proportion between, the lower
       of a fixed-latency and a spread-latency measurement, random payload
   * - resident 4 KB response
     - at most 144 cycles
     - from the first cycle in which the whole response is in the engine
       and credits are available to its last beat, worst of MTU 256 and
       4096 and of an aligned and an unaligned address
   * - idle head-of-line beat
     - at most 12 cycles
     - from the R handshake of the first beat of a 32-byte-aligned read in
       an idle engine to ``rsp_valid`` for it, for a first beat in each of
       the four banks and each of the eight slots of its 256-byte window,
       in READs of one fetch and of several up to a 4 KB packet at MTU
       4096, at any host latency

Host latency is counted from the AR handshake to the first R beat of that
fetch.
