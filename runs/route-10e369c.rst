Routing the smaller core
========================

The core of commit 10e369c gates the per-tag registers and synthesizes to
51,993 cells (62,615 before). It was taken through the flow with the
power grid of the run ir-grid, in a clean checkout of that commit, with
``make synth layout-final``. The outline script sized the die to
438.05 x 97.2 um for 54%, against 444.31 x 98.82 um for the previous
netlist.

Placement, the clock tree and global routing met the period, and
detailed routing did not close::

   global route   worst slack +36.45 ps, TNS 0, overflow 32 tracks
   [INFO DRT-0199]   Number of violations = 319.
   Routing ECO: round 3 left 318 markers
   Layout: the routing ECO left faults

313 of the markers lie on M4 between x = 305 and 307.8 um, along the west
edge of the stack of ``u_tag_table`` and ``u_qp_lists`` (x = 307.73 um,
y = 10.8 to 86.4 um), where the register file's signal pins sit on every
third M4 track between its own M4 supply rails. They are spacing,
end-of-line and short markers between signal wires and VDD or VSS. The
same grid routed with no marker on the previous netlist (run ir-grid),
where the stack stood 6.3 um further east and 0.8 um higher, and the grid
before it left three markers at the same pins (run clock-route).

.. list-table::
   :header-rows: 1

   * - Trial on this netlist
     - Markers after the ECO
   * - grid of the run ir-grid
     - 318
   * - M5 over the short macros as sparse as over the ROB macros
     - 333
   * - core M5 back at 10.8 um as well
     - 334 (and unrouted nets)
   * - a 6 um halo beside the short macros
     - not built: the halo overlaps the rows (PDN-0008)

The core's M5 straps are not the cause: no core strap stands between
x = 295 and 307.8 um in front of the stack. The cause is not found yet.
The markers follow the position of the stack relative to the tracks and
rows, which moves with the die whenever the netlist's area changes. The
outline is not frozen yet, so the layout of the previous netlist remains
the latest clean routed database, and this netlist has no GDS. The row
``rre:routing`` in signoff/pending carries the figure.
