Hold ECO from a fast-corner list
================================

First try: list before the routing ECO
--------------------------------------

Run signoff-3f2c11e passed hold at FF by +5.2 ps, at the write data pins of
bank 0's west macro. The routing ECO picks its endpoints in a session with
the slow and the fast corner loaded, which reads the worst fast hold as
-7.6 ps after its own repair where a session of the fast corner alone
reads +5.8 ps. To put the delay cells where the fast corner alone finds
thin hold, a session of its own listed every endpoint under 15 ps on the
routed database before the ECO (extracted with the kit's rules), and the
ECO added those endpoints that had 40 ps of setup room to its own.

::

   Hold list: worst fast-corner hold -22.5 ps, 913 endpoints under 15 ps
   Hold ECO: worst fast-corner hold -20.1 ps on the extracted wires, 242 endpoints under 10 ps with setup room
   Hold ECO: 671 more endpoints from the fast corner alone
   Hold ECO: 913 delay cells, fast-corner hold -7.6 ps, slow-corner setup 105.7 ps on the extracted wires
   Routing ECO: clean

The finished layout was then timed at the fast corner alone with its
final SPEF (a session of the layout tool, not sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 9a7cb15
     - With the list
   * - worst hold, FF
     - +5.8 ps
     - +7.4 ps
   * - endpoints under 10 ps
     - 9
     - 8
   * - endpoints under 15 ps
     - 57
     - 40
   * - ECO delay cells
     - 242
     - 913

The thinnest endpoints stayed where they were. ``wd_in[75]`` of bank 0's
west macro, the worst at +7.4 ps with 546 ps of setup slack, was not on
the list, because before the ECO it read over 15 ps, and only one pin of
that macro's write data was listed. 671 cells for 1.6 ps was not kept.

Second try: list after the routing ECO, from the written SPEF
--------------------------------------------------------------

The list was then taken after the routing ECO, on its database, and a
second ECO stage put the delay cells in. Timed straight after extraction,
the list session read the worst fast hold as -9.9 ps with 717 endpoints
under 15 ps, most of them scan inputs (SI and SE), where the finished
layout read from its SPEF gives +7.4 ps. Timing the same database once
from extraction and once from the SPEF that extraction wrote gave 1.2 ps
and 7.4 ps on the finished layout, so the list session now writes the
SPEF and reads it back, as the flow's final report does.

::

   Hold list: worst fast-corner hold 5.8 ps, 58 endpoints under 15 ps
   Hold ECO: 58 listed endpoints with setup room
   Hold ECO: 58 delay cells, 0 markers, 0 antenna nets, routed 1
   Hold ECO: clean

.. list-table::
   :header-rows: 1

   * - Figure (FF alone, layout tool)
     - Layout of 9a7cb15
     - First try
     - Second try
   * - worst hold
     - +5.8 ps
     - +7.4 ps
     - +15.0 ps
   * - endpoints under 15 ps
     - 57
     - 40
     - 0
   * - delay cells added after the routing ECO
     - 0
     - 671
     - 58
   * - placed cells
     - 79,353
     - not counted
     - 79,411

Clock insertion (338.6 ps) and skew (55.0 ps) did not move. The second
try is kept as the stage ``flow/hold_list.tcl`` and ``flow/eco_hold.tcl``
after the routing ECO, and its sign-off figures are in the whole run that
follows it.
