Integrating Pinios-RRE
======================

You place two copies of ``rre`` on the chip, one for each port. Each copy
is a flat hardened block of 437.994 x 97.47 um, a 4.5:1 strip that lies
between the host DMA to its north and its port's transmit builder to its
south, with the receive parser to the west and the clock, scan and test
access ports on the east edge. Every port is registered inside the block
within a few microns of its pin. The block is supplied from the chip's
bump array straight onto its M9 straps.

This document gives what the top level must do around the block. What is
seen at the ports and registers is specified in the interface document,
and the sections below point to it rather than repeat it. Figures name
the run that measured them. Run signoff-3beb9b5 is the whole sign-off run
of release 1.7 (commit 3beb9b5), made by ``make signoff`` in a clean clone,
and the committed views in ``views/`` come from its layout. Figures that
name run signoff-a97a59b were measured on the layout of release 1.5 and
were not measured again on release 1.7.

Release 1.7 is a new layout, so it needs a full mask set. Its outline, its
supply straps and the edge of every pin are those of release 1.5, but the
pin placer sets each pin within its edge's range from the placement, so
801 of the 870 pins moved along their edges (14.5 um on average, 83.2 um
at most) and the order along each edge changed. Take the new ``rre.lef``
and route the top level to it. Release 1.6 (commit fb43588) was release
1.5 with one metal-only ECO, the host error count, and its views stay in
``views/release-1.6``. Its patches and configuration run at that commit.

Hand-off views
--------------

``make handoff`` writes the views of the finished layout
(``build/flow/results/asap7/rre/base/6_final.odb``, or the variant that
``LAYOUT_VARIANT`` names) into ``build/handoff``. It runs the layout flow
first; give ``HANDOFF_LAYOUT=`` to take the layout as it stands.
``make signoff`` builds the views before its sign-off run, and the
sign-off's ``rebuilt`` check then compares the small views committed
in ``views/`` with the ones just built. The large files are not
committed. Their sums are in ``build/handoff/SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``rre.gds``
     - the layout, a copy of the flow's final GDS
     - no
   * - ``rre.lef``
     - abstract: signal pins on M4 and M5, VDD and VSS pins on the M9
       straps, M1 to M8 blocked over the whole die
     - ``views/rre.lef``
   * - ``rre_slow.lib``, ``rre_typical.lib``, ``rre_fast.lib``
     - timing models at SS, TT and FF, in ps and fF
     - ``views/``
   * - ``rre.v``, ``rre_pg.v``
     - final netlist, without supplies and without tap, fill and decap
       cells, and with supplies and every cell
     - no
   * - ``rre_slow.spef``, ``rre_typical.spef``, ``rre_fast.spef``
     - parasitics of each corner
     - no
   * - ``rre_func_slow.sdc`` and the other eight of each mode (``func``,
       ``shift``, ``mbist``) and corner
     - constraints of each mode at each corner, with the clock references
       written out (see Constraints)
     - ``views/``
   * - ``rre_scan.txt``
     - scan chains and shift constraints
     - ``views/rre_scan.txt``
   * - ``rre_test.txt``
     - TAP instructions and registers, and the memory test procedure
     - ``views/rre_test.txt``
   * - ``ir/``
     - voltage and current maps of the virus run, from the last
       ``make signoff``
     - no

Each corner is written in a session of its own with only that corner's
Liberty loaded, because a session with several corners gives the fast
model the slow clock-to-output. The session extracts the routed wires with
the kit's rules, writes that corner's SPEF and times the layout with it.
The kit's rules hold one RC corner, so the three SPEF files differ only in
their last digits. The timing model is written from ``constraints/func.sdc``
without its ``set_driving_cell`` line, since the model would otherwise
count the port driver into every arc. The model carries the clock
insertion delay as the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` (243 to 305 ps at SS, 196 to 244 ps at TT and
171 to 213 ps at FF, rising, with an ideal clock edge at the pin). Its
arcs leave out on-chip variation, so you apply the same 5% derate to the
block's cell delays as to your own. Its setup and hold checks already
include the block's 5% derate. The port budgets are not part of the model
and stay in the mode constraints. The resets have a setup check against
``clk`` and no hold check in the model, in place of the constraints'
bound of one clock period.

Every model is checked against the layout it came from. The layout is
timed flat with each data port given a zero delay against its clock, no
uncertainty and 4 fF on each output. The model is then timed in a shell
with the same ports under the same conditions and the 5% derate, and the
setup and hold at every input and the clock-to-output at every output are
compared. A difference over 2 ps, or 0.5% where that is more, fails
``make handoff``. On the release layout each corner compared 1,708
figures.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS model
     - SS layout
     - FF model
     - FF layout
   * - ``req_valid`` setup
     - -89.6
     - -89.6
     - -103.8
     - -103.8
   * - ``req_valid`` hold
     - 175.7
     - 175.7
     - 154.6
     - 154.7
   * - ``axi_rdata[0]`` setup
     - -91.0
     - -91.0
     - -101.9
     - -101.9
   * - ``rsp_credit`` hold
     - 188.1
     - 188.1
     - 156.7
     - 156.7
   * - ``axi_arvalid`` clock-to-output, late
     - 583.7
     - 583.5
     - 336.9
     - 336.7
   * - ``rsp_valid`` clock-to-output, early
     - 396.0
     - 396.1
     - 252.0
     - 252.1
   * - ``tdo`` after the falling edge of ``tck``, late
     - 616.8
     - 617.0
     - 351.1
     - 350.8
   * - worst difference over all ports
     - 1.02
     -
     - 0.41
     -

The TT model's worst difference was 0.54 ps.

The abstract is written with every used layer blocked over the die. Its
blockages on the implant layers and on M9 are then removed, because M9
holds only the VDD and VSS straps, which are the power pins that the
bumps land on. M8 stays blocked, because it carries the block's own
straps. The script checks that the power pins are exactly the M9 straps of
the database (77 for VDD and 78 for VSS on the release layout).

The scan description is traced in the database from each ``scan_in``
through the flops' SI pins, and through the buffers and inverters that
repair added, to its ``scan_out``. It lists each chain's flops in order
from ``scan_in``, with the polarity of the bit each one holds, and the
flops that are on no chain (39 on the release layout). It fails when a scan flop is on no chain or
when a path reaches two flops. The shift clock and the scan port budget
are taken from ``constraints/shift.sdc``. The ``scan_en`` setup and hold
are measured in the corner sessions with ``scan_en`` freed, against the
rising edge of ``clk`` at its port: 202 ps and 185 ps on the release
layout, the worst of SS and FF. The mode constraints hold ``scan_en`` constant,
so sign-off does not time it, and these two figures are the only timing
of the switch between shift and capture.

The TAP description is generated from the RTL's constants and checked
against the interface document's Memory test section. It fails when a
code or a register length differs. The memory test takes 2,880 ``clk``
cycles from the falling edge of ``tck`` that sets the start bit to done,
with the engine idle, which is 2.72 us at 1.06 GHz. The description's
procedure waits 70 ``tck`` cycles, two of them for the synchronizer that
takes done into ``tck``, and then polls done.

The committed views must come from the final layout. After the last
layout run, run ``make handoff``, copy ``rre.lef``, ``rre_*.lib``,
``rre_*.sdc``, ``rre_scan.txt`` and ``rre_test.txt`` from
``build/handoff`` to ``views/`` and commit them. Each session runs on one
thread, so a rebuild of the same layout gives the same files. The small
views of the release run, built in a clean clone, were byte-equal to
those in views/. The constraint files were added afterwards from the same
layout, and a second run of their sessions wrote them byte for byte again.

Constraints
-----------

Read the block's constraints from ``views/rre_MODE_CORNER.sdc``, one file
for each of the modes ``func``, ``shift`` and ``mbist`` at the corners
``slow``, ``typical`` and ``fast``. Take the file of the corner that you
time. Each file is the mode's constraints from ``constraints/`` with the
clock reference written out, so it reads without any file of the
sign-off tool. The project's own mode constraints source
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` looks for the register
clock pin nearest the mean clock arrival in the session that reads them,
and counts every port budget from that pin with ``-reference_pin``. It
also propagates the clocks.

``make handoff`` makes the same choice on the final layout, in a session
of its own for each mode and corner with that corner's Liberty and SPEF.
Every clock pin of a rising-edge register counts with its arrival midway
between the early and late arrival. The kit's SRAM views are not marked
as macros, so their clock pins count as well, as they do for
``at_mean_arrival`` in the layout tool. The pin nearest the mean is
written into the file, and ``set_propagated_clock [all_clocks]`` takes the
place of the ``source`` line. A comment above each reference gives the
mean and the pin's distance from it.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` reference pin
     - ``tck`` mean
     - ``tck`` reference pin
   * - slow
     - 285.5 ps
     - ``u_core.u_tag_state.beat_valid[34]$_DFFE_PP_/CLK``
     - 157.8 ps
     - ``u_tap.done_held$_DFF_PN0_/CLK``
   * - typical
     - 227.2 ps
     - ``u_core.u_line_alloc.free_tag[4]$_DFFE_PP_/CLK``
     - 126.5 ps
     - ``u_tap.done_held$_DFF_PN0_/CLK``
   * - fast
     - 196.8 ps
     - ``u_core.u_scheduler.done_map[79]$_DFFE_PP_/CLK``
     - 110.2 ps
     - ``u_tap.done_held$_DFF_PN0_/CLK``

The pins are those of ``make handoff`` on the layout of run
signoff-3beb9b5, and every mode chose the same ones. Each pin is within
0.06 ps of the mean, and the means are taken over the 15,244 ``clk`` and
36 ``tck`` pins. The pin is written rather than a latency because the
pin's place in the tree matters as well as its arrival. The timer credits
back the common part of the pin's clock path and the clock path of the
register at the other end of a port path, so a pin elsewhere in the tree
with the same arrival moves port slack by several picoseconds. For the
same reason a single file cannot stand for all three corners.

``make handoff`` then checks each written file against the project's
constraints. The two are read, each in a new session of the layout tool,
with the hand-off netlist ``rre.v`` and the corner's Liberty and SPEF. The
check fails on any warning or error while a file is read, on a command of
the written file that names ``sdc.tcl`` or its procedures, on a clock that
is not propagated, and on a difference of more than 0.1 ps in the worst
setup or hold slack over all paths, over the paths from the inputs or
over the paths to the outputs. To check one file, run ``make
handoff-sdc-check HANDOFF_CHECK_MODE=func HANDOFF_CHECK_CORNER=fast
HANDOFF_CHECK_SDC=FILE``.

On the layout of run signoff-a97a59b all nine files read without a message
and gave exactly the slack of the project's constraints. The worst slack
in ps was as follows, with ``func`` and ``mbist`` equal.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all paths
     - Setup, from inputs
     - Setup, to outputs
     - Hold, all paths
     - Hold, from inputs
     - Hold, to outputs
   * - ``func``, ``mbist``
     - slow
     - 22.8
     - 133.4
     - 133.5
     - 34.9
     - 43.1
     - 102.8
   * - ``func``, ``mbist``
     - typical
     - 229.4
     - 231.2
     - 229.4
     - 23.6
     - 27.5
     - 62.5
   * - ``func``, ``mbist``
     - fast
     - 282.4
     - 282.4
     - 283.8
     - 15.1
     - 16.7
     - 42.8
   * - ``shift``
     - slow
     - 151.9
     - 151.9
     - 6,601.8
     - 34.9
     - 43.1
     - 102.8
   * - ``shift``
     - typical
     - 386.6
     - 386.6
     - 6,716.9
     - 23.6
     - 27.5
     - 62.5
   * - ``shift``
     - fast
     - 521.6
     - 521.6
     - 6,776.7
     - 15.1
     - 16.7
     - 42.8

These figures come from the layout tool on the hand-off SPEF and are not
sign-off's. Sign-off extracts its own parasitics and times in OpenROAD,
where ``at_mean_arrival`` leaves the SRAM clock pins out, so it chooses
its own pins and its
port slack can differ from these files by the credit described above.
On the layout of release 1.2 the fast ``func`` file was also read in
OpenSTA 3.1.0 (``sta``) with the same netlist, Liberty and SPEF, and it
read without a message; OpenSTA gave a worst setup slack of 283.8 ps and
hold slack of 15.0 ps against 280.7 and 15.0 ps in the layout tool, and
its hold slack to the outputs was 57.5 ps against 41.0 ps. The files of
releases 1.3 and 1.4 were not read in OpenSTA.

The check was seen to fail twice on bad inputs, on the layout of
release 1.2.
``tests/scripts_fail/handoff_macro_reference.sdc`` is the fast ``func``
file with the ``clk`` reference moved to the clock pin of the QP list
memory, which the tree reaches about 15 ps before the mean. Checked as
the fast ``func`` file, it printed::

   Hand-off: func   fast    setup all     project   280.66 written   297.55 diff 16.88 over 0.1
   Hand-off: func   fast    setup outputs project   326.77 written   303.35 diff -23.42 over 0.1
   Hand-off: func   fast    hold  all     project    15.01 written     2.44 diff -12.57 over 0.1
   Hand-off: func fast constraints check FAIL

``constraints/func.sdc`` itself, checked as the written file, failed on
its three lines that name ``sdc.tcl`` and ``at_mean_arrival``, with equal
slack.

Outline and pins
----------------

The die is 437.994 x 97.47 um and the core lies about 1.08 um inside it on
each side. Signals are routed on M1 to M7. The block's supply straps
cover M8 and M9 over the whole die, so leave both layers to the block's
power.

``flow/pins.tcl`` puts each interface on its edge. The north and south
pins lie over the central column, between the QP context and the QP
lists, and the request pins face the QP context. The spans below are
those of the release layouts of 1.4 and 1.5, which have the same abstract,
with x and y from the die's lower left corner. They moved along their
edges from release 1.3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - north
     - ``axi_*``: 349 pins, ``axi_rdata`` over x = 140.7 to 206.4
     - M5
     - x = 140.7 to 305.4
   * - south
     - ``rsp_*``: 362 pins, ``rsp_data`` over x = 147.7 to 207.4
     - M5
     - x = 140.7 to 294.6
   * - west
     - ``req_*``: 132 pins
     - M4
     - y = 27.8 to 40.3
   * - east
     - ``clk`` (y = 41.8), ``rst_n`` (y = 22.6), ``scan_en`` (y = 45.2),
       ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo`` and ``tdo_en``
       (y = 20.9 to 26.8), ``scan_in`` and ``scan_out`` (y = 5.1 to 93.1)
     - M4
     - y = 5.1 to 93.1

Take every pin's exact place from the abstract in views/, not from this
table.

Power
-----

The chip's bump array lies over the block at a 50 um pitch, in two rows
at y = 23.7 and 73.7 um and nine columns from x = 25 um, with VDD and VSS
alternating along rows and columns and VDD at the west end of the lower
row. Each bump lands on a 16 um pad on the M9 straps of its own net. The
block's grid has M1 and M2 rails, M5, M6 and M7 straps in the core and
over the macros, and 1.8 um M8 and M9 straps every 5.6 um over the whole
die. The grid, the bump plan and the IR results are derived in the
document Power and IR drop.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Static IR drop, VDD and VSS
     - Run
   * - virus, sign-off, typical corner with extracted wires
     - 74.8 mW (macros 36.4 mW)
     - 2.00% and 1.96% (limit 2.4%)
     - signoff-a97a59b
   * - virus, one bump a rail left out
     - 74.8 mW
     - 2.41% and 2.48%
     - bump-out-a97a59b
   * - 1.25 times the virus power
     - 93.5 mW, 134 mA a rail
     - 2.50% and 2.45% (limit 3%)
     - scaled from signoff-a97a59b
   * - virus, typical corner without wires
     - 64.1 mW
     - not run
     - power ratio script, signoff-a97a59b
   * - sustained, typical corner without wires
     - 60.1 mW
     - not run
     - power ratio script, signoff-a97a59b

The memory test, scan shift and an idle engine were not measured. The
SRAMs have a typical view only, so every power and IR figure is an
estimate.

The 3% limit is shared between the levels, because the top level's drop
in the bump, package and top grid adds to the block's. The block takes
2.50% on VDD at 1.25 times the virus power, so you must keep the top
level's drop to the bumps over each copy within 0.50% (3.5 mV) at 134 mA
a rail. With the bump of either rail nearest the worst pins lost, the
block alone takes 3.02% (VDD) or 3.10% (VSS) at 1.25 times the virus
power, over the 3%, so every bump over the block must be connected.

Clock
-----

``clk`` enters on the east edge on M4 at y = 41.8 um. The tree builder's
balanced tree, with its upper nets on M6 and M7, reaches every register
and the clock pins of the 11 macros. The port budgets below count from
the mean clock arrival at the block's registers, so balance the
neighbours' clocks to that mean at each corner. The ``clk`` means that
the constraint files in views/ were written from (see Constraints) lie
within 1.7 ps of the means at the port registers in the table. ``tck``
reaches only the TAP, and its mean over all 24 rising-edge TAP registers
lies 8.3 ps below the mean at the 10 TAP port registers at SS, which the
12 ns budgets of its ports do not feel.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the 921 port registers
     - 278.3 ps
     - 223.0 ps
     - 194.3 ps
   * - ``clk``, port registers from that mean, at most
     - 17.3 ps
     - 14.1 ps
     - 13.2 ps
   * - ``clk``, latest register or macro clock pin
     - 322.3 ps
     - 259.8 ps
     - 227.5 ps
   * - ``clk``, macro clock pins, late arrival
     - up to 304.3 ps
     - up to 241.4 ps
     - up to 207.3 ps
   * - ``clk``, spread of late arrivals, registers and macro pins
     - 46.8 ps
     - 46.9 ps
     - 54.4 ps
   * - ``tck``, mean arrival at the 10 TAP port registers
     - 145.9 ps
     - 118.3 ps
     - 103.5 ps

The arrivals at the port registers are sign-off's figures of run
signoff-a97a59b, and the budgets of the mode constraints are 47.15 ps
from the mean. The latest clock pin and the macro pins come from the
layout's clock report (``make layout-clock-report``) on the same layout,
with the late derate of the constraints at each corner.
``scripts/metrics.tcl`` gives the insertion delay as 322.3 ps at the slow
corner against a limit of 350 ps, and a skew of 46.8 ps against 80 ps,
macro pins included. The latest sink at every corner is a register
behind a clock gate of the tag state, and the macro pins come up to
18.0 ps before it at the slow corner. The SRAM clock pins are fed from
the trunk through buffers and a buffer beside each pin, timed at the
slow and fast corners, and arrive within the registers' spread
(specification, Clock tree). The timing models give the clock pin's
``max_clock_tree_path`` in the same terms (see Hand-off views).

Resets
------

``rst_n`` resets the ``clk`` domain and is also the reset of the request
stream, the AXI read channel (its ARESETn) and the response and credit
link. Drive the receive parser's stream reset, the host DMA's ARESETn and
the transmit builder's link reset from the same signal, so that no
request, fetch or credit is in flight when it ends. Hold it low for at
least 16 ``clk`` cycles with ``clk`` running. It asserts asynchronously,
and every valid and ready output falls in the cycle in which it does.

After ``rst_n`` rises the engine writes 0 to every QP context and fetch
list entry and then raises ``req_ready``. That took 261 ``clk`` cycles in
the reset script on the final netlist of run signoff-a97a59b, within the
270 that the interface document allows. Requests offered before then wait on
``req_ready``. After the walk every QP is disabled, the credit limit is
64 and the block holds 64 credits, so configure the QPs (and the credit
limit, if the transmit builder's buffer is not 64 beats) before the first
READ.

``trst_n`` resets only the TAP, asynchronously. Hold it low for at least
two ``tck`` cycles (80 ns). Either reset may be applied alone. What each
does alone is in the interface document, section Resets.

Interfaces
----------

Each protocol is specified in the interface document. The top level must
take care of these points.

* AXI4 read channel (section AXI4 read channel). Tie ARSIZE to 5
  (32 bytes) and ARBURST to 1 (INCR) at the host DMA, because the block
  has no ports for them. The block has no ports for the other AXI read
  address signals either. Beats of one tag must come back in address
  order, and beats of different tags may interleave. The block counts
  beats and does not read RLAST, and reads only bit 1 of RRESP. A tag can
  be issued again soon after the last beat of its previous fetch, and the
  ARs ask for about one beat a cycle at most.
* Response stream and credits (sections Response stream and
  Configuration registers). The stream has no ready. The transmit builder
  must take a beat in every cycle in which ``rsp_valid`` is high and
  return one ``rsp_credit`` pulse for each beat that it frees. The block
  starts with 64 credits after reset. Write the credit limit register if
  the builder grants another number, from 1 to 255. A write of 0 is
  ignored, so the stream cannot be paused by configuration. To pause it,
  the builder holds its credits back.
* Host errors (section Host errors). On ``rsp_error`` with ``rsp_eop``
  the builder discards the packet and every later packet of the same
  READ up to its LAST, and sends the NAK. It must not hold credits until
  ``rsp_eop`` unless its credit limit is at least one MTU in beats.
* Request stream (section Request stream). A transfer takes place in
  every cycle with ``req_valid`` and ``req_ready`` high, and
  ``req_ready`` does not depend on ``req_valid``.

Port budgets
------------

The constraints of each mode (``constraints/func.sdc``, ``shift.sdc``
and ``mbist.sdc``, written out for each corner in views/) give the
outside of the block these input and output delays, counted from the
mean clock arrival at the registers. Every input is driven by a BUFx4 and
every output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``mbist`` (0.943 ns)
     - ``shift`` (10 ns)
   * - ``axi_*``, north
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``rsp_*``, south
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``req_*``, west
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 283 ps (30%)
     - 3 ns (30%)
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck`` (40 ns)
     - 12 ns (30%)
     - 12 ns (30%)
   * - ``rst_n``, ``trst_n``
     - none
     - at most 943 ps from the pin to the first register, no hold check
     - as ``func``

The minimum input and output delays are 0 on every port, so hold is
checked with no help from outside the block. ``tdo`` and ``tdo_en`` leave
falling-edge registers of ``tck``.

Test
----

Scan
~~~~

Full scan has 8 chains, from ``scan_in[i]`` to ``scan_out[i]``, with
15,225 flip-flops in all, and shifts at 100 MHz on ``clk``. The kit's scan
flip-flop has only an inverted output, so each flop holds the complement
of the one before it. Chains 0, 5 and 6 hold 1,904, 1,904 and 1,902 flops
and return each bit true, and chains 1 to 4 and 7 hold 1,903 and return
it complemented, as ``views/rre_scan.txt`` states for each chain. The
chains are ordered by clock leaf after the clock tree. The TAP registers
and the reset synchronizers are not on the chains. The scan shift script
passed through all 8 chains on the final netlist of run signoff-3beb9b5.
The 132 spare flip-flops are on no chain (see Spare cells and metal-only
ECOs). Patterns of release 1.5 or 1.6 do not fit release 1.7: generate
them from its netlist.

``scan_en`` is a constant in each mode of the block's constraints: 0 in
``func`` and ``mbist`` and 1 in ``shift``. The switch between shift and
capture is therefore not timed inside the block. Change ``scan_en`` with
``clk`` stopped, or hold it steady for at least one whole shift period
around the change, and hold it at 0 in functional use and during the
memory test.

TAP
~~~

The TAP is an IEEE 1149.1 port at 25 MHz with a 4-bit instruction
register, which captures 0b0001. It has the instructions BYPASS (0b1111
and every unused code), MBIST_CONTROL (0b1000, 1 bit) and MBIST_STATUS
(0b1001, 12 bits, read only), as the interface document's section Memory
test specifies. Chain it with the chip's other TAPs through ``tdi`` and
``tdo``.

The block has no three-state output. Drive the chip's TDO pad from
``tdo`` with ``tdo_en`` as the pad's output enable. ``tdo_en`` is high
while the TAP is in Shift-IR or Shift-DR (from the falling edge of
``tck`` in that state to the first falling edge after it), and ``tdo`` is
low whenever ``tdo_en`` is low. ``trst_n`` clears both.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all 11 macros at once, at speed on
``clk``. Run it as follows.

1. Keep ``clk`` running at its functional period and ``scan_en`` at 0.
2. Load MBIST_CONTROL and shift a 0 into it, then shift a 1. The test is
   armed on the rising edge of the start bit, so the 0 first makes sure
   that there is one. A start bit that is already 1 when ``rst_n`` ends
   starts nothing.
3. The block lowers ``req_ready``, finishes every request it has taken,
   waits until every credit has returned, and runs the test.
4. Load MBIST_STATUS and shift its 12 bits out until bit 0 (done) reads
   1. Bits 1 to 11 are then the fail bits: bank 0 low, bank 0 high and so
   on up to bank 3 high, then the tag table, the QP context and the fetch
   lists. A status of 0x001 is a pass.
5. After the test the block clears its contexts, lists, tags and
   scoreboard as after a reset, and raises ``req_ready``. Configure the
   QPs again before the next READ. The credit limit and the credits held
   are kept.

In the bench's ``+test=mbist`` run of run signoff-a97a59b, a test started
with READs in flight was armed at cycle 4,178 and read done at cycle
9,225, with the status polled through the TAP. ``rst_n`` clears done,
and the status then reads 0. That run and ``+test=tap`` passed on the RTL and, in
sign-off's gate-level check, on the final netlist from three random
starts and from all ones.

Spare cells and metal-only ECOs
-------------------------------

The block carries 66 groups of spare cells in its base layers, so that a
logic fix after the masks are made needs new metal masks only. Each group
holds two SDFHx1 flip-flops, two NAND2xp5, two NOR2xp33, an XOR2xp5, an
XNOR2xp5, two INVx1, an INVx2, an AOI21xp33, an OAI21xp33, an OAI22xp33,
an AO22x1, a BUFx2, a BUFx4 and a TIEHIx1, all RVT, and two TIELOx1 that
tie every spare input low. Outputs are open. The instances are named
``spare_NN_kindK`` (for example ``spare_29_buf0``), stand fixed in two
rows, and are ``dont_touch`` except the flip-flops. The spare flip-flops
are on no scan chain and their clock pin is tied low, so the scan
description lists them as unscanned. Every logic cell of release 1.7 lies
within 35.7 um of a free spare of each type (34.1 um in release 1.5).

``make spare-inventory`` lists the free spares of each type nearest a
point (``AT="x y"`` in um) or an instance (``NEAR=name``) of the finished
layout, or, with neither, every type with its count and the largest
distance from a logic cell. ``runs/spare-groups.png`` shows the groups.

An ECO may change the metal layers M1 to M7 and the vias V1 to V6. V7 to
M9 carry the supply grid and stay as they are, and so do every cell, its
place and the fill. The make targets of the steps below are those of
commit fb43588 (release 1.6), whose makefile includes them. In later
commits they stand in ``tools/eco/host_error_count.mk``, outside the
build, and an ECO on release 1.7 needs them included again and its base
commit set to 3beb9b5. You make one in four steps:

1. Rebuild the base release from its commit (``make layout-final``). The
   ECO starts from that variant's final database.
2. Write a patch, one edit a line: ``net NAME`` makes a net, ``connect
   INSTANCE/PIN NET`` takes the pin off its net (a spare's off its tie
   net) and onto NET, and ``disconnect INSTANCE/PIN`` leaves it open.
   Every line is checked before the first edit, and an unknown
   instance, pin, net or keyword stops the stage.
3. Run ``make layout-eco-metal FLOW_VARIANT=name ECO_BASE=base
   ECO_PATCH=file``. It routes the touched nets again, then writes the
   final report, the GDS and the route check under the new variant.
4. Judge it with ``signoff run signoff/rre.eco.toml -D variant=name -D
   base=base``, whose ``[frozen]`` section holds the placement, the base
   layers, pins, pin order, outline, clock tree and the supply layers to
   the base's final DEF. An ECO that clocks a spare flip-flop adds a sink
   to the clock tree, so it must enable the commented ``except`` entry
   for the spare flip-flops, with its reason. A functional fix also
   needs the new RTL synthesized as ``files.synth``, so that ``equiv``
   compares against it.

For a functional change, ``make eco`` does steps 1 to 3 from files that
stand under ``eco/NAME``: the base commit, the RTL and bench patches that
it applies to a copy and synthesizes (the configuration's
``files.synth``), and a gate description, one spare a line, from which
``scripts/eco_patch.py`` writes the patch. It stops when an input of the
base differs from the base commit's, and ``make eco-drc`` runs the flow's
DRC deck on the tiles around the changed wires against the same tiles of
the base. Release 1.6 was made so, with its own configuration
``signoff/rre.host_error_count.toml``. It uses 66 logic spares and 8
flip-flops in groups 03, 04, 05, 15, 16, 17, 28 and 29 (runs/eco-host-error-count.rst)
and leaves 1,114 spares free, so ``make spare-inventory`` on its final DEF
gives the next ECO's nearest free spares.

A dry run on the layout of release 1.5 put ``spare_29_buf0`` into a net
off the critical paths (``eco/dry_run.patch``). The stage took 98 s, and
sign-off passed ``frozen``, ``equiv``, ``routing``, ``slack``, ``drc``
and ``lvs`` on it (runs/spares-and-clock.rst). A patch that resizes a
base cell (``eco/moved_cell_probe.patch``) fails ``frozen`` on its base
layers.

Known misses
------------

Release 1.7 (commit 3beb9b5, run signoff-3beb9b5) has no open item in
signoff/pending: the routed layout fills 57.7% of the core, inside 54%
within 4 points, and the placed count of 68,973 lies within the
specification's planned size of about 68,000. Some margins are thin. The
clock insertion is 328.1 ps at the slow corner, 21.9 ps inside the
350 ps limit and 3.1 ps over the 325 ps that the tree aims at. Setup at
the slow corner has 26.0 ps and hold at the fast corner 13.3 ps. The
power ratio is 1.157 against at least 1.15. The top level has 0.57% of
the 3% IR budget on VSS, and losing the VSS bump at (126.3, 73.7) um
takes the block alone over the 3% at 1.25 times the virus power (run
bump-out-3beb9b5).

None of these changes what the top level must do beyond connecting
every bump. The block's outline, pins, timing and power are those given
above.
