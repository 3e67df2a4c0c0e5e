Whole sign-off on the layout of the current RTL
===============================================

The netlist of commit 5d6d3f9 (the drain's split of a host beat at one
free credit) was synthesized to 52,797 cells and taken to GDS with the
flow of commit 2de652b: the register file's LEF with M4 obstructed in
full, a 0.48 um gap between the register file and the fetch lists, and
the layout timed with ``scan_en`` free. Then ``signoff run
signoff/rre.toml --record`` ran whole on it, in all three modes at every
corner, with the IR drop of the virus run fed from the bump points that
``scripts/bump_sources.tcl`` wrote for this die. The run took 36 minutes.

Verdict::

   SIGNOFF FAIL rre (not signed off): 25 passed; failed: routing, slack,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels,
   faults

Each of the four failures was a pending row with nothing left under it
(for example ``nothing fails under the pending row rre:slack: remove the
row``). Every item of those checks passed, and the rows were removed
afterwards. ``runs/signoff.csv`` holds the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack, worst mode and corner
     - at least 0
     - +20.1 ps (func and mbist, SS)
   * - hold slack, worst mode and corner
     - at least 0
     - +1.4 ps (FF, every mode)
   * - router markers (sign-off's checker)
     - none
     - 0
   * - DRC, LVS
     - clean
     - clean
   * - slew and capacitance
     - within Liberty and the constraints
     - worst slew 246 ps against 320 ps (SS)
   * - clock latency and skew at the registers (sign-off's figures)
     -
     - 306 ps and 37 ps (SS)
   * - clock pin slew
     - at most 60 ps (TT)
     - 32.5 ps
   * - port registers from the mean clock arrival
     - within 47 ps
     - 12.3 ps
   * - static IR drop, VDD and VSS
     - at most 2.4%
     - 1.21% and 1.29% (8.5 and 9.1 mV)
   * - power of the virus run (TT)
     -
     - 64.6 mW, of which 36.4 mW macros
   * - coverage, lines and branches
     - at least 90%
     - 99.0% and 98.4%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
   * - placed cells, utilization
     -
     - 71,501, 57.9%
   * - die
     -
     - 437.83 x 97.47 um

The project's own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Target
     - Result
   * - clock insertion with macro pins (metrics, SS, late derate, SPEF)
     - at most 350 ps
     - 367.1 ps, at a ROB macro's clock pin; registers 346.4 ps
   * - clock skew with macro pins (same)
     - at most 80 ps
     - 61.0 ps
   * - power ratio, virus against sustained standard cells (TT)
     - at least 1.15
     - 22.34 against 21.39 mW, 1.044
   * - placed cells
     - about 50,000
     - 71,501

Cause and fix
-------------

The 313 markers of run route-10e369c came from the register file's own
LEF. Its M4 obstruction starts 0.1 um inside the west edge, where the
signal pins end and the supply rails begin 0.048 um in. The router ran
signal wires and via landings through that strip and met the rail ends
(``Lef58EolKeepOut`` and ``Metal Spacing`` against VDD and VSS). The
other three macros obstruct the whole of M4 and routed clean at any
position. With the run-time copy of the LEF, the first route left one
marker: a wire to the lowest pin of the fetch lists at zero spacing to
the register file's corner, where the two abutted. The gap of ten M4
tracks removed it, and the router then finished with none::

   [INFO DRT-0199]   Number of violations = 0.
   Routing ECO: clean

With ``scan_en`` free in the layout's constraints, repair buffered the
scan enable net (worst slew 246 ps where the drain's SE pins had
401 ps) and fixed hold on the shift paths, so the hold misses of run
ir-grid on bank 3's scan inputs are gone.

What stays open
---------------

* The macro clock pins arrive 21 ps after the latest register, because
  each hangs on a BUFx4 copy of a leaf buffer that drives the 25 fF pin
  in 60 ps. A larger buffer is being tried.
* The placed count is 43% over the estimate; hold buffers at the SRAM
  inputs and on scan hops between clock gates take 8,797 cells.
* The virus run's standard-cell power is only 4.4% above the sustained
  run's.
* The mutant survivors are listed in the sign-off report (3 of 30 and 3
  of 20).
* The DRC deck ran on 88 of the die's 440 windows, as sign-off draws
  them; 94,896 markers in 16 rules that stock blocks break too were not
  judged.
