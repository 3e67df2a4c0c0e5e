Hold ECO from a fast-corner list
================================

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
west macro, now the worst at +7.4 ps with 546 ps of setup slack, was not
on the list, because before the ECO it read over 15 ps, and only one pin
of that macro's write data was listed. Why these pins read 8 ps or more
thinner after the ECO than before it was not found. 671 cells for 1.6 ps
is not worth keeping against the placed cell miss, so the change was
reverted, the layout rebuilt as before, and no sign-off run was made on
it. The hold slack at FF stays at +5.2 ps (run signoff-3f2c11e).
