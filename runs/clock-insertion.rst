Clock insertion with the macro clock pins
=========================================

On the layout of run signoff-2de652b the latest clock pin was a ROB
macro's, at 367.1 ps at the slow corner with the late derate and the
extracted wires (``scripts/metrics.tcl``), against the 350 ps of the
specification. The latest register arrived at 346.4 ps. The clock path
to that macro showed where the extra time came from::

   clkbuf_8_11__f_clk/Y (BUFx12f_ASAP7_75t_SL)           21.00  259.03
   clock_macro_..._bank3_u_lo_u_macro_clk/Y (BUFx4_ASAP7_75t_SL)  60.40  319.44
   u_core.u_rob.u_rob_bank3.u_lo.u_macro/clk (fakeram_256x128)     2.52  321.96

Each macro clock pin hung on a copy of the nearest leaf buffer, which was
a BUFx4 driving the 25 fF pin in 60 ps, where the tree's other stages
take 21 to 38 ps.

Three changes were tried and each taken to GDS with no router marker:
clk2 from the floorplan at eight threads, clk3 and clk4 from clk2's
placed database at four.
The scan chains of variants clk2 to clk4 are also stitched by clock
domain (see below).

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Insertion
     - Skew
     - Placed cells
   * - base (signoff-2de652b)
     - none
     - 367.1 ps, at a macro pin
     - 61.0 ps
     - 71,501
   * - clk2
     - BUFx12f for each macro clock pin
     - 355.6 ps, at a register; macros 352.9 ps
     - 52.3 ps
     - 69,688
   * - clk3
     - as clk2, leaf clusters of 32 sinks within 30 um (24 within 20)
     - 357.1 ps
     - 48.2 ps
     - 69,390
   * - clk4
     - as clk2, leaf clusters of 48 sinks within 40 um
     - 360.1 ps
     - 53.6 ps
     - 69,629

The BUFx12f took the macros below the registers. Larger leaf clusters
did not shorten the tree: the latest register is still ten buffer stages
from the clock pin on the east edge, each 21 to 44 ps at the slow corner,
so the latest arrival stays about 6 ps over the limit (339 ps without the
5% late derate). The settings of clk2 are kept. On the netlist of the
frozen RTL, which differs only in the TAP, the same settings gave 337.3 ps
and 51.8 ps (run rebuild-33f58a9), so the target is met there, with a
margin that the placement can move by 18 ps.

Scan stitching by clock domain
------------------------------

Of the 8,797 hold buffers of run signoff-2de652b, those on scan inputs
sat mostly on hops between flops behind different clock gates: 3,091 of
the 3,184 scan inputs with a hold buffer were fed from another clock
domain. The stitcher now visits, within each half band, one domain after
another in the order of their mean x, and each domain's flops in x
order. That left 1,226 runs of one domain over the eight chains, 891
scan inputs with a hold buffer, and 6,912 hold buffers in all. Most of
the rest lie in chains of up to five at the SRAM inputs, which need
about 50 ps of hold at every corner.
