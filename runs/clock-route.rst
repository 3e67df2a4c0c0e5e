Clock tree, repair and routing
==============================

The placement of the run place-congestion was taken through the clock
tree, repair, global and detailed routing, fill and GDS with ``make
layout-final``. This record covers the two clock trees that were built,
and the routed result.

Trunk with taps of equal load
-----------------------------

The first tree followed the plan literally (kept outside the flow). The
sinks of ``clk`` were split west to east into eight groups of equal load,
counting each clock gate with its registers. A tap buffer stood at the
middle of each group, a trunk of BUFx16f buffers at double width and
spacing on M6 and M7 drove the taps from the middle of the strip, and two
feed buffers brought the clock from the east edge. The tree builder then
built local trees with ``-clk_nets`` on the tap nets, the 24 gated nets
and ``tck``. The local trees came out at 2 to 13 ps of skew each, but the
builder does not balance gated branches against the tap trees when given
the nets, so the registers lay far apart::

   Clock clk   247.98 min  718.95 max  470.97 skew
   latest  u_core.u_rob.u_rob_bank2.g_entry[0].data[228]$_DFF_P_/CLK

The gated write buffers of the banks (264 registers each, 40% of all
registers) added their gate and a tree of their own below a tap. Moving
the gates next to their registers shortened those trees but left the
skew over 300 ps, and ``repair_clock_tree -max_skew 50`` gained nothing
(297 ps before and after). The taps themselves fell between x = 159 and
295 um, because 85% of the registers lie in the central column.

Tree from the builder, with the trunk ruled afterwards
------------------------------------------------------

The flow now lets the builder balance the whole clock
(``flow/clock_tree.tcl`` before it, ``flow/cts_repair.tcl`` after it):

* clock wires estimated on M5 (``set_wire_rc -clock -layer M5``),
* the 12 macro clock pins taken off the clock before the tree, so that
  the builder makes no macro tree of its own,
* each clock gate moved to the middle of its registers (up to 170 um),
* SLVT buffers, a BUFx24 root, 50 ps of skew allowed,
* after the tree, each macro clock pin given a copy of the nearest leaf
  buffer of the ungated register tree, on that buffer's input net, so it
  is clocked at the registers' depth,
* every net of the tree that drives only buffers (136 nets, the trunk from
  the east edge and its branches) given a rule of double width and
  spacing on M6 and M7, and kept on those layers in global routing,
* the constraints read again with the tree built, then setup and hold
  repaired at both corners.

Hanging each macro pin straight onto the nearest ungated leaf net put up
to 67 um of wire behind it (bank 3), and the latest macro pin then had
465 ps of insertion. The copy of the leaf buffer brought it to 349 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion at the slow corner, registers (builder's estimate)
     - 296 to 319 ps
   * - Skew at the slow corner (builder's estimate)
     - 22 ps
   * - Latest clock pin with the 5% late derate
     - 349 ps (``u_tag_table`` read clock)
   * - Skew between registers, derates included
     - 67 ps
   * - Tree depth (buffers) at the registers
     - 8 to 9
   * - Port registers about their own mean arrival
     - -10.1 to +10.5 ps (859 registers)
   * - ``tck`` insertion and skew
     - 158 to 159 ps, 1.3 ps

The clock gates are reached up to 139 ps before their registers, so the
skew that the timer reports over all clock pins, gate pins included, is
160 to 190 ps. Sign-off's own measures of skew and port skew have not been
run on this layout.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
     - Final (extracted)
   * - Setup WNS, worst corner (slow)
     - +6.2 ps
     - +15.2 ps
     - +17.6 ps
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Setup WNS, fast corner
     - +225.7 ps
     - not split
     - not split
   * - Hold WNS, worst corner (fast)
     - +5.5 ps
     - +7.9 ps
     - +5.6 ps
   * - Global-route overflow
     -
     - 3 tracks
     -
   * - Router violations
     -
     -
     - 3 (M4, at a pin of ``u_tag_table``)
   * - Antenna violations
     -
     - 0
     - 0
   * - Standard cells (no fill)
     -
     - 84,476
     - 84,476
   * - Utilization (cells and macros over the core)
     - 56.2%
     - 57.4%
     - 57.4%

Routing used M2 to M7 only. The router ended with three markers, one
end-of-line and two spacing faults on M4, all on net ``_040755_`` where it
enters a pin of ``u_tag_table`` beside a VSS rail. The run before it,
on the tree that hung the macros straight on leaf nets, routed with none.
No ECO stage was written yet to clear them.


Hold repair after the tree added about 6,300 buffers, mostly on scan
inputs (SI) and on the data of the bank write buffers, whose gated trees
end later than the registers that feed them. Global routing repair added
2,020 more. The final layout holds 9,677 repair buffers and 5,635 repair
inverters among 84,476 cells. From CTS to GDS took 2 min 51 s on 8
threads.

Not checked
-----------

Sign-off has not been run on this layout, so the slacks are the flow's
own, from estimated and global-route parasitics, with the SRAMs on their
typical views. Clock-pin slew at the typical corner was not measured
(the builder's largest slew at the slow corner is 44 ps).
