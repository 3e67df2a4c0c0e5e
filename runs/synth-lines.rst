Synthesis with separate reorder buffer lines
============================================

The sustained draws with spread host latencies missed 0.95 beats a cycle
because each of the 96 tags was also the reorder buffer line of its
fetch, and a line waits for slower fetches ahead of it. Commit 1bdfe10
gave the fetches 128 lines apart from the 96 tags, and commit ebd98b5
paced fetch issue to one beat a cycle. This record covers ``make synth``
and ``make equiv`` on commit ebd98b5, against the same command on the commit before the
change (11e4861), and a trial at 112 lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - 11e4861, 96 tags as lines
     - 112 lines
     - ebd98b5, 128 lines
   * - Cells
     - 53,062
     - 60,794
     - 65,483
   * - Registers
     - 16,527
     - 18,699
     - 19,772
   * - Clock gates
     - 408
     - 552
     - 600
   * - Standard cell area
     - 8,654 um2
     - 9,904 um2
     - 10,595 um2
   * - Estimate of the layout (FLOW-040)
     - met, 0 ps to spare
     - met, 2 ps to spare
     - met, 4 ps to spare
   * - Worst slack, ideal clocks and unbuffered nets
     - -913 ps
     - not read
     - -1,079 ps
   * - TNS, same view
     - -1,047 ns
     - not read
     - -2,627 ns

The lines add about 290 cells each, and the fill's registers for each tag
(next slot, last slot and line) most of the rest. Each line has three
clock gates and each tag two, so the clock gates rise by 192. The latest path of the
estimate (FLOW-046) runs from ``u_core.u_drain.second_tag[1]`` to
``u_core.u_drain.chain_ready``, where it ran from
``u_core.u_scheduler.oldest_sequence[4]`` to the same register before.

::

  Note: [FLOW-040] 65483 cells, 19772 of them registers, area 22909.5; the clock of 943 ps is met with 4 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
  Note: [FLOW-046] the latest path runs from u_core.u_drain.second_tag[1]$_DFF_P_/QN to u_core.u_drain.chain_ready$_DFF_P_/D

In the ideal view the worst endpoints are again those behind fetch
issue's allocation, which now also gates the fill's registers of every
tag: ``u_core.u_lists.u_append_queue.entries[0][5]`` at -1,079 ps and
``u_core.u_tag_state.g_tag[0].tag_packet_head[5]`` at -939 ps (-913 and
-796 ps before), and ``u_core.u_tag_alloc.in_use[58]`` at -235 ps (-39 ps
before). These nets are buffered in the layout, which the estimate
counts.

``make equiv`` proves the netlist equal to the RTL in 2 minutes
(``Verdict: EQUIVALENT (exit 0)``, with the 11 macros compared at their
pins and the two unknown values of the RTL taken as don't care). Not run
on this netlist: the netlist testbench runs and any layout. The outline was fixed at RTL freeze for
53,059 cells, so the placed utilization will rise above the 57.2% of the
last routed layout.
