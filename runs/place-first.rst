First placement of the full netlist
===================================

The first complete netlist (75,252 cells at 128 tags, the run
synth-first) was placed with ``make layout-place`` and ``make
layout-report`` on the floorplan of the flow scripts. The outline script
counted 12,617 um2 of cells (flip-flops at the area of their scan twins) and
12,570 um2 of macros, and sized the die to 464.08 x 103.14 um, 4.50:1, with
the core 1.08 um inside it. The netlist holds about twice the cell area
that the plan assumed, so the strip is 16% longer and 14 um taller than the
plan's 400 x 89 um. The swap put 19,472 flip-flops on ``clk`` into SDFH,
left the 8 flops of the port reset synchronizers alone, and the stitch made
eight chains of 2,434 flops each, with 257 flops kept behind the flop that
alone feeds them.

Central logic in the bank channels
----------------------------------

At a placement density of 0.55 the floorplan check failed on the M6 demand
over two inner ROB macros, and global routing of the placed design
overflowed by 7,464 tracks, 5,315 of them on M6.

::

   FAIL  m6_demand  u_core.u_rob.u_rob_bank1.u_lo.u_macro: 715 nets cross, 924 of 1312 M6 tracks usable (77%, limit 70%)
   FAIL  m6_demand  u_core.u_rob.u_rob_bank2.u_lo.u_macro: 1394 nets cross, 924 of 1312 M6 tracks usable (151%, limit 70%)
   [INFO GRT-9011] Tightest area (342.0, 4.6) (344.3, 6.8) um: 118% of what detailed routing can fill; 5.1% of the die is above 100%.

The nets over bank 2's west macro were mostly tag state registers and
their logic: the central column needs about 60% of its area, so at a
density of 0.55 the placer spread it east into the channels of banks 2
and 3, which hold only 400 um2 of cells each. Every net from such a cell
back to the central column then crossed the macro. The tightest gcell is
at the west edge of that macro.

The target density was raised to 0.68, above what the central column
needs, so that its logic stays between the small macros and the inner
ROB macros. The channels keep their own cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55
     - Density 0.68
   * - WNS, slow corner
     - -219.8 ps
     - -61.5 ps
   * - TNS, slow corner
     - -3,636 ps
     - -248 ps
   * - Failing setup endpoints
     - 123
     - 19
   * - Global-route overflow
     - 7,464 tracks (M6 5,315)
     - 149 tracks (M4 57, M6 57)
   * - Nets over bank 1 west macro
     - 715 (77%)
     - 580 (63%)
   * - Nets over bank 2 west macro
     - 1,394 (151%)
     - 506 (55%)
   * - Utilization (cells and macros over the core)
     - 56.3%
     - 56.0%

At 0.68 the floorplan check passes every item. The remaining overflow lies
within the quarter of the tracks that the router keeps back ("all have
free tracks").

Paths that the RTL must fix
---------------------------

The failing endpoints at 0.68 are all in ``u_core``: 10 in the drain, 5 in
the scheduler, 2 in fetch issue and 2 at the address pins of bank 0.
Depth counts the cells on the path.

.. list-table::
   :header-rows: 1

   * - Slack
     - Depth
     - Endpoint
     - Startpoint
   * - -61.5 ps
     - 26
     - ``u_fetch_issue.prepared_last_slot[2]``
     - ``u_fetch_issue.read_mtu[6]``
   * - -22.3 ps
     - 28
     - ``u_drain.credit_positive``
     - ``u_drain.current_tag[4]``
   * - -20.8 ps
     - 29
     - ``u_drain.follow_tag[1]``
     - ``u_drain.current_tag[4]``
   * - -15.3 ps
     - 27
     - ``u_scheduler.after_index_q[8]``
     - ``u_drain.current_tag[3]``
   * - -13.9 ps
     - 22
     - bank 0 ``u_hi.u_macro/addr_in[1]``
     - ``u_drain.current_tag[3]``

In fetch issue, the PREPARE state computes the last slot of a fetch in
one cycle: a 32-bit compare of the remaining length with the MTU selects
the packet length, a compare with the room to the next 256-byte boundary
selects the fetch size, and an adder with the address gives the slot.
Registering ``is_read_last`` (or the packet length) one state earlier
would split it.

In the drain, ``fire`` reads the current tag's last slot, packet end and
scoreboard bit through 128-way multiplexers of the tag state, and then
decides the credit count (``credit_positive``) and the next
``follow_tag``, itself a second 128-way multiplexer of ``next_tag``. The
bank address takes the same path. Keeping the current fetch's last slot,
packet end and eight scoreboard bits in local registers, loaded with
``current_tag``, would leave one multiplexer on these paths. The
scheduler's ``after_index_q`` path starts at the same ``fire`` and runs
through ``taken_mask``, the mask of the tag taken in this cycle, into the
round-robin search. At 0.55 the drain paths were 200 ps late, so they are
as sensitive to placement as to depth.

Not checked
-----------

Timing is with ideal clocks and placement parasitics, before the clock
tree and before any repair of setup or hold. The SRAM timing rests on
their typical views with a 10% derate, so the macro paths are estimates.
Hold at the fast corner (-4.8 ps) is left to the clock tree stage.
