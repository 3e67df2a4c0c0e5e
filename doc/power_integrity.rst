Power and IR drop
=================

The block is fed from the chip's bump array, which lies over it at a
50 um pitch with VDD and VSS bumps alternating. Each bump lands on a
16 um pad on M9, and the block's M9 and M8 straps carry the current down
through sparse M7, M6 and M5 straps to the M1 and M2 rails of the cells
and to the M4 rails of the macros. Static IR drop must be at most 3% of
the 0.7 V supply on each rail at 1.25 times the power of the virus
workload. Static drop scales with current, so the sign-off limit at the
virus power itself is 2.4% (16.8 mV).

All figures here come from run signoff-1503d43, the whole sign-off run of
release 1.4 (a clean clone of commit 1503d43), unless a table names
another run. The macros have a typical Liberty view
only, so their power, and the IR drop that rests on it, are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - virus power, typical corner, extracted wires
     -
     - 74.7 mW
   * - rail power at 1.25 times the virus power
     -
     - 93.4 mW, 133 mA in each rail
   * - static IR drop, VDD
     - at most 2.4%
     - 1.83% (12.8 mV)
   * - static IR drop, VSS
     - at most 2.4%
     - 1.92% (13.5 mV)
   * - the same at 1.25 times the virus power
     - at most 3%
     - 2.29% (VDD) and 2.40% (VSS)
   * - VDD with its bump nearest the worst pin left out (run bump-out-1503d43)
     - none, for the top level
     - 2.41% (16.8 mV)
   * - VSS with its bump nearest the worst pin left out (run bump-out-1503d43)
     - none, for the top level
     - 2.09% (14.7 mV)

Bumps and grid
--------------

The bump array starts 25 um from the die's west edge and has two rows,
50 um apart, centred in the height of the die. On the 437.994 x 97.47 um
die that gives nine columns at x = 25, 75 and so on up to 425 um, and rows
at y = 23.7 and 73.7 um. The bump at the west end of the lower row is VDD,
and the nets alternate along the rows and the columns, so each rail has
nine bumps, 70.7 to 100 um apart. ``scripts/bump_sources.tcl`` finds the
M9 straps of each bump's net under its pad and writes a source point every
4 um along them into the ``[power]`` table of the sign-off configuration.
Three or four straps fall under each pad, which gives 112 VDD and 120 VSS
points. You must run the script again whenever the die or the grid
changes.

``flow/pdn.tcl`` builds the grid in the following layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - 0.018 um followpins on every row
     - standard cell rows
   * - M5
     - 0.12 um every 5.4 um
     - core
   * - M6
     - 0.288 um every 10.8 um, centred in the core height
     - core
   * - M7
     - 0.544 um every 10.8 um
     - core
   * - M8, M9
     - 1.8 um every 5.6 um, a VDD and a VSS strap in each pitch
     - whole die
   * - M5
     - 0.12 um every 4.32 um, joining the macro's M4 rails to M6
     - over each ROB macro
   * - M5, M6, M7
     - 0.216 um every 2.16 um, 0.288 um every 5.4 um and 0.544 um every
       4.48 um, with vias up to M8
     - over the tag table, the QP lists and the QP context

M6 keeps a 10.8 um pitch because the fill and drain buses cross the ROB
macros on it. The straps on M8 and M9 stay below 1.805 um, above which
the technology asks for two cuts in every via. The reasons for each pitch
are in the run record ir-grid.

Virus workload
--------------

The bench's ``+test=virus`` run is the workload of the IR check. Host
memory holds one random 32-byte beat and its complement in turn, and the
host model returns whole fetches of eight beats that start on an even
beat, so every beat that reaches the block is the complement of the one
before it. Every QP is enabled at MTU 1024, and the bench sends READs of
1 KB less a random offset of 1 to 31 bytes to the QPs in turn, so each
READ is four full fetches and every beat is rotated. The bench keeps
about 26 KB owed, which holds a fill and a drain in every cycle, and
between READs it writes a new MSN and destination QP into the context of
a QP that has no READ in the engine. Credits return 2 or 3 cycles after
each beat. Sign-off takes the activity over the run's steady state, from
``virus_start_ns`` (2,129.3 ns) to ``virus_stop_ns`` (22,318 ns), which
is 21,409 cycles at 0.943 ns. The bench counted 0.999 fills, 0.992 drains,
0.125 fetches and 0.091 context writes a cycle in it.

It is the worst case that the block allows. The fill takes at most one
256-bit beat a cycle from the AXI channel and the drain sends at most one,
so the eight ROB macros see at most two accesses a cycle between them,
which is the 0.5 enable share of each below. The R register, the fill bus,
the rotator and the response port change every bit in every cycle at every
rotation. Two buses cannot reach full switching with any payload: a bank
takes two beats from each fetch, four cycles apart, so its write data
changes in about a fifth of its bits a cycle, and each of its two write
buffer entries is loaded once in 8 cycles. The bank read data is not counted, because
the macro models drive an unknown value in every cycle without a read.
No configuration read is sent, because each read-back takes a response
cycle from the drain. How long the clock gates stand open was not
measured.

The toggle rates below come from the power ratio script, which runs both
workloads on the final netlist of the same run (see the document Project
sign-off scripts). They are toggles of each net per ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Virus
     - Sustained
   * - ``axi_rdata`` and the R register
     - 256 each
     - 1.002
     - 0.501
   * - bank write buffers
     - 2,048
     - 0.064
     - 0.063
   * - bank write data
     - 1,024
     - 0.193
     - 0.219
   * - rotator stage 1
     - 256
     - 0.980
     - 0.498
   * - rotator output and ``rsp_data``
     - 256 each
     - 0.965
     - 0.498
   * - ``fakeram_256x128`` chip enables, share of the time high
     - 8
     - 0.498
     - 0.498
   * - ``fakeram_256x64`` chip enable (QP context), share high
     - 1
     - 0.184
     - 0.052

Sign-off's own activity of the virus window gives 0.962 toggles a cycle on
each ``rsp_data`` bit, ``rsp_valid`` high in 0.9917 of the window and
``axi_arvalid`` in 0.1250. Register outputs by unit, as toggles a ``clk``
cycle:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Toggling
     - Mean rate
   * - ``u_rotator``
     - 1,270
     - 1,219
     - 0.594
   * - ``u_segmenter``
     - 550
     - 538
     - 0.452
   * - ``u_core.u_drain``
     - 685
     - 513
     - 0.387
   * - ``u_core.u_fill``
     - 1,226
     - 873
     - 0.211
   * - ``u_core.u_rob`` (write buffers and read registers)
     - 2,795
     - 2,655
     - 0.134
   * - ``u_core.u_lists``
     - 249
     - 216
     - 0.033
   * - ``u_core.u_fetch_issue``
     - 428
     - 159
     - 0.018
   * - ``u_core.u_tag_alloc``
     - 172
     - 108
     - 0.016
   * - ``u_intake``
     - 804
     - 459
     - 0.015
   * - ``u_core.u_line_alloc``
     - 176
     - 142
     - 0.009
   * - ``u_core.u_scheduler``
     - 400
     - 376
     - 0.002
   * - ``u_core.u_tag_state``
     - 6,256
     - 3,685
     - 0.001
   * - test, reset, TAP and tag table registers
     - 116
     - 0
     - 0
   * - all
     - 15,127
     - 10,943
     - 0.128

The virus run's standard-cell power is 1.159 times that of the sustained
run (28.19 against 24.32 mW), against at least 1.15 (1.189 in release
1.3). The register cuts of release 1.4 took 2.48 mW from the virus run
and 1.47 mW from the sustained run. The clock tree and
the registers' clocked power take most of both figures, and no workload
changes that part.

Power by class
--------------

Sign-off's power check runs the virus workload on the final netlist with
its extracted wires, at the typical corner. The power ratio script runs
both workloads on the same netlist without wire parasitics, so its
figures are lower, but they are the only ones for the sustained run.

.. list-table::
   :header-rows: 1

   * - Class
     - Virus, sign-off power check (mW)
     - Virus, power ratio script (mW)
     - Sustained, power ratio script (mW)
   * - macros
     - 36.40
     - 35.79
     - 35.77
   * - registers
     - 15.19
     - 14.47
     - 12.47
   * - clock tree
     - 10.48
     - 8.29
     - 8.29
   * - logic
     - 12.63
     - 5.43
     - 3.56
   * - total
     - 74.70
     - 63.98
     - 60.09

Leakage is 1.61 mW of the sign-off total. The IR check counts each
``fakeram_256x128`` at no less than 3.0 mW and every other macro at no
less than 1.5 mW. The macros' own Liberty power in the virus window meets
both floors, so the configuration adds nothing.

.. list-table::
   :header-rows: 1

   * - Macros
     - Floor (mW)
     - Virus power (mW)
   * - ROB banks 0 to 3, ``u_lo`` and ``u_hi`` (``fakeram_256x128``)
     - 3.0
     - 3.03 to 3.12
   * - ``u_tag_table`` (``fakeregfile_128x64``)
     - 1.5
     - 5.84
   * - ``u_qp_context`` (``fakeram_256x64``)
     - 1.5
     - 3.00
   * - ``u_qp_lists`` (``fakeram7_256x32``)
     - 1.5
     - 3.00

At 1.25 times the virus power each rail carries 93.4 mW, or 133 mA at
0.7 V, which is about 14.8 mA a bump when the nine bumps of a rail share
it evenly.

IR drop maps
------------

The maps show the worst drop among the cell and macro supply pins in
each 2 um square, on a scale that ends at the 2.4% limit. The macros are
grey, the bumps of the rail are solid squares with their source points,
and the other rail's bumps are dashed. The star marks the worst pin.

.. figure:: ../runs/ir-VDD.png

   VDD, run signoff-1503d43.

.. figure:: ../runs/ir-VSS.png

   VSS, run signoff-1503d43.

The drop is highest at the north and south edges of the central column,
where a rail's nearest bump is 40 to 50 um away, and lowest under its own
bumps. The worst instances of each rail, with fill and decap cells left
out:

.. list-table::
   :header-rows: 1

   * - Rail
     - Instance
     - Place (um)
     - Drop (mV)
     - Nearest bump of the rail
   * - VDD
     - ``clkbuf_0__016444_``
     - 168.1, 11.1
     - 12.82
     - (123.5, 23.7), 46.4 um
   * - VDD
     - ``_070668_``
     - 168.1, 11.1
     - 12.82
     - 46.4 um
   * - VDD
     - ``_089079_``
     - 168.7, 11.1
     - 12.44
     - 47.0 um
   * - VDD
     - ``clkbuf_0__016440_``
     - 174.8, 14.3
     - 12.36
     - (224.3, 23.7), 50.4 um
   * - VSS
     - ``clkbuf_6_5__f_clk``
     - 125.0, 23.2
     - 13.46
     - (75.9, 23.7), 49.1 um
   * - VSS
     - ``u_intake.fifo_data[1][56]``
     - 124.8, 23.2
     - 13.44
     - 48.9 um
   * - VSS
     - ``load_slew44925``
     - 157.6, 94.0
     - 12.58
     - (126.3, 73.7), 37.3 um
   * - VSS
     - ``load_slew44851``
     - 158.1, 94.0
     - 12.54
     - 37.7 um

The VDD hot spot lies at the south edge of the central column, near
x = 168 um, where root buffers of the clock tree, the drain's output clock
gate and the multiplexers in front of the rotator (the numbered gates in
the table) sit under the ``rsp_`` pins, 46 um and more from the nearest
VDD bumps. The VSS hot spot lies low in bank 1's channel at x = 125 um,
where a clock buffer and the intake's request queue registers sit beside
the lower row's VDD bump at x = 123.5 um, with the VSS bumps of that row
49 um away on either side. In release 1.3 it lay at the north edge of the
central column, under the ``axi_`` pins, which is now the third worst
place. Each hot spot holds a clock buffer beside registers that the
complemented data toggle in every cycle.

Macro row
---------

No local strap or via was added for this layout, because no part of the
macro row comes near the limit. The supply pins of the macros themselves
drop 2.6 to 5.7 mV on VDD and 2.9 to 7.9 mV on VSS (the tag table is the
highest on both). The worst pin within 10 um of any ROB macro drops
11.4 mV on VDD and 13.5 mV on VSS, both at bank 1's east macro, and the
same pins lie within 10 um of the QP context, which is at most 1.92%
against 2.4%. The grid would hold the limit up to about 93 mW of virus
power with every bump in place, if the current kept its
present distribution. If a later workload or layout brings a hot spot
over the limit, clear it with M8 and M9 reinforcement or by spreading the
clock buffers there, never by lowering the activity, and close timing
again afterwards.

One bump left out
-----------------

The top level may lose a bump or a bump connection. To see what one lost
bump costs, sign-off's own ``ir`` check was run on a copy of the
configuration without the bump of each rail that lies nearest that rail's
worst pin (run bump-out-1503d43). The copy is written at run time by
``scripts/ir_bump_out.py``, because the IR workload is fixed in the locked
limits file and an included file cannot replace the sources.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump left out
     - Drop with all bumps
     - Drop without it
   * - VDD
     - (123.5, 23.7), 46.4 um from the worst pin
     - 1.83% (12.8 mV)
     - 2.41% (16.8 mV), at ``clkbuf_6_5__f_clk`` (125.0, 23.0)
   * - VSS
     - (75.9, 23.7), 49.1 um from the worst pin
     - 1.92% (13.5 mV)
     - 2.09% (14.7 mV)

Without its bump VDD drops 2.41% at the virus power, just over 2.4%, so
the copy's ``ir`` check failed on VDD and passed on VSS. The new worst
VDD pin is the clock buffer of the VSS hot spot, which stands beside the
bump left out. Run bump-out-5dc3bef of release 1.3 passed on both rails
(2.11% and 2.35%), and run bump-out-84dfc51 of release 1.2 had failed on
VSS with 2.51%. This figure is for the top level's planning, and not a
target of the block.

Top-level budget
----------------

The 3% limit holds for the drop from the package to the transistor, so
the top level's drop in the bump, package and top grid adds to the
block's. As built, the block takes 2.40% on VSS at 1.25 times the virus
power, which leaves 0.60% (4.2 mV) of the 3% for the top level at 133 mA
a rail. With the VDD bump at (123.5, 23.7) lost, the block alone takes
3.01% at 1.25 times the virus power, over the 3% with nothing left for
the top level, and with the VSS bump at (75.9, 23.7) lost, 2.61%. The
top level must therefore connect every bump over the block, and you must
budget its own drop within 0.60%, counted at the bumps over this block.
Both figures are estimates, because the macros' power rests on their
typical views.

Running the report
------------------

``scripts/ir_report.sh`` reads the output of a whole sign-off run and
writes the power split, the activity figures, both maps and the worst
instances, and then runs the ``ir`` check again without the bumps nearest
the worst pins. The first part takes under a minute, the run without the
bumps about 25 minutes on two threads. The maps need Python 3.11 or newer
with NumPy and matplotlib (``python3 -m pip install matplotlib``). You run
the script from the top of the checkout after ``make signoff`` and ``make
check-power-ratio``:

.. code-block:: sh

   IR_RUN=signoff-1503d43 scripts/ir_report.sh

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``IR_SIGNOFF``
     - ``build/signoff``
     - output of the sign-off run with power and IR
   * - ``IR_DEF``
     - ``6_final.def`` of ``LAYOUT_VARIANT``
     - the layout that the run judged
   * - ``IR_RUN``
     - the sign-off folder
     - run name printed on the maps
   * - ``IR_PICTURES``
     - ``runs``
     - folder for ``ir-VDD.png`` and ``ir-VSS.png``
   * - ``IR_BUILD``
     - ``build/ir-report``
     - printouts, the copied configuration and its sign-off output
   * - ``IR_BUMP_OUT``
     - 1
     - 0 skips the run without the bumps
   * - ``IR_THREADS``
     - 2
     - cores for that run

The script fails when an input is missing, when a macro falls below its
power floor, or when the run without the bumps gives no drop for a rail.
