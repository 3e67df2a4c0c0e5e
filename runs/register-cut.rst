Register cuts for release 1.4
=============================

Release 1.3 (run signoff-5dc3bef) filled 60.7% of the fixed core after
routing, against 54% within 4 points. Three register groups were larger
than what the engine needs, and each was cut with its reason in its
commit and the review rows R25 to R33.

- Each bank write buffer held four beats. The buffer model proves that
  the drain's back-off keeps every buffer at two beats or fewer, over
  every order of R beats, so two entries serve (c17f085).
- The intake request queue held four requests. The intake serves one
  every three cycles at best, and two entries take a request in each of
  them (ecc69b6, checked by ``make intake-rate``).
- The fill kept each tag's last slot, which the line state already holds
  for the tag's line (72184ff).

Units synthesized alone
-----------------------

``make unit-synth`` builds one unit at the engine's settings. Flip-flops
are counted before scan, so the areas are smaller than in the layout.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Area (um2)
   * - ``rre_rob``, four-entry buffers
     - 4,915
     - 9,749
     - 1,986.2
   * - ``rre_rob``, two-entry buffers
     - 2,795
     - 6,491
     - 1,187.6
   * - ``rre_intake``, four-entry queue
     - 1,067
     - 3,026
     - 526.3
   * - ``rre_intake``, two-entry queue
     - 804
     - 2,323
     - 387.2
   * - ``rre_fill``, end slot for each tag
     - 1,514
     - 3,503
     - 680.8
   * - ``rre_fill``, last slot from the line state
     - 1,226
     - 3,326
     - 608.2

Synthesis of the engine went from 62,689 cells and 17,798 registers
(commit 94836f7) to 58,957 and 15,678 with the buffers alone, and to
58,035 and 15,127 with all three cuts.

Layouts
-------

Each attempt was laid out from the netlist with the flow of commit
26d30e5 at 8 threads, and read with the metrics script at the
floorplan, at placement and after routing. The first attempt (variant
depth2) holds the buffer cut alone, the second (variant cut3) all three.

.. list-table:: Utilization and standard-cell area (um2)
   :header-rows: 1

   * - Layout
     - Floorplan
     - Placement
     - Routed
   * - release 1.3 (run signoff-5dc3bef)
     - 57.2%, 11,175.2
     - 58.5%, 11,740.5
     - 60.7%, 12,644.4
   * - depth2, buffers
     - 54.8%, 10,206.9
     - 56.1%, 10,748.1
     - 58.2%, 11,599.3
   * - cut3, buffers, queue and last slot
     - 54.2%, 9,934.1
     - 55.4%, 10,462.2
     - 57.4%, 11,262.8

The first attempt missed by 0.2 points, 77 um2 of cells. The second is
inside the band.

.. list-table:: Cells after routing
   :header-rows: 1

   * - Class
     - 1.3
     - depth2
     - cut3
   * - scan flip-flops
     - 17,759 (6,491.7)
     - 15,639 (5,714.4)
     - 15,088 (5,515.9)
   * - logic from synthesis
     - 44,246 (4,394.7)
     - 42,487 (4,181.7)
     - 42,229 (4,138.6)
   * - clock buffers
     - 1,962 (662.8)
     - 1,879 (635.1)
     - 1,717 (583.4)
   * - repeaters and port buffers
     - 3,298 (331.9)
     - 2,907 (291.7)
     - 3,141 (310.8)
   * - setup repair
     - 3,448 (246.3)
     - 3,553 (264.6)
     - 3,018 (220.9)
   * - hold
     - 2,848 (185.4)
     - 2,847 (182.2)
     - 2,465 (163.7)
   * - clock gates
     - 600 (157.5)
     - 592 (155.4)
     - 592 (155.4)
   * - placed cells
     - 74,161
     - 69,904
     - 68,250

Hold cells on the macro write data
----------------------------------

Each hold cell's output was followed to its first loads. The reorder
buffer macros' write data took 1,054 hold cells in release 1.3, 877 in
depth2 and 778 in cut3. The write data now passes one two-way select
(``AO221x1``) after its entry, where it passed a four-way select. At the
fast corner, 733 of the cells in cut3 drive a macro pin directly. Their
hold slack lies between 22.9 and 62.4 ps (median 32.6 ps), and only 14
have more slack than their own delay plus the flow's 15 ps of margin.
The rest carry the macros' 50 ps hold time. On the path read in depth2
(bank 1, bit 17) the entry register is clocked 15.8 ps before the macro
pin, and its clock-to-output and the select give 56.3 ps, so without its
HB1xp67 (30.6 ps) the path would miss the 50 ps and the 8 ps of
uncertainty. No cell was removed.

Clock tree
----------

``make layout-clock-report`` breaks the clock path of the latest
register and of the latest macro pin into the trunk (up to the pin that
the last trunk net drives), the clock gate and the local tree, or the
macro's branch of delay cells.

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Latest register (ps)
     - Latest macro pin (ps)
     - Spread of late arrivals
   * - 1.3, slow
     - 346.1 = 168.7 + 30.0 + 147.4
     - 338.1 = 78.7 + 259.4
     - 39.0
   * - 1.3, fast
     - 235.5 = 118.5 + 16.0 + 100.9
     - 209.4 = 123.5 + 85.9
     - 53.5
   * - depth2, slow
     - 342.1 = 202.6 + 31.6 + 107.9
     - 340.0 = 80.0 + 260.0
     - 45.1
   * - depth2, fast
     - 232.5 = 142.3 + 16.4 + 73.8
     - 203.3 = 115.7 + 87.6
     - 50.8
   * - cut3, slow
     - 339.1 = 194.6 + 30.6 + 113.9
     - 342.1 = 80.5 + 261.6
     - 50.0
   * - cut3, fast
     - 230.0 = 135.0 + 16.4 + 78.6
     - 206.5 = 112.8 + 93.7
     - 48.2

With fewer sinks in the bank channels the register tree has one level
less below the trunk, and the latest register comes 7.0 ps earlier at
the slow corner. The macro pins are aimed at 32 ps before the latest
register and came 35 ps after that aim on cut3, so bank 2's west macro
is now the latest sink, at 342.1 ps. The insertion at the slow corner
therefore has 7.9 ps of the 350 ps limit, 4.0 ps more than in release
1.3. The latest register sits behind a clock gate of the line state in
every layout.

Timing
------

A partial sign-off run on cut3 (``slack`` and ``electrical``) passed
with +28.8 ps of setup at the slow corner and +13.5 ps of hold at the
fast corner. Setup fell from +60.1 ps. The worst path runs from fetch
issue's ``new_packet`` to ``prepared_last_slot``, and the fill's release
through the line's last slot (row R32) came at +25.9 ps in the flow's own
timing of the routed layout. The depth2 layout was not timed by
sign-off.
