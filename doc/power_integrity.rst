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

All figures here come from run rebuild-33f58a9, the whole sign-off run of
the frozen layout (commit 33f58a9), unless a table names another run. The
macros have a typical Liberty view only, so their power, and the IR drop
that rests on it, are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - virus power, typical corner, extracted wires
     -
     - 64.5 mW
   * - rail power at 1.25 times the virus power
     -
     - 80.6 mW, 115 mA in each rail
   * - static IR drop, VDD
     - at most 2.4%
     - 1.30% (9.13 mV)
   * - static IR drop, VSS
     - at most 2.4%
     - 1.30% (9.08 mV)
   * - the same at 1.25 times the virus power
     - at most 3%
     - 1.63% (VDD) and 1.62% (VSS)
   * - VDD with its bump nearest the worst pin left out (run bump-out-33f58a9)
     - none, for the top level
     - 1.60% (11.2 mV)
   * - VSS with its bump nearest the worst pin left out (run bump-out-33f58a9)
     - none, for the top level
     - 1.74% (12.2 mV)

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

The bench's ``+test=virus`` run is the workload of the IR check. Every QP
is enabled at MTU 1024, and the bench sends READs of 993 to 1023 bytes at
random offsets from a 32-byte boundary to the QPs in turn, so that all 256
QPs are active. Each READ makes four fetches of eight beats, and the host
model returns whole fetches in random order after 200 to 600 cycles. That
keeps a fill and a drain in every cycle, in different banks, with random
payload and a rotator shift on every beat, and allocates a tag every
eighth cycle. Sign-off takes the activity over the run's steady state,
from ``virus_start_ns`` (2,122.7 ns) to ``virus_stop_ns`` (22,311.4 ns),
which is 21,409 cycles at 0.943 ns.

It is the worst case because the block cannot move more data than this.
The fill takes at most one 256-bit beat a cycle from the AXI channel and
the drain sends at most one, so the four banks see at most two accesses
a cycle between them, which is the 0.5 accesses per macro below. The
unaligned addresses keep the rotator shifting, and random payload toggles
each data bit about every other cycle.

The table gives the figures of the activity that sign-off used in run
rebuild-33f58a9 (``scripts/ir_power.py`` reads them from the sign-off
output). The bench will print its own toggle figures in a later version of
the virus run, and this table must then be replaced by them.

.. list-table::
   :header-rows: 1

   * - Requirement of the virus run
     - Figure in the activity
   * - a fill and a drain each cycle in different banks
     - 1.000 fills and 1.000 drains a cycle (bench); each of the eight ROB
       macros enabled in 0.500 of the cycles and written in 0.250
   * - random payload
     - 0.492 toggles a cycle on each ``rsp_data`` bit
   * - a rotator shift on every beat
     - ``rsp_valid`` high in 0.9999 of the cycles, rotator registers at
       0.307 toggles a cycle
   * - a tag allocated every eighth cycle
     - ``axi_arvalid`` high in 0.1250 of the cycles (bench: 0.1250 fetches
       a cycle)
   * - all 256 QPs active
     - READs to the QPs in turn, one for each 32 beats (``req_ready`` high
       in 0.0312 of the cycles), QP context enabled in 0.094 of them

Register toggles by unit, as toggles of each register output per ``clk``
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
     - 0.307
   * - ``u_core.u_fill``
     - 554
     - 551
     - 0.235
   * - ``u_segmenter``
     - 550
     - 530
     - 0.233
   * - ``u_core.u_drain``
     - 618
     - 460
     - 0.222
   * - ``u_core.u_rob`` (write buffers and read registers)
     - 4,915
     - 4,763
     - 0.055
   * - ``u_core.u_tag_alloc``
     - 172
     - 170
     - 0.028
   * - ``u_core.u_lists``
     - 249
     - 212
     - 0.025
   * - ``u_core.u_fetch_issue``
     - 424
     - 155
     - 0.013
   * - ``u_intake``
     - 1,067
     - 481
     - 0.005
   * - ``u_core.u_tag_state``
     - 6,224
     - 3,045
     - 0.001
   * - ``u_core.u_scheduler``
     - 368
     - 295
     - 0.001
   * - test, reset and TAP registers
     - 99
     - 0
     - 0
   * - all
     - 16,526
     - 11,881
     - 0.066

Note that the virus run's standard-cell power is only 1.046 times that of
the sustained run (22.21 against 21.24 mW, power ratio script on the
layout of run rebuild-33f58a9), against the 1.15 that the requirements
ask. The sustained run already moves about one beat a cycle through the
same units. This miss is listed in signoff/pending.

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
     - 36.42
     - 35.79
     - 35.76
   * - registers
     - 12.45
     - 12.21
     - 11.92
   * - clock tree
     - 5.90
     - 4.79
     - 4.74
   * - logic
     - 9.69
     - 5.21
     - 4.58
   * - total
     - 64.46
     - 58.00
     - 57.00

Leakage is 1.53 mW of the sign-off total. The IR check counts each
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
     - 3.04 to 3.12
   * - ``u_tag_table`` (``fakeregfile_128x64``)
     - 1.5
     - 5.84
   * - ``u_qp_context`` (``fakeram_256x64``)
     - 1.5
     - 2.99
   * - ``u_qp_lists`` (``fakeram7_256x32``)
     - 1.5
     - 3.00

At 1.25 times the virus power each rail carries 80.6 mW, or 115 mA at
0.7 V, which is about 12.8 mA a bump when the nine bumps of a rail share
it evenly.

IR drop maps
------------

The maps show the worst drop among the cell and macro supply pins in
each 2 um square, on a scale that ends at the 2.4% limit. The macros are
grey, the bumps of the rail are solid squares with their source points,
and the other rail's bumps are dashed. The star marks the worst pin.

.. figure:: ../runs/ir-VDD.png

   VDD, run rebuild-33f58a9.

.. figure:: ../runs/ir-VSS.png

   VSS, run rebuild-33f58a9.

The drop is highest between the rows of bumps, where a rail's nearest
bump is 40 to 50 um away, and lowest under its own bumps. The worst
instances of each rail, with fill and decap cells left out:

.. list-table::
   :header-rows: 1

   * - Rail
     - Instance
     - Place (um)
     - Drop (mV)
     - Nearest bump of the rail
   * - VDD
     - ``clkbuf_0__017903_``
     - 169.3, 13.2
     - 9.13
     - (123.5, 23.7), 47.0 um
   * - VDD
     - ``u_core.u_drain.beat_data[91]``
     - 169.2, 13.2
     - 9.05
     - 46.9 um
   * - VDD
     - ``clkbuf_0__017907_``
     - 164.4, 9.4
     - 8.77
     - 43.4 um
   * - VDD
     - ``u_segmenter.u_data_gate.u_icg``
     - 168.0, 13.2
     - 8.72
     - 45.7 um
   * - VSS
     - ``rebuffer15767``
     - 313.6, 8.6
     - 9.08
     - (274.7, 23.7), 41.7 um
   * - VSS
     - ``rebuffer7765``
     - 313.1, 8.6
     - 9.06
     - 41.3 um
   * - VSS
     - ``rebuffer7925``
     - 311.6, 8.6
     - 8.94
     - 39.9 um

The VDD hot spot lies in the south of the central column, where the drain
data registers and the root of the clock tree sit just south of the VSS
bump at (175, 23.7). The neighbouring VDD bumps in the lower row are 47
and 57 um away. The VSS hot spot lies just south of the tag table, which
draws 5.84 mW on 8.4 x 33.6 um, at the west edge of bank 2's west macro
and below the VDD bump at (325, 23.7).

Macro row
---------

No local strap or via was added for this layout, because no part of the
macro row comes near the limit. The supply pins of the macros themselves
drop 2.6 to 5.5 mV on VDD and 3.0 to 7.6 mV on VSS (the tag table is the
highest on both). The worst pin within 10 um of any ROB macro drops
8.6 mV on VDD (bank 2's channel at the north edge) and 9.1 mV on VSS (the
corner above), which is 1.30% against 2.4%. The grid would hold the limit
up to about 119 mW of virus power with every bump in place, if the current
kept its present distribution. If the new virus workload or the final
layout brings a hot spot over the limit, clear it with M8 and M9
reinforcement or by spreading the clock buffers there, never by lowering
the activity, and close timing again afterwards.

One bump left out
-----------------

The top level may lose a bump or a bump connection. To see what one lost
bump costs, sign-off's own ``ir`` check was run on a copy of the
configuration without the bump of each rail that lies nearest that rail's
worst pin (run bump-out-33f58a9). The copy is written at run time by
``scripts/ir_bump_out.py``, because the IR workload is fixed in the locked
limits file and an included file cannot replace the sources.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump left out
     - Drop with all bumps
     - Drop without it
   * - VDD
     - (123.5, 23.7), 47.0 um from the worst pin
     - 1.30% (9.13 mV)
     - 1.60% (11.2 mV), same instance
   * - VSS
     - (274.7, 23.7), 41.7 um from the worst pin
     - 1.30% (9.08 mV)
     - 1.74% (12.2 mV), same instance

Both rails stay within 2.4% at the virus power with one bump fewer. This
figure is for the top level's planning, and not a target of the block.

Top-level budget
----------------

The 3% limit holds for the drop from the package to the transistor, so
the top level's drop in the bump, package and top grid adds to the
block's. As built, the block takes 1.63% at 1.25 times the virus power,
which leaves 1.37% (9.6 mV) of the 3% for the top level at 115 mA a rail.
With one bump of a rail lost, the block takes 2.18% on VSS, and 0.82%
(5.7 mV) is left. You must budget the top level's own drop within those
figures, counted at the bumps over this block, and take them again from
the final layout's run.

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

   IR_RUN=rebuild-33f58a9 scripts/ir_report.sh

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
