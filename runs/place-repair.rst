Placement with setup repair
===========================

After the run place-first, the placed design at density 0.68 still missed
the period by 61.5 ps on 19 endpoints in fetch issue, the drain and the
scheduler. A setup repair was added after detailed placement
(``flow/place_repair.tcl``), and the netlist of synth-first was placed
again with ``make layout-place layout-report``.

.. image:: place-repair.png
   :alt: placed layout, ROB macro pairs at both ends of the central column

Repair with and without restructuring
-------------------------------------

The router's plain ``repair_timing`` met the period with 50.0 ps to
spare, but it resized 42,586 cells and rebuilt 982 cones of logic, which
makes the equivalence proof of the placed netlist slower. With
``-skip_pin_swap`` it only sizes and buffers: 29,933 cells were resized
(13,861 of them to another Vt), no logic was rebuilt, and the slack is
still positive. The flow keeps ``-skip_pin_swap``.

.. list-table::
   :header-rows: 1

   * - Figure
     - No repair
     - Full repair
     - Repair by sizing
   * - WNS, slow corner
     - -61.5 ps
     - +50.0 ps
     - +39.0 ps
   * - TNS, slow corner
     - -248 ps
     - 0
     - 0
   * - Hold WNS, fast corner, ideal clocks
     - -2.0 ps
     - +4.6 ps
     - +4.2 ps
   * - Global-route overflow
     - 149 tracks
     - 106 tracks
     - 104 tracks
   * - SLVT share of cells
     - 6.8%
     - 5.9%
     - 6.0%
   * - Utilization
     - 56.0%
     - 55.9%
     - 55.9%

The worst paths after the repair are the same drain paths as before,
now with slack::

     slack depth  endpoint                                  startpoint
      39.0    32  u_core.u_drain.follow_tag[4]$_DFF_P_/D    u_core.u_drain.current_tag[6]$_DFFE_PP_/QN
      39.6    26  u_core.u_drain.follow_tag[5]$_DFF_P_/D    u_core.u_tag_state.pending[486]$_DFFE_PP_/QN
      43.9    25  u_core.u_drain.packet_error$_DFFE_PP_/D   u_core.u_scheduler.ready_any_q[3]$_DFF_P_/QN

Depths of 25 to 33 cells remain on them, and the clock tree will take its
skew out of the 39 ps, so the register stages that place-first proposes
for the drain's 128-way multiplexers and for fetch issue's last slot are
still wanted.

Floorplan and sign-off checks
-----------------------------

The floorplan check passes every item on the placed DEF: 4.50:1 die of
464.08 x 103.14 um, 55.9% utilization, the 11 macros R0 or MY inside the
core, channels of 18.00 um, no cell or row within 2 um of a macro, every
pin on its edge, eight chains of 2,434 flops, and at most 581 nets (63%
of the usable M6 tracks) over any ROB macro.

``signoff run signoff/rre.toml --early`` on the placed DEF passed lock,
placement (taps, for all 86,172 cells in rows), constrained and
exceptions. It failed sdc only because the sign-off configuration does not
yet list the shift and mbist modes, so the locked limits for those modes
match no mode.

Remaining overflow
------------------

Global routing of the placed design still exceeds the adjusted capacity
by 104 tracks on 103 gcell edges (M4 50, M6 29, M2 20), all of which have
free tracks left in the quarter that the router keeps back. Most lie at
x = 295 to 320 um near the top of the central column, where 362 tag state
registers and about 2,000 cells of their logic sit west of the fetch list
and tag table macros, and a smaller group lies at x = 180 to 200 um. A
placement at density 0.64 made it worse (118 tracks, +30.2 ps), so the
overflow is local to the tag state logic rather than a matter of overall
density, and 0.68 stays. The goal of zero overflow is not met yet.

Not checked
-----------

Timing is with ideal clocks and placement parasitics. Hold is left to the
clock tree stage. The SRAM paths rest on typical views with a 10% derate.
