First whole sign-off run
========================

The first routed layout (flow variant ``final``, from the 96-tag netlist
of the first core, run clock-route) was judged with a whole ``signoff run
signoff/rre.toml`` in all three modes at every corner, with the IR drop of
the virus run fed from the bump array. It took 60 minutes. The testbench
and RTL checks read the working tree while the core was being changed, so
their results describe that RTL and not the layout's netlist.

Verdict::

   SIGNOFF FAIL rre (not signed off): 18 passed; failed: bench, coverage,
   mutants, gatesim, rtl, structure, crossings, routing, ir, electrical,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack, worst mode and corner
     - at least 0
     - +27.0 ps (func and mbist, SS)
   * - hold slack, worst mode and corner
     - at least 0
     - +1.3 ps (FF)
   * - clock insertion delay
     - at most 350 ps
     - 301 ps (SS)
   * - clock skew
     - at most 80 ps
     - 33 ps
   * - port register skew
     - at most 47 ps
     - 12 ps
   * - clock pin slew
     - at most 60 ps
     - 31 ps
   * - static IR drop, VDD and VSS
     - at most 2.4%
     - 5.01% and 5.29% (35.1 and 37.0 mV)
   * - power of the virus run
     -
     - 99.8 mW, of which 64.9 mW macros
   * - placed cells, utilization
     -
     - 78,426, 57.4%

What failed
-----------

* ``ir``: the worst drop sits at ``u_tag_table`` (318, 28 um). The run
  added the full SRAM estimates (3.0 and 1.5 mW) on top of the macros'
  Liberty power, which on its own already gives 3.04 to 3.10 mW for each
  fakeram_256x128, 5.84 mW for the register file and about 3.0 mW for the
  other two. The configuration now adds nothing, which takes the virus
  power to about 71 mW. The drop then scales to about 3.8%, still over the
  limit, so the grid needs more metal.
* ``routing``: three markers on M4 at a pin of ``u_tag_table`` (one net).
* ``electrical``: 28 scan enable pins (SE) of the drain with 401 ps of
  slew against 320 ps; ``scan_en`` has no buffer tree yet.
* ``structure`` and ``crossings``: the tied AETH syndrome, the unread
  RLAST and RRESP[0], and the crossings had no entries. They are now listed
  with their reasons.
* ``bench``, ``coverage``, ``mutants``, ``gatesim``: ``+test=sustained``
  (axi_rready falls with interleaved completions) and ``+test=config``
  (a credit limit of 1 stops the engine) fail on the RTL.
* ``rtl``: the layout's netlist is older than the RTL in the tree.
* ``record``: runs/signoff.csv has no row yet.

Passed: lock, placement, size, design, grid, equiv, lvs (traced metal; no
ASAP7 deck), parasitics, slack (63 items), corners, power, macros, drc (on
90 of 450 windows), exceptions, constrained, clocks, sdc and goals. RTL
commit of the working tree at the end of the run: c3a8ab9.
