Line state cut
==============

The routed layout of release 1.2 (run signoff-84dfc51) filled 63.6% of the
core against 54% within 4 points. The line state, ``u_core.u_tag_state``,
held 8,296 of the 19,772 registers, and the drain's 128-way lookups of its
fields were most of the drain's logic. Two changes took registers out of it
without moving any cycle (design review, rows R17 to R24):

- The packet's QP and last-packet flag leave the line state. The drain
  reads the tag table at the start and takes the QP, the flag (from the
  header's kind) and the sequence number from the entry.
- One 8-bit field holds the sequence number on a packet's first line and
  the first line's number on the others.

Every bench run gives the same figures as before (sustained 0.9755,
resident 4 KB 136 cycles, idle head-of-line 12 cycles), the core bench
passes, and coverage and mutants pass with the one survivor of before
(91, the follow lookup).

Line state and drain
--------------------

Registers and their clock gates are counted by instance name on the final
databases: release 1.2 and the layout of commit ff2d9fc (variant
``reorder``, see scan-reorder). The logic of the two units is flattened by
synthesis and is not counted by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers before
     - Registers after
     - Registers and gates, um2, before
     - after
   * - line state
     - 8,296
     - 6,256
     - 3,131.7
     - 2,386.9
   * - drain
     - 618
     - 685
     - 226.6
     - 251.1

Synthesis of the whole block: 17,798 registers and 62,689 cells (area
22,173.9 um2 with the macros) against 19,772 and 65,473 (22,910.8 um2).

Area by class
-------------

The metrics script on the release 1.2 databases and on the first layout of
commit ff2d9fc (release scripts, variant ``base``). Areas are in um2 of a
41,539 um2 core.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 floorplan
     - ff2d9fc floorplan
     - 1.2 placed
     - ff2d9fc placed
     - 1.2 final
     - ff2d9fc final
   * - scan flip-flops
     - 7,194
     - 6,474
     - 7,212
     - 6,492
     - 7,212
     - 6,492
   * - logic from synthesis
     - 4,695
     - 4,536
     - 4,528
     - 4,376
     - 4,549
     - 4,399
   * - clock buffers
     - 0
     - 0
     - 0
     - 0
     - 863
     - 660
   * - repeaters and port buffers
     - 0
     - 0
     - 393
     - 431
     - 355
     - 334
   * - setup repair
     - 10
     - 8
     - 200
     - 111
     - 297
     - 220
   * - hold
     - 0
     - 0
     - 0
     - 0
     - 250
     - 460
   * - utilization
     - 59.3%
     - 57.2%
     - 60.7%
     - 58.5%
     - 63.6%
     - 61.3%

The first layout of ff2d9fc stopped at the clock tree, where a macro
clock pin found no trunk in its window (see below), and the final figures
come from the run after that fix, on the same placement. The hold class nearly doubled in that
layout, on the write data of the bank macros (1,674 cells against 956) and
behind logic (2,115), and the clock buffers fell. Between two layouts with
the same scripts the hold and clock classes move by hundreds of cells, so
only the flip-flops and the synthesis logic are the RTL's own gain: 870
um2 at the final database, and 2.1 points of utilization at the
floorplan.

Macro clock pins
----------------

With the smaller line state the register tree of the first layout had
trunks at 153 and then 270 ps near the QP lists macro, whose floor was
287 ps, and ``flow/cts_repair.tcl`` stopped with no trunk in the pin's
window (``FLW-0973``). It now tries the four nearest trunks instead, and
the timing of the candidates keeps one in time where there is one:

::

   Clock repair: no trunk in the window of u_core.u_lists.u_qp_lists.u_macro, trying the four nearest
   Clock repair: u_core.u_lists.u_qp_lists.u_macro/clk on clknet_3_2__f_clk through BUFx12f_ASAP7_75t_SL, 178.6 um away, timed at 290.9 ps

Not checked
-----------

The sign-off command's slack item on this layout (partial run, not
recorded) found hold at the fast corner short by 9.7 ps at 30 write data
pins of bank 3's west macro, whose clock pin it times 116 ps behind its
BUFx12f, where the layout's own fast-corner session had it in time. The
layout is not a release. The formal follow proof and the Murphi models were
not rerun on this RTL for this record.
