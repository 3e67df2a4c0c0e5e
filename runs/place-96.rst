Placement of the 96-tag netlist
===============================

Synthesis moved to ``TAG_COUNT`` 96, which gave 61,148 cells with 16,309
registers. That netlist was placed with ``make layout-place
layout-report`` on the same flow as the run place-repair, with no change
of settings.

.. image:: place-96.png
   :alt: placed layout of the 96-tag netlist

The outline script counted 10,331 um2 of cells (flip-flops at the area of
their scan twins) and 12,570 um2 of macros, and sized the die to
443.39 x 98.28 um (4.51:1, 356 rows). The channels and both ends stay at
their 18 um minimum and the central column is 174.4 um wide. The swap made
16,271 scan flops, and the stitch made eight chains of 2,032 to 2,035
flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 tags (place-repair)
     - 96 tags
   * - Die
     - 464.08 x 103.14 um
     - 443.39 x 98.28 um
   * - Utilization
     - 55.9%
     - 55.8%
   * - WNS, slow corner
     - +39.0 ps
     - +61.0 ps
   * - TNS, slow corner
     - 0
     - 0
   * - Hold WNS, fast corner, ideal clocks
     - +4.2 ps
     - -7.9 ps
   * - Global-route overflow
     - 104 tracks
     - 204 tracks (M4 117, M6 49, M2 38)
   * - Most nets over one ROB macro
     - 581 (63%)
     - 597 (65%)

The placement met the period before the repair step, which found no
violation and took its sizing back. The worst endpoints::

     slack depth  endpoint                                                 startpoint
      61.0    24  u_core.u_fetch_issue.read_psn[23]$_DFFE_PP_/D            u_core.u_fetch_issue.read_psn[0]$_DFFE_PP_/QN
      71.7    14  u_core.u_scheduler.oldest_any_q[2]$_DFF_P_/D             u_core.u_tag_state.first_slot[105]$_DFFE_PP_/QN
      75.3    26  u_core.u_fetch_issue.prepared_fetch_count[3]$_DFFE_PP_/D u_core.u_fetch_issue.read_mtu[0]$_DFFE_PP_/QN
      75.9    19  u_core.u_rob.u_rob_bank3.u_hi.u_macro/addr_in[6]         u_core.u_drain.current_tag[0]$_DFFE_PP_/QN

The floorplan check passes every item. ``signoff run signoff/rre.toml
--early`` on the placed DEF passed lock, placement (taps, for all 68,806
cells in rows), constrained and exceptions, and failed sdc only because
the sign-off configuration does not yet list the shift and mbist modes.

Congestion
----------

The overflow doubled although the die shrank with the logic. The
congestion report lists 158 gcells, all with horizontal overflow, and all
but five of them lie in the central column between x = 200 and 260 um and
y = 20 and 100 um. The window x = 195 to 245 um above y = 30 um holds
1,997 tag state registers, 259 fill registers and about 13,500 unnamed
logic cells. The scheduler, the drain and the fill read the tag state
through 96-way multiplexers, so that is most likely their logic. Every overflowing edge
still has free tracks in the quarter that the router keeps back, so
detailed routing may clear it, but the goal of zero overflow is not met.
Padding every cell by one site in global placement lowered it only to 171
tracks (+45.6 ps), so the padding was not kept.
Keeping the drain's and scheduler's view of the current tag in local
registers, as place-first proposes for timing, would also take wires out
of this window.

Not checked
-----------

Timing is with ideal clocks and placement parasitics, and hold is left to
the clock tree stage. The SRAM paths rest on typical views with a 10%
derate.
