Power grid for the virus IR drop
================================

The first whole sign-off run (signoff-full1) failed its IR check on the
routed layout of the variant ``final``::

   Net VDD   Worstcase IR drop: 3.51e-02 V   Percentage drop : 5.01 %
   Net VSS   Worstcase IR drop: 3.70e-02 V   Percentage drop : 5.29 %

The worst pins were those of ``u_tag_table`` at (318, 28 um). That run
added the SRAM estimates on top of the macros' Liberty power (99.8 mW in
all). The configuration now adds nothing, which leaves about 71 mW, and the
drop at that power was still 3.9% on VDD and 4.1% on VSS, against the
specification's 2.4%. This round rebuilt the grid in ``flow/pdn.tcl`` and
confirmed it with sign-off's own power and IR checks on a full layout, the
variant ``ir1``.

Where the drop came from
------------------------

Each idea was judged with ``scripts/ir_estimate.tcl``, OpenROAD's
``analyze_power_grid`` fed at the bump points of the sign-off configuration
with the instance power of the signoff-full1 virus run. On the final
layout with the estimates added back it gave 5.01% and 5.29%, the same as
sign-off. Candidate grids were built with pdngen on the final placement.
Making a group of layers almost free of resistance showed which part of
the grid held the drop (VDD, 71.3 mW, worst pin of the whole net):

.. list-table::
   :header-rows: 1

   * - Layers made almost ideal
     - VDD drop
   * - none (final grid)
     - 3.89% (27.2 mV)
   * - M8, M9 and V8
     - 3.23%
   * - M5 to M7 and V5 to V7
     - 1.49%
   * - M1, M2 and V1 to V4
     - 3.71%
   * - M6 and V6 alone
     - 2.74%
   * - M5 alone
     - 3.35%

Most of the drop was on M6. The 0.288 um straps carried the current of
each 10.8 um band sideways to M7 straps 21.6 um apart. Over the tag table
(5.84 mW on 8.36 x 33.6 um) only three M6 straps of each net and two macro
M5 straps met, and no M7 strap of either net lay over it. The second hot
spot was the north row of the central column (x = 140 to 180 um), where
the AXI input buffers draw about five times the average current, 7 um
beyond the last M6 strap. There the M5 straps carried the current down
to M6.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M5, core
     - 0.12 um every 10.8 um
     - 0.12 um every 5.4 um
   * - M6, core
     - 0.288 um every 10.8 um, offset 2.7 um
     - 0.288 um every 10.8 um, offset 4.8 um (centred in the core)
   * - M7, core
     - 0.544 um every 21.6 um
     - 0.544 um every 10.8 um
   * - M8 and M9
     - 1.6 um every 8 um
     - 1.8 um every 5.6 um, 1 um spacing
   * - ROB macros
     - M5 0.12 um every 4.32 um
     - unchanged
   * - tag table, QP lists and QP context
     - M5 0.12 um every 4.32 um
     - M5 0.216 um every 2.16 um, M6 0.288 um every 5.4 um, M7 0.544 um
       every 4.48 um, with vias up to M8

The macros are sorted by height: those taller than half the core (the
ROB banks) keep the old macro grid, so M6 over them is unchanged. The
straps on M8 and M9 stay under 1.805 um, above which the technology asks
for two cuts in every via. The via cut pitches of the old grid are kept.
One at a time on the final placement (VDD), M7 at 10.8 um gave 3.10%,
M8 and M9 at 2.0 um every 6 um 3.48%, the short-macro grid 3.53% and M5 at
5.4 um 3.81%. The committed set gave 1.47%, and a set that left M5 at
10.8 um gave 2.27%.

Results
-------

The variant ``ir1`` was built from the final netlist with the committed
floorplan, which centres the QP context, and taken to GDS with ``make
layout-final``. The bump sources were computed again with
``scripts/bump_sources.tcl`` (112 VDD and 120 VSS points on 18 bumps, all
with straps under the pad), and sign-off ran ``--only power,ir`` on a
copy of the configuration that points at the variant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (final)
     - After (ir1)
   * - virus power (macros)
     - 99.8 mW (64.9 mW) in sign-off, 71.3 mW (36.4 mW) without the
       estimates
     - 71.4 mW (36.4 mW)
   * - IR drop VDD, estimate at about 71 mW
     - 3.89% (27.2 mV), tag table
     - 1.47% (10.3 mV) on the final placement, north row at (157.6, 97.5)
   * - IR drop VSS, estimate at about 71 mW
     - 4.09% (28.6 mV), tag table
     - 1.77% (12.4 mV) on the final placement, north row at (157.6, 97.2)
   * - IR drop VDD, sign-off
     - 5.01% (35.1 mV) at 99.8 mW
     - 1.33% (9.3 mV) at 71.4 mW, clock buffer at (169.6, 13.2)
   * - IR drop VSS, sign-off
     - 5.29% (37.0 mV) at 99.8 mW
     - 1.29% (9.0 mV) at 71.4 mW, fill register at (162.8, 96.1)
   * - tag table pins, VDD
     - 27.2 mV (estimate)
     - 4.4 mV (sign-off)
   * - setup WNS, TNS (flow, extracted)
     - +17.6 ps, 0
     - +19.6 ps, 0
   * - hold WNS (flow, fast corner)
     - +5.6 ps
     - +1.8 ps
   * - global-route overflow
     - 3 tracks
     - 4 tracks (M4)
   * - router markers, opens, antenna nets
     - 3, 0, 0
     - 0, 0, 0
   * - highest M6 demand over a ROB macro
     - 577 of 1,047 tracks (55%), bank 1 west
     - 680 of 1,055 tracks (64%), bank 1 west

Sign-off's verdict on ``ir1``::

   PASS  power        4 of 4 items passed, 684 s
   PASS  ir           2 of 2 items passed, 1062 s
   Net VDD   Worstcase IR drop: 9.30e-03 V   Percentage drop : 1.33 %
   Net VSS   Worstcase IR drop: 9.04e-03 V   Percentage drop : 1.29 %

The estimate on ``ir1`` with that run's instance power gave 1.32% and
1.30%. Both hot spots of the old grid are gone, and the worst pins now
lie in the central column's logic, 9 mV below the supply.

The M6 demand rose with the centred QP context, which brings the request
path straight across banks 0 and 1 (678 nets in the run route-clean), and
not with the grid. The new M6 straps over the QP context cut the core
straps beside bank 1's east macro, so it reads 1,098 usable tracks.
Global-route demand fell on M5 (14.5% to 14.4%) and M7 (15.7% to 15.0%)
as the straps took resource. The figures rest on the macros' typical
Liberty power, so the IR drop is an estimate.

Timing and routing
------------------

Sign-off ran ``--only slack,electrical,routing`` on ``ir1``::

   PASS  routing      5 of 5 items passed
   FAIL  slack        60 of 63 items passed
         fail hold/func/FF: -0.002553 ns (at least 0),
         u_core.u_fill.beat_data[121]$_DFF_P_/QN to
         u_core.u_rob.u_rob_bank3.g_entry[0].data[20]$_DFF_P_/SI;
         13 of 34274 endpoints miss, by 0.01967 ns in all
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 9 pins over; worst rebuffer1838/A 0.3733 ns (at most 0.32)

Setup is met with +27.3 ps. The hold misses are scan inputs (SI) of bank
3's write buffer, where the chain hops between entries behind different
clock gates. In the flow's worst path the capture branch arrives 38 ps
after the launch branch, and the data is a bare QN to SI wire. The slew
misses are the eight INVx4 loads of one INVx1 repair inverter
(``rebuffer1824``), as in signoff-full1 where ``scan_en`` had no tree.

A control variant ``ir0`` was built with the old grid, the same netlist and
floorplan. It shows what the grid costs in the flow's own figures:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS
     - Hold WNS at global route
     - Hold WNS, final
     - Cells
   * - ``ir0``, old grid
     - +26.1 ps
     - +7.7 ps
     - +4.4 ps
     - 84,046
   * - ``ir1``, new grid
     - +19.6 ps
     - +6.1 ps
     - +1.8 ps
     - 84,620
   * - ``ir2``, new grid, hold margin 10 ps
     - +29.9 ps
     - +10.0 ps
     - +1.7 ps
     - 85,217

A larger hold margin (``HOLD_SLACK_MARGIN`` of 10 on the command line,
from the placement of ``ir1``) bought nothing on the final layout, because
detailed routing widens the skew between the gated branches of bank 3 and
no buffer sits on those SI wires. The miss has to be cleared in the scan
order or in those branches of the tree.

Not checked
-----------

Sign-off's grid, macros and DRC checks passed on ``ir1``. The DRC deck ran
on 90 of the die's 450 windows, so the new via arrays and the wider M8 and
M9 straps are checked only there. LVS was not run. The IR figures rest on the final netlist of signoff-full1,
which is older than the RTL in the tree. The sign-off configuration still
holds the bump sources of the old grid. They must be replaced by the
output of ``scripts/bump_sources.tcl`` on the next layout built with this
grid.
