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

The first table gives release 1.7, from run signoff-3beb9b5 (a clean
clone of commit 3beb9b5) and run bump-out-3beb9b5. Every later figure
comes from run signoff-a97a59b, the whole sign-off run of release 1.5 (a
clean clone of commit a97a59b), unless a table names another run, and was
not measured again on release 1.7. The macros have a typical Liberty view
only, so their power, and the IR drop that rests on it, are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - virus power, typical corner, extracted wires
     -
     - 75.4 mW
   * - rail power at 1.25 times the virus power
     -
     - 94.2 mW, 135 mA in each rail
   * - static IR drop, VDD
     - at most 2.4%
     - 1.70% (11.9 mV)
   * - static IR drop, VSS
     - at most 2.4%
     - 1.94% (13.6 mV)
   * - the same at 1.25 times the virus power
     - at most 3%
     - 2.13% (VDD) and 2.43% (VSS)
   * - VDD with its bump nearest the worst pin left out (run bump-out-3beb9b5)
     - none, for the top level
     - 2.14% (15.0 mV)
   * - VSS with its bump nearest the worst pin left out (run bump-out-3beb9b5)
     - none, for the top level
     - 2.43% (17.0 mV)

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
   * - spare flip-flops, clock pin tied low
     - 132
     - 0
     - 0
   * - all
     - 15,259
     - 10,943
     - 0.127

The virus run's standard-cell power is 1.161 times that of the sustained
run (28.27 against 24.36 mW), against at least 1.15 (1.159 in release 1.4
and 1.189 in release 1.3). The register cuts of release 1.4 took 2.48 mW
from the virus run and 1.47 mW from the sustained run. The clock tree and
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
     - 15.21
     - 14.49
     - 12.49
   * - clock tree
     - 10.38
     - 8.24
     - 8.23
   * - logic
     - 12.79
     - 5.55
     - 3.64
   * - total
     - 74.78
     - 64.05
     - 60.12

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

At 1.25 times the virus power each rail carries 93.5 mW, or 134 mA at
0.7 V, which is about 14.8 mA a bump when the nine bumps of a rail share
it evenly.

IR drop maps
------------

The maps show the worst drop among the cell and macro supply pins in
each 2 um square, on a scale that ends at the 2.4% limit. The macros are
grey, the bumps of the rail are solid squares with their source points,
and the other rail's bumps are dashed. The star marks the worst pin.

.. figure:: ../runs/ir-VDD.png

   VDD, run signoff-a97a59b.

.. figure:: ../runs/ir-VSS.png

   VSS, run signoff-a97a59b.

The drop is highest at (305, 43) um, by the QP lists and the tag table,
where 27 to 36 um separate the worst pins from the nearest bump of each
rail, and next at the north edge of the central column, under the
``axi_`` pins. The worst instances of each rail, with fill and decap
cells left out:

.. list-table::
   :header-rows: 1

   * - Rail
     - Instance
     - Place (um)
     - Drop (mV)
     - Nearest bump of the rail
   * - VDD
     - ``clock_macro_pin_u_core_u_tag_table_u_macro_rclk``
     - 305.0, 42.9
     - 13.98
     - (325.1, 23.7), 27.7 um
   * - VDD
     - ``clock_macro_pad_2575``
     - 304.4, 42.9
     - 13.14
     - 28.2 um
   * - VDD
     - ``clkbuf_leaf_89_clk``
     - 151.7, 94.8
     - 12.93
     - (173.9, 73.7), 30.6 um
   * - VDD
     - ``load_slew45013``
     - 157.4, 94.8
     - 12.88
     - 26.7 um
   * - VSS
     - ``clkbuf_1_0_0_clk``
     - 304.9, 43.2
     - 13.74
     - (274.7, 23.7), 36.0 um
   * - VSS
     - ``clock_macro_pin_u_core_u_tag_table_u_macro_rclk``
     - 305.0, 43.2
     - 13.74
     - 36.1 um
   * - VSS
     - ``load_slew44851``
     - 157.9, 95.0
     - 13.43
     - (126.3, 73.7), 38.1 um
   * - VSS
     - ``u_core.u_fill.beat_data[154]$_DFF_P_``
     - 157.4, 94.5
     - 13.41
     - 37.4 um

The hot spot at (305, 43) is a cluster of clock cells. The trunk buffer
``clkbuf_1_0_0_clk`` stands there, and the macro clock branches to bank
2's two macros and the QP lists stand beside it with their chains of 15
SLVT BUFx2, three delay cells and three BUFx12f, as the clock repair
places a branch beside its trunk's driver. The tag table's clock pins,
on the macro's west edge, have their pin buffers there as well. Every
one of them switches in every cycle. In release 1.4 the branches were
made of HB delay cells, and the worst pins lay at the south edge of the
central column (VDD, 1.83%) and low in bank 1's channel (VSS, 1.92%).
The second place, under the ``axi_`` pins, holds a leaf buffer of the
clock tree and the fill's beat registers, which the complemented data
toggle in every cycle.

Macro row
---------

No local strap or via was added for this layout, because no part of the
macro row reaches the limit. The supply pins of the macros themselves
drop 2.6 to 5.8 mV on VDD and 2.9 to 7.9 mV on VSS (the tag table is the
highest on both). The worst pin within 10 um of any ROB macro drops
9.0 mV on VDD, at bank 2's west macro, and 10.6 mV on VSS, at bank 1's
east macro. The block's worst pins, the clock cells at (305, 43), lie
within 10 um of the tag table and the QP lists, at 2.00% against 2.4%.
The grid would hold the limit up to about 90 mW of virus power with
every bump in place, if the current kept its present distribution. If a
later workload or layout brings a hot spot over the limit, clear it with
M8 and M9 reinforcement or by spreading the clock buffers there, never
by lowering the activity, and close timing again afterwards. The
cluster at (305, 43) is the first place to spread: the clock repair
could stand each macro branch's buffers along its wire rather than
beside the trunk's driver.

One bump left out
-----------------

The top level may lose a bump or a bump connection. To see what one lost
bump costs, sign-off's own ``ir`` check was run on a copy of the
configuration without the bump of each rail that lies nearest that rail's
worst pin (run bump-out-a97a59b). The copy is written at run time by
``scripts/ir_bump_out.py``, because the IR workload is fixed in the locked
limits file and an included file cannot replace the sources.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump left out
     - Drop with all bumps
     - Drop without it
   * - VDD
     - (325.1, 23.7), 27.7 um from the worst pin
     - 2.00% (14.0 mV)
     - 2.41% (16.9 mV), at the same pin
   * - VSS
     - (274.7, 23.7), 36.0 um from the worst pin
     - 1.96% (13.7 mV)
     - 2.48% (17.3 mV), at the same pin

Without its bump each rail drops just over 2.4% at the virus power, so
the copy's ``ir`` check failed on both rails. Both worst pins stay in the
clock cluster at (305, 43), which lies between the two bumps left out.
Run bump-out-1503d43 of release 1.4 failed on VDD alone (2.41% and
2.09%), run bump-out-5dc3bef of release 1.3 passed on both rails (2.11%
and 2.35%), and run bump-out-84dfc51 of release 1.2 had failed on VSS
with 2.51%. This figure is for the top level's planning, and not a
target of the block.

Top-level budget
----------------

The 3% limit holds for the drop from the package to the transistor, so
the top level's drop in the bump, package and top grid adds to the
block's. As built, the block takes 2.50% on VDD at 1.25 times the virus
power, which leaves 0.50% (3.5 mV) of the 3% for the top level at 134 mA
a rail. With the VDD bump at (325.1, 23.7) lost, the block alone takes
3.02% at 1.25 times the virus power, and with the VSS bump at
(274.7, 23.7) lost, 3.10%, both over the 3% with nothing left for the
top level. The top level must therefore connect every bump over the
block, and you must budget its own drop within 0.50%, counted at the
bumps over this block. Both figures are estimates, because the macros'
power rests on their typical views.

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

   IR_RUN=signoff-a97a59b scripts/ir_report.sh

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
