Clock insertion and skew
========================

The clock enters at the east edge, and the latest registers are those far
from the trunk's branch points, behind a clock gate and two buffers of its
own. The tree builder balances the gated branches to the ungated leaves,
so the insertion is that of the deepest ungated leaf. In the base layout
it was 337.3 ps after routing, but the builder's own estimate moved from
278.5 to 309.2 ps (base) to 298.9 to 327.9 ps on a netlist that differs
only in the ``tdo_en`` output, on the same outline.

What set the longest arrival
----------------------------

On that netlist the latest register (``u_core.u_rob.u_rob_bank3``, by the
clock entry) sat behind a BUFx4 leaf that drove 11 loads at 118 ps of
slew, two of them the BUFx12f of the bank 3 macros, hung 10 and 28 um
away on its net. The next placement put two BUFx8 buffers on the first
100 um hops of the trunk (39.5 and 37.1 ps each), and the latest register
came at 379.4 ps in the flow's estimate, against 353.2 ps before.

Changes
-------

* The tree is built from BUFx16f and BUFx24 alone (``CLOCK_BUFFERS``).
* The macro clocks branch off the trunk through their own delay cell and
  BUFx12f, and the delay cell stands beside the trunk's driver, so no leaf
  and no trunk wire carries a macro load (see lay-macro-clock).
* The trunk's non-default rule is given before the tree is timed in the
  repair step, so the estimate prices the trunk on M6 and M7 as routed.

.. list-table::
   :header-rows: 1

   * - Buffers given to the builder
     - Latest register at the tree (estimate)
   * - BUFx4, BUFx8, BUFx12f, BUFx16f
     - 353.2 and 379.4 ps (two placements)
   * - BUFx12f, BUFx16f, BUFx24
     - 339.7 ps, and 331.5 ps on the placement with the port region
   * - BUFx16f, BUFx24
     - 322.0 ps on the placement with the port region

Result
------

Both layouts below are routed, extracted and timed with
``scripts/metrics.tcl`` (latest and earliest late arrival at the slow
corner with the 5% late derate, over every register and macro clock pin)
and with ``make layout-clock-report`` (latest late arrival at each
corner). ``lay`` is the netlist with ``tdo_en``, ``lay2`` the netlist of
the frozen RTL, both with the final flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - base (rebuild-33f58a9)
     - lay
     - lay2
   * - insertion, slow
     - 350 ps
     - 337.3 ps
     - 339.3 ps
     - 330.6 ps
   * - skew, slow, late arrivals
     - 80 ps
     - 51.8 ps
     - 59.4 ps
     - 66.6 ps
   * - insertion, fast
     -
     - not measured
     - 236.8 ps
     - 231.9 ps
   * - insertion, typical
     -
     - 288.0 ps (signoff-2de652b)
     - 270.8 ps
     - 264.1 ps
   * - earliest macro clock pin, slow, late arrival
     -
     - with the registers
     - 280.0 ps
     - 264.0 ps

The skew now includes the early macro pins on purpose: the pins aim at
50 ps before the latest register, and routing moved the registers by up
to 16 ps against the estimate. The clock report's own skew figure spans
the early arrival with the early derate to the late one with the late
derate, so it reads 93.5 ps (lay) where the late arrivals span 59.4 ps;
in the base layout it read 103.5 ps.

Failed on the way
-----------------

A first version of the macro branches took the delay cell beside the pin
and allowed trunks up to 260 um away. On ``lay2`` that hung ten branches
on one upper trunk net and the routed insertion came at 351.0 ps with
116.2 ps of skew. On ``lay`` with the port region, the same scheme made
the latest register 37 ps later and the insertion 367.3 ps. Both led to
the changes above.

The figures of ``lay`` and ``lay2`` are 8.7 ps apart in insertion, where
the base flow had moved by 18 ps between two such netlists. Two layouts
are not enough to give the spread with confidence.
