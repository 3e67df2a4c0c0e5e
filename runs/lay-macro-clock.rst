Hold at the SRAM inputs
=======================

Each ``fakeram`` input needs 50 ps of hold at every corner, since the
macros have one typical view. With the macro clock pins hung on the leaf
nets of the register tree, the macros were clocked with the registers
that launch into them, and the hold repair strung the smallest buffers at
the inputs. In the base layout of run rebuild-33f58a9, 4,991 of its 6,822
hold buffers fed a ``fakeram_256x128``, 816 a flop's D and 670 a scan
input. The same flow on the netlist with ``tdo_en`` (variant ``lay``)
gave 5,259 hold buffers after the tree.

Two changes were made, in ``flow/cts_repair.tcl`` and ``flow/route_repair.tcl``:

* Each macro clock pin is scheduled early, at the latest register less a
  skew budget, so that it leads the registers that write it.
* The hold repair may use the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``), which the platform bars from every repair. They are
  freed for the hold repair alone, after the tree and on the global
  routes.

Attempts
--------

All figures are at the slow corner with the late derate. "At the tree"
is the flow's estimate after the tree and its repair; "routed" is
``scripts/metrics.tcl`` on the extracted final database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Macro pins
     - Hold cells at the tree
     - Skew
   * - BUFx12f on the nearest leaf's parent net (before)
     - with the registers
     - 5,259
     - 50.9 ps at the tree
   * - BUFx12f beside the pin on a tree net chosen by a delay model, HB
       cells freed
     - 238 to 281 ps
     - 623
     - 115 ps at the tree
   * - each pin timed on up to 24 candidate nets and buffer Vts
     - 264 to 295 ps
     - 574 to 689
     - 80.5 ps at the tree, 110 ps routed
   * - trunk rule given before timing, macro wires ruled as trunk
     - 243 to 299 ps routed
     - 851
     - 87 to 108 ps routed
   * - trunk net, delay cell and BUFx12f beside the pin, two timing rounds
     - 278 to 284 ps, 282 to 292 ps routed
     - 759
     - 49.1 ps routed
   * - as above with the delay cell beside the trunk's driver, three rounds,
       50 ps before the latest register, hold margin 15 ps (final)
     - from 280 ps routed
     - 1,764
     - 59.4 ps routed

The hold margin was 5 ps in the first four rows and 10 ps in the fifth.

A delay model of the branch could not hold the pins to 10 ps: the wire
from a tree net to the pin was priced on M5 by the estimate, but routed on
M6 and M7 when the net was a trunk net, and came out up to 50 ps faster.
The trunk's non-default rule is now given before the macro clocks are
timed, so the estimate prices those nets on their own layers, and each pin
is timed on its candidates instead of predicted.

The scheme that held is a branch for each pin: one of the four nearest
trunk nets (drivers within 60 um where possible) whose arrival can reach
the floor, a delay cell (BUFx12f, BUFx4, BUFx2 or HB1 to HB4) beside the
trunk's driver, and a BUFx12f beside the pin. All pins are timed on each
candidate together, the best in time is kept, the registers are timed
again with the branches in place, and the choice is repeated. With the
delay cell beside the pin instead, the branch wires of up to 260 um loaded
the trunk and made the latest register 37 ps later (run of the port
region, 331.5 to 368.6 ps at the tree, 367.3 ps routed).

Result
------

The final layout (run lay-final) has 849 hold cells at the SRAM inputs,
against 4,991 in the base layout, and 2,863 hold cells in all, against
6,822. Of those, 2,785 are delay cells (2,321 HB1xp67, 170 HB2xp67, 112
HB3xp67, 182 HB4xp67) and 78 buffers. The rest feed scan inputs (1,200),
flop data pins (784) and the request pin registers (216, see
lay-setup).

The lead of a macro over the registers that write it follows the tree,
so the count moves from one layout to the next. In the attempts above it
ran from 155 to 1,445 hold cells at the SRAM inputs after routing.
