Pinios-RRE specification
========================

Pinios-RRE is the RDMA responder read engine of one 200G port of the
SmartNIC. It takes READ requests from the receive parser, fetches the data
from host memory over AXI4 in pieces of at most 256 bytes, puts the
out-of-order completions back into PSN order in a 32 KB reorder buffer,
and sends MTU-sized READ RESPONSE packets to the transmit builder. The
chip carries two copies, one for each port.

The block is one hardened level, ``rre``, implemented flat in ASAP7 at
1.06 GHz. It holds about 74,000 placed cells (planned at about 50,000
before the reorder buffer lines, see Planned size) and 11 SRAM macros. What is
seen at the ports and registers is in the interface document, and the
units and their shared rules are in the microarchitecture document. This
document gives the clocks, resets, memories, budgets and floorplan, and
derives the main sizes and margins.

Release 1.7 is a new layout of the RTL, which holds the host error count
of the status register (interface document, Host errors) and the mends
listed in the release notes. Release 1.6 added that count to release 1.5
in metal alone, from spare cells. Its patches under
``eco/host_error_count`` and their make targets run at commit fb43588.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 0.943 ns in ``func`` and ``mbist``, 10 ns in ``shift``
     - the whole datapath, the memory test and scan shift
   * - ``tck``
     - ``tck``
     - 40 ns, asynchronous to ``clk``
     - the test access port only

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - What it times
   * - ``func``
     - ``constraints/func.sdc``
     - normal operation, ``scan_en`` held at 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - scan shift at 100 MHz on ``clk``, ``scan_en`` held at 1
   * - ``mbist``
     - ``constraints/mbist.sdc``
     - the memory test at 1.06 GHz, macros driven by their collars

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in
every mode. Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold
also at FF. The SRAMs have a typical view only and get a 10% derate.

Two signals cross between the clocks. The memory test start bit goes from
``tck`` to ``clk`` through a two-stage synchronizer. The test's done bit
goes from ``clk`` to ``tck`` through another. The 11 fail bits are frozen
before done rises, so the TAP copies them as data into registers of its
own once the synchronized done has risen, and MBIST_STATUS captures that
copy with a copy of done delayed by the same register. A status captured while a reset of
``clk`` or a new test clears done is then either whole or 0x000.

Timing budget
~~~~~~~~~~~~~

The period is 943 ps. After 28 ps of setup uncertainty and 5% OCV on
both the launch and the capture side, about 870 ps remain for logic and
wire at SS. The external delays leave these windows to the first or from
the last register:

.. list-table::
   :header-rows: 1

   * - Edge
     - External delay
     - Left inside the block
   * - north, ``axi_``
     - 420 ps
     - 943 - 420 - 28 = 495 ps
   * - south, ``rsp_``
     - 380 ps
     - 535 ps
   * - west, ``req_``
     - 470 ps
     - 445 ps
   * - east, scan and TAP
     - 30% of the port's clock
     - 70% of it

Every port is therefore registered within a few microns of its pin. A
macro gives read data 218 ps after the clock (240 ps with the derate), so
macro outputs are registered before they are used, and a macro input
needs 50 ps of setup and of hold. The macro clocks are therefore
scheduled ahead of the registers that write them (see Clock tree), and
the hold that remains is padded with the kit's delay cells, fewer than
one for each macro input.

Resets
------

``rst_n`` resets the ``clk`` domain. It is also the reset of the request
stream, the AXI read channel (ARESETn) and the response and credit link,
which the neighbors share. It is synchronized in two stages and sent to
each unit through a local reset register, and every ``clk`` register is
reset synchronously, because the kit's scan flip-flops have no reset pin.
Each port group also has an asynchronous-assert, synchronous-release
synchronizer of non-scan flip-flops whose output forces its valid and
ready outputs low from the cycle in which ``rst_n`` falls.

The minimum length of ``rst_n`` is 16 ``clk`` cycles. The internal reset
reaches every unit after the two synchronizer stages and at most two
local reset stages, so it is held in every register for at least 11
cycles, and the remaining margin covers the neighbors' synchronizers.
After ``rst_n`` rises the engine writes 0 to all 256 QP contexts and
fetch list entries and then raises ``req_ready``. The two synchronizer
stages, the two local reset stages in front of the fetch lists, the 256
cycles of the walk and the ready register add up to 261 cycles, inside
the 270 that the interface document allows.

``trst_n`` resets the TAP asynchronously and must be low for at least two
``tck`` cycles. Neither reset acts on the other domain. A reset of
``clk`` alone clears the memory test status, which the TAP then reads as
0x000 after the delay that the interface document gives in its section
Resets. A reset of ``tck`` alone clears the test start
bit, and a test that is running goes on.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Ports and use
   * - ``u_rob_bank0`` to ``u_rob_bank3``, ``u_lo`` and ``u_hi``
     - ``fakeram_256x128`` (8)
     - reorder buffer, 32 KB
     - single port, one fill or one drain a cycle in each bank
   * - ``u_tag_table``
     - ``fakeregfile_128x64``
     - QP, PSN, packet length, packet kind, rotation and sequence number
       of each packet, at the line of its first fetch
     - written by fetch issue, read by the drain when it takes a packet
   * - ``u_qp_context``
     - ``fakeram_256x64``
     - enable, MTU code, MSN and destination QP of each QP
     - single port, intake and the drain's header lookup
   * - ``u_qp_lists``
     - ``fakeram7_256x32``
     - valid and tail line of each QP's fetch list
     - single port, one append or pop every two cycles

The shipped model of ``fakeregfile_128x64`` has the wrong ports, so the
project keeps its own models of all four macros for simulation. The
links between lines and the list heads are registers beside the
scoreboard, so
that the drain can follow a link and the list unit can see it in the
cycle in which they need it.

Sizing
------

Tags and lines
~~~~~~~~~~~~~~

Each fetch holds two resources. Its tag is its AXI ID, one of
``TAG_COUNT`` (96). Its line is one of ``LINE_COUNT`` (128) lines of the
reorder buffer, eight beats or 256 bytes each, so the lines fill the 1,024
beats of the four banks. Fetch issue takes both when it issues the fetch,
and a zero-length fetch takes a line only. The fill frees the tag with the
last R beat of the fetch. The line is freed when the drain has sent the
last packet that needs its bytes. Because the line is taken at issue, a
fetch never waits for a line that a later fetch holds, and the fetches
ahead of it always have theirs.

With ``T`` tags and ``L`` lines of 8 beats, the sustained rate is at most
``8T / t_tag`` and ``8L / t_line``, where ``t_tag`` and ``t_line`` are the
mean times for which a fetch holds its tag and its line. A tag is held for
the host latency, one cycle to the AR handshake, the span of its R beats
and a few cycles to the free. A line is held for that, plus the wait for
its turn in PSN order, the drain and the free. At 700 ns (743 cycles):

.. list-table::
   :header-rows: 1

   * - Host latency
     - ``t_tag``
     - ``8T / t_tag``
     - ``t_line`` before the wait for the port
     - ``8L / t_line``
   * - 743 for every fetch
     - 743 + 1 + 18 + 4 = 766
     - 1.00
     - 743 + 1 + 18 + 9 + 12 = 783
     - 1.31
   * - 247 to 743, spread evenly (mean 495)
     - 495 + 1 + 85 + 10 = 591
     - 1.30
     - 495 + 1 + 50 + 265 + 12 = 823
     - 1.24

So the tags limit a fixed latency, with no margin, and the lines a spread
one. When each fetch held one tag that was also its line, 96 of them gave
768 / 823 = 0.93 with spread latencies, and the core bench measured 0.909
to 0.934. Where both bounds lie above 1, the response port sets the rate
and the lines fill up with data that waits for it, so the measured line
hold grows to match.

Because the tags are only just enough at a fixed latency, the span of each
fetch's R beats matters. A host that sends the beats of every ready fetch
in turn ends a burst of fetches together, frees their tags together, and
gets the next burst of fetches together. In the top testbench, whose host
does this, the fixed-latency draws fell to 0.800 to 0.841 beats a cycle.
Fetch issue therefore takes a fetch with data only while a budget of
beats covers it. The budget gains one beat a cycle, the rate of the R
channel, up to 16 beats, and each fetch spends its beats. The steady
rate is not limited by this, and an idle engine can still issue two whole
fetches at once.

``TAG_COUNT`` stays at 96 and the host latency that the testbench uses
follows it (700 ns plus 6.25 ns for each tag above 96). The lines cost
about 290 cells each in synthesis: 112 lines give 60,794 cells and 128
give 65,483, against 53,062 before the change, when 96 tags were also the
lines. With 112 lines the lowest spread-latency draw of the core bench is
0.958, too close to 0.95 for random draws, so ``LINE_COUNT`` is 128.

The core bench measures eight draws of 20,000 cycles for each kind of
latency, with 256-byte-aligned READs of 1 to 4 KB on 16 QPs at MTUs of 1,
2 or 4 KB. The top testbench's ``+test=sustained`` measures eight draws of
each kind with 2 to 32 QPs and READs of up to 16 KB, and reports the
lowest.

.. list-table:: Beats a cycle at 96 tags and 700 ns
   :header-rows: 1

   * - Design
     - Core bench, fixed
     - Core bench, spread
     - Top testbench, fixed
     - Top testbench, spread
   * - each tag is also its line
     - 0.976 to 0.980
     - 0.909 to 0.934
     - 0.984 to 0.987
     - 0.910 to 0.944
   * - 128 lines, no pacing
     - 0.988 to 0.994
     - 0.984 to 0.989
     - 0.800 to 0.841
     - 0.982 to 0.987
   * - 128 lines, paced fetch issue
     - 0.988 to 0.991
     - 0.979 to 0.986
     - 0.982 to 0.991
     - 0.976 to 0.985

In the last row the core bench holds 95.3 to 95.4 tags and 104 to 109
lines on average at a fixed latency, and 72.6 to 74.2 tags and 124 to 128
lines with spread latencies.

The lines, not the tags, set the highest host latency that the engine
carries. At 128 tags and 900 ns the 128 lines bind: the core bench's
spread-latency draws give 0.938 to 0.959 beats a cycle, six of eight below
0.95, with 127.6 lines in use on average. A tag count above 96 therefore
needs more lines than the four banks hold, and the engine is built and
measured at 96 tags only.

Response latency
~~~~~~~~~~~~~~~~

A beat for the head fetch of an idle engine passes 12 registers from the
R handshake to ``rsp_valid`` (see the latency table of the
microarchitecture document), exactly the limit of 12. A fully resident
4 KB response needs 128 bank reads when aligned, and 129 when its address
is not a multiple of 32, because a continued packet reuses the beat that
the rotator holds. With the pipeline, that is about 137 cycles against
the limit of 144.

Floorplan
---------

The die is a 4.5:1 strip with the host DMA to the north and the transmit
builder to the south. Standard cells and macros fill 54% of the core,
where the core is the die less 1 um on each side. The macros cover about
12,570 um2, so with about 6,000 um2 of cells the core is about
34,400 um2, or roughly 393 x 87 um inside a die of about 395 x 89 um.
The exact outline is fixed at RTL freeze from the synthesized area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 176f300. Its netlist of 53,059 cells sizes
the die to 437.994 x 97.47 um (4.49:1), with the core about 1.1 um inside it on
each side, at 54% utilization of cells and macros over the core when the
floorplan is made; the routed layout fills 57%. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, named in
its commit message.

The separate reorder buffer lines (see Tags and lines) came after the
freeze, for the failing sustained draws. They raise the synthesized
netlist from 53,062 to 65,483 cells, and its standard-cell area from
8,654 to 10,595 um2, in the same outline. Its routed layout (commit
84dfc51) fills 63.6% of the core, against 54% within 4 points.

Planned size
~~~~~~~~~~~~

The first plan of about 50,000 placed cells was an estimate made before
the RTL. It is missed for two reasons. The reorder buffer lines kept apart
from the fetch tags, which the sustained rate needs, took the synthesized
netlist from 53,062 to 65,483 cells; and the layout adds repair, hold and
clock cells that the estimate left out. Synthesis of the RTL of commit
85b81fd alone gave 65,473 cells, so the estimate could only hold with the
tags and lines shared, which the sustained rate rules out. The sizing
parameter stands at its least (96 tags).

The planned size is therefore derived from the units, and the metrics
script holds the placed count to it. For release 1.3 it came to about
74,000 from the RTL of commit ff2d9fc. The register cuts of release 1.4
took 2,671 flip-flops out, and the placed count of the new netlist fell
below that plan's tenth at placement (63,310 against 66,600), so it is
derived again here from the units of the RTL of commit 72184ff and the
classes of its layout. The registers and clock gates keep their unit's
name in the flat netlist; the logic does not, and is counted as a whole.
The layout classes are those of the metrics script on the layout of
commit 67c9862's files (variant cut3, whose final DEF equals that of
run signoff-1503d43). Taps and well ties (5,971) are placed too, but the
placed count leaves them out, as the plan did, and it leaves out the
1,320 spare cells (see Spare cells) as well.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - From
   * - flip-flops: tag state 6,256, reorder buffer 2,795, rotator 1,270,
       fill 1,226, intake 804, drain 685, segmenter 550, fetch issue 428,
       scheduler 400, fetch lists 249, line allocator 176, tag allocator
       172, memory test 54, TAP 31, tag table 16, resets and
       synchronizers 15
     - 15,127
     - synthesis
   * - clock gates: tag state 384, fill 193, reorder buffer 10, others 5
     - 592
     - synthesis
   * - logic and tie cells
     - 42,316
     - synthesis
   * - repeaters and port buffers
     - 3,141
     - layout
   * - setup repair
     - 3,018
     - layout
   * - hold cells
     - 2,465
     - layout
   * - clock buffers
     - 1,717
     - layout
   * - less cells that placement repair removed or merged
     - -126
     - layout
   * - planned placed cells
     - about 68,000
     -

The count is held to a tenth either way (61,200 to 74,800). That covers
the spread of the layout classes between runs of one netlist: the hold
cells moved by 2,471 (3.3% of the count) between two layouts of the same
netlist of release 1.3 (runs scan-reorder and macro-clock-chain). It
also covers the placed database, which has no clock buffers or hold cells
yet (63,310 on this netlist).

The ``fakeram_256x128`` is 16.72 x 84 um, with all pins on its left edge
on M4 and blockage on M1 to M4, so each reorder buffer macro stands
almost the full height of the strip. Macros are placed R0 or MY only.
From west to east:

1. The request intake, next to the ``req_`` pins.
2. Reorder buffer banks 0 and 1, each a pair of macros facing each other
   across a channel of at least 18 um that holds the bank's write buffer
   and read registers. Rows beside a macro lose 2 um, and rows under
   14 um get no taps, so 18 um is the least that leaves tapped rows.
3. The central column, under the ``axi_`` pins on the north edge and over
   the ``rsp_`` pins on the south edge, with fetch issue, the tag
   allocator, the fill entry, the scoreboard, the scheduler, the drain,
   the drain mux, the rotator and the segmenter. The three small macros
   stand beside it in two columns: ``u_qp_context`` alone (42 um tall) and
   ``u_qp_lists`` over ``u_tag_table`` (75.6 um).
4. Reorder buffer banks 2 and 3, paired as above.
5. The memory test controller, the TAP, the reset synchronizer, the clock
   entry and the scan ports at the east end.

Over a macro, signals can only use M6 (horizontal) and M5 and M7
(vertical). M6 has about 1,300 tracks over an 84 um macro. The fill bus
leaves the central column east and west to the four bank channels. Bank
0's read data is merged into bank 1's in bank 1's channel, and bank 3's
into bank 2's, so one 256-bit drain bus crosses each side and only the
request path crosses banks 0 and 1 to the west. That keeps the inner
macros at about 670 crossing wires, under 70% of the usable M6 tracks.
The floorplan check reports that demand for each macro column.

Signals use M1 to M7, and M8 and M9 carry power only. LVT cells are
unrestricted and SLVT cells may be at most 32% of the cells.

Spare cells
~~~~~~~~~~~

The block carries spare cells in its base layers, so that a logic bug
found after the masks are made can be fixed by a change to the metal
layers alone. An ECO may change the metal layers M1 to M7 and the via
layers V1 to V6. Signals are routed from M2 up, so on M1 only the
landings of the vias onto the cells' pins change, never the rails. V7,
M8, V8 and M9 carry only the supply grid and stay as they are.

The spares are sized for these kinds of fix:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells it needs
   * - a status or control register bit
     - a flip-flop, a two-input gate for the synchronous reset, an AO22
       to hold the bit when it is not written, and an inverter, because
       the flip-flop has only QN
   * - a small saturating counter with its read-back
     - two flip-flops, an XOR2 and an inverter for the count, a NAND2 or
       NOR2 to stop it at its end, an AOI21 or OAI21 to merge enable and
       reset, and an AO22 to put it on a read-back select
   * - an inverted or gated condition
     - an inverter, and a NAND2 or NOR2
   * - a changed compare or select
     - an XOR2 or XNOR2, an AOI21, OAI21 or OAI22, and an AO22
   * - a path mended with a buffer
     - a BUFx2 or BUFx4

One group holds what the largest of these, the counter, needs, with a
second flip-flop and gate pair to spare. Its cells are the design's own
kinds at the sizes that the logic mostly uses, all RVT as most of the
logic is. The flip-flop is the SDFHx1 that every register of the design
becomes, with no reset pin, because the design resets its registers
synchronously through logic.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a group
   * - SDFHx1
     - 2
   * - NAND2xp5, NOR2xp33
     - 2 each
   * - XOR2xp5, XNOR2xp5
     - 1 each
   * - INVx1
     - 2
   * - INVx2
     - 1
   * - AOI21xp33, OAI21xp33, OAI22xp33, AO22x1
     - 1 each
   * - BUFx2, BUFx4
     - 1 each
   * - TIEHIx1 (a spare constant one)
     - 1
   * - TIELOx1 (the group's own ties)
     - 2

A group is 20 cells and 2.04 um2, laid out in two abutting rows about
3.9 um long. The groups stand on a grid over the standard-cell area: four
levels across the height of the core, and along each level one group for
every 30 um of standard-cell rows that the level crosses, spaced evenly,
so each bank channel gets one group at each level. The rows between the
macros and the north and south edges of the core, which hold port
registers, get groups at the same pitch under and over each run of
macros. Each group goes to the spot of least placed area within 8 um
across (and, off the edge rows, 6 um up or down) of its grid point, so
none lands where the placement is densest. That gives 66 groups, 1,320
cells and 134.7 um2, 1.2% of the standard-cell area, which adds 0.3
points to the utilization. Several fixes in one unit can draw on the two
to four groups around it. On the layout of release 1.5 every logic cell
lies within 34.1 um of a free spare of each type (``make
spare-inventory``), and the farthest cells are in the central column,
halfway between two groups.

Every input of a spare is tied low through its group's tie cells, and
every output is left open. The spares are made after global placement,
named ``spare_NN_kind``, and fixed in place before detailed placement, so
the legalizer places the logic round them and no later step moves them.
The gates, buffers, tie cells and tie nets are ``dont_touch``. The
flip-flops are not, because the tree builder stops on a ``dont_touch``
register. They stay off the clock tree, since their clock pin is tied
low, and off the scan chains, since they are made after the chains are
stitched. The scan check counts them apart. The layout metrics give the
spares a class of their own, and the placed count leaves them out.

Release 1.6 is the first ECO on these spares. It adds the host error
count of the status register in metal alone and uses 66 logic cells and
8 flip-flops in groups 03, 04, 05, 15, 16, 17, 28 and 29, as the
microarchitecture document's section Host error count lists them. It
leaves 1,114 spares free, 124 of them flip-flops. A flip-flop
that an ECO uses is clocked from the nearest ungated register leaf,
stitched into the nearest scan chain and counted as a scan flop, and the
metrics give the spares in use a class of their own.

Clock tree
----------

The clock enters at the east edge. A trunk on M7 and M6, at double width
and spacing, runs along the strip, and local trees of BUFx16f and BUFx24
hang from it, with leaf clusters of at most 24 sinks within 30 um.
Insertion delay must be at most 350 ps and skew at most 80 ps, macro
clock pins included, so that both neighbors can balance to it. The tree
aims at 325 ps or less at the slow corner, which leaves 25 ps for a later
placement or a metal-only fix.

Clock gates are ICG cells behind ``rre_clock_gate``, one for each wide
register group with an enable, with their test enable on ``scan_en``.
Synthesis gives each an ICGx1, and the layout sizes each before the tree
is built: SLVT ICGx4 for a gate of more than 12 registers and ICGx2 for
the rest. The tree builder balances the rest of the clock to the slowest
gated branch, so the gates and the trees below them set the insertion.

The SRAM clock pins are taken off the clock while the tree is built. Each
is then fed from a nearby trunk net through a chain of SLVT BUFx2 and one
delay cell beside the trunk's driver, a BUFx12f there that drives the
wire, and a second BUFx12f beside the pin, chosen by timing at the slow
and the fast corner so that the pin arrives no earlier than 32 ps before
the latest register at either. The delay is made up in cells and not in
wire, because a long wire is as slow at the fast corner as at the slow
one while the tree's cells speed up, and the buffer at the pin keeps its
edge sharp. The chain is made of buffers rather than the kit's HB delay
cells, which keep only half of their delay at the fast corner, where the
tree keeps two thirds. An early macro clock covers part of the 50 ps of
hold at the macro's inputs.

The routed layout of release 1.5 (run signoff-a97a59b) has 322.3 ps of
insertion and 46.8 ps of skew at the slow corner, and 227.5 ps and
54.4 ps at the fast corner. Its latest sink is a register behind a tag
state gate, and the macro pins come up to 18.0 ps before it. Release 1.4
had 342.1 ps and 50.0 ps at the slow corner, with ICGx1 gates and leaf
clusters of 20 um, release 1.3 346.1 ps and 39.0 ps, release 1.2 338.6 ps
and 55.0 ps, with the macro pins hung on wires, and the frozen RTL 331 ps
and 67 ps. The port registers sit up to about 200 um apart and sign-off
holds each within 47 ps of the mean arrival, so they are budgeted at
30 ps from the mean, with their leaf buffers at equal depth from the
trunk.

Power grid and IR drop
----------------------

The grid has M1 and M2 followpins, sparse M5, M6 and M7 straps, and dense
M8 and M9 straps up to the bumps. The chip's bump array has a 50 um pitch
over the block, and VDD and VSS alternate in a checkerboard, so each rail
has a bump every 70.7 to 100 um. The reference grid starts 25 um from the
die's west edge, with its two rows centered in the height. Each bump
lands on M9 over a 16 um pad, and the M9 straps of its net under that pad
are its source points.

Static IR drop must be at most 3% per rail at 1.25 times the power-virus
power. Static drop scales with current, so the limit at the virus power
itself is 3% / 1.25 = 2.4%. The IR run counts each ``fakeram_256x128`` at
no less than 3.0 mW and every other macro at no less than 1.5 mW. Where a
macro's Liberty power in the virus run gives less, the sign-off
configuration adds the difference. The design is flat, so the whole 2.4%
belongs to this level. The top level must budget its own drop in the bump
and package network separately, because the drops add.

Hot spots on the macro row, where the banks and the rotator switch
together, are cleared with local straps and vias on M8 and M9 or by
spreading clock buffers, never by reducing the activity.

Test
----

Full scan uses 8 chains of about equal length over every ``clk``
register, stitched by placement. The TAP registers and the port reset
synchronizers are not scanned because they control the test and the
ports, and the free spare flip-flops are not scanned because their
inputs are tied low until an ECO uses them. A spare flip-flop that an ECO
uses joins the nearest chain in the same metal change: release 1.6 puts
its eight count flops on chain 4, which grows from 1,886 to 1,894 flops.
ASAP7's scan flip-flop has only an inverted output, so the chains
invert.

The memory test runs March C- on all 11 macros together under TAP
control, as the interface document's Memory test section describes. It
starts only when the engine is idle, so no tag or line is in use when it
overwrites the lists and contexts, and the engine is cleared afterwards.

Verification
------------

The testbench is written from the interface document, not from the RTL,
and checks every response against its own model of the engine. It
checks the host error count in every status read-back against the window
of the interface, and the error flag of every packet against the errored
beats that it contains or that were fetched for it, with errors planted on
one fetch of a shared beat. The locked runs and figures are:

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Figures
   * - ``+test=sustained``
     - 256-byte-aligned reads of 1 KB and more at the host latency that
       the tag count supports, fixed and spread
     - ``sustained_beats_per_cycle``, ``sustained_host_latency_ns``,
       ``tags``
   * - ``+test=virus``
     - the power workload: a fill and a drain each cycle in different
       banks, host data that complements every bit on every beat, a
       rotator shift on every beat, a tag every eighth cycle, context
       writes between READs, all 256 QPs active
     - none
   * - ``+test=resident``
     - a resident 4 KB response at MTU 256 and 4096, aligned and not,
       and once on lines that make the drain read bank 1 twice in a
       row in every packet
     - ``resident_4k_cycles``
   * - ``+test=latency``
     - the head beat of an idle QP, the worst of 24 trials: in each of the
       eight slots of its 256-byte window and each bank, in READs of one
       fetch and of several up to a 4 KB packet at MTU 4096, at host
       latencies of 4 or 5, 20 and 743 cycles
     - ``idle_head_latency_cycles``

The virus run's standard-cell power must be at least 1.15 times that of
the sustained run, measured by a project script on the final netlist.
