Setup repair cells after placement
==================================

The layout of run rebuild-33f58a9 placed 70,596 cells against the 53,048
that synthesis gave. Counted by class with ``scripts/metrics.tcl``, its
final database holds 52,420 logic cells from synthesis, 1,832 clock tree
buffers, 408 clock gates, 6,822 hold buffers, 7,789 setup repair cells and
1,325 repeaters and port buffers, besides 5,957 taps.

Where the setup cells came from
-------------------------------

The setup repair after detailed placement (``flow/place_repair.tcl``)
found only 8 failing endpoints and added few cells. The 7,765 setup cells
of the placed database were all present after global placement
(``3_3_place_gp.odb``), and none before it: timing-driven global placement
kept the buffering of its repair passes, which run while the placement is
still rough (``virtual: false`` at overflow 0.22, 0.16 and 0.15 in the
log). 5,491 of them were inverters. Traced back to the cell that drives
each buffer tree, they sat as follows.

.. list-table::
   :header-rows: 1

   * - Loads of the original net
     - Nets
     - Setup cells
   * - 1 or 2
     - 534
     - 1,049
   * - 3 to 8
     - 657
     - 929
   * - 9 to 32
     - 989
     - 2,993
   * - 33 to 128
     - 314
     - 1,190
   * - over 128
     - 54
     - 1,604

The largest single tree was ``scan_en``, with 871 cells for 16,896 scan
enable and clock gate test pins. The nets of one or two loads were long
wires buffered for the rough placement.

Fix
---

``GPL_KEEP_OVERFLOW = 0`` keeps timing-driven placement (nets are still
weighted by slack) but throws its trial repairs away. The buffering is
then left to ``repair_design`` and to the setup repair on the legal
placement. Both runs below start from the same netlist (synthesis with
``tdo_en``) on the frozen outline, and are counted after the clock tree
(``layout-cts``, variant ``lay``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Repairs kept
     - Repairs dropped
   * - setup repair cells
     - 7,904
     - 1,810
   * - repeaters and port buffers
     - 981
     - 3,421
   * - placed cells
     - 64,227
     - 61,060
   * - WNS after detailed placement, slow
     - +27.3 ps
     - +30.1 ps
   * - WNS after the tree and its repair, slow
     - +15.8 ps
     - +25.0 ps
   * - ``scan_en`` tree
     - 871 cells
     - 523 cells

Setup and repeater cells together fell from 8,885 to 5,231. The setup
repair after placement now sees 2,369 failing endpoints and mends them
with 1,739 buffers, 828 removed, and sizing.

What is left
------------

In the final layout (run lay-final) the 1,961 setup cells and 3,512
repeaters and port buffers hang on 1,685 nets. Most are trees of
high-fanout nets that synthesis leaves to the layout (307 nets with many
register pins). The largest, by driver:

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Buffers
   * - port ``scan_en`` and its input buffer
     - 16,898
     - 560
   * - ``u_core.unit_reset``
     - 616
     - 26
   * - ``u_core.u_rob.west_from_bank0``
     - 514
     - 15
   * - ``u_core.u_rob.east_from_bank3``
     - 514
     - 14
   * - port ``rst_n``, through its input buffer
     - 8, across the strip
     - 17

``east_from_bank3`` and ``west_from_bank0`` select the merge of the outer
bank's 256-bit read data in the channels of banks 2 and 1. They can be
copied in the RTL, one register for each 64-bit quarter of the merge,
placed by the quarter it drives. ``unit_reset`` can likewise be copied for
each unit it resets. Neither is an RTL change made here. ``scan_en`` is
held at 0 in every sign-off mode but shift, where the period is 10 ns.

The request pins
----------------

Every ``req_`` input reached its pin register 60 to 270 um from the pin,
through up to three repeaters, because the placer pulled the 133 request
registers (``u_intake.pin_*`` and the register behind ``req_ready``)
east towards the logic that reads them. The same held for the base
layout. ``flow/port_registers.tcl`` now keeps them in a region between
the west core edge and bank 0, over the 42 um height of the request
pins. Each pin register then stands within 60 um of its pin (130 of 131
inputs at 20 to 60 um), and the long wire moves behind it, into a
register-to-register path of a whole period. Its cost is hold: with no
wire before the register, 216 hold cells at those inputs in run
lay-final keep the 0 ps minimum input delay. The ``req_ready`` output is
driven by a gate behind its register and still stands 60 to 150 um from
its pin.
