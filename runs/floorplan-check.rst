Floorplan check on a damaged layout
===================================

The floorplan check (``scripts/check_floorplan.tcl``) was run once on a
layout that breaks the floorplan on purpose, to show that it fails. The
input was the placed DEF of the run place-first at density 0.68, which
passes every item, with two lines changed by hand:

* ``u_core.u_rob.u_rob_bank1.u_hi.u_macro`` turned from ``N`` to ``E``
  (R270), so that it lies on its side.
* ``axi_arvalid`` moved from the north edge to the west edge.

The check exited with status 1. Its failing lines:

::

   FAIL  orientation        u_core.u_rob.u_rob_bank1.u_hi.u_macro is R270
   FAIL  pins_face_channel  u_intake.u_qp_context.u_macro (MY)
   FAIL  keep_out           4464 cells within 2 um of a macro
   FAIL  row_cut            77 rows within 2 um of a macro
         axi_arvalid is on the west edge, not north
   FAIL  pin_sides          1 misplaced; 348 north, 362 south, 132 west, 24 east
   Floorplan check: 5 failed

Both changes were caught by the item meant for them. The turned macro also
covered placed cells and rows, and blocked the pins of the QP context
macro, so three further items failed. Its own M6 demand item still passed,
since a turned macro is only 16.72 um tall. The unchanged DEF gives
``Floorplan check: all passed``.
