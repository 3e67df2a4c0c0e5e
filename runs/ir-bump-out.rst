IR drop with one bump a rail left out
=====================================

The top level needs to know what the block's drop becomes when one bump
over it is lost, so that it can plan its own share of the 3% limit. The
frozen layout of run rebuild-33f58a9 was judged again by sign-off's own
``ir`` check, on a copy of the sign-off configuration without, for each
rail, the bump nearest that rail's worst pin. This is run
bump-out-33f58a9. Its figures are for planning and are not a target.

How it was run
--------------

The run used a clean checkout of commit 33f58a9, whose testbench and
netlist are those of the frozen layout, with the build results of run
rebuild-33f58a9 (the same DEF, netlist and register file LEF by their
checksums). The copy of the configuration was written by
``scripts/ir_bump_out.py``, which groups the source points of
``[power]`` into bumps, finds the worst pin of each rail in the ``ir``
output of run rebuild-33f58a9, and drops the bump of that rail nearest to
it::

   ir bump out: VDD worst pin clkbuf_0__017903_ at (169.3, 13.2); leaving out the bump at (123.5, 23.7), 47.0 um away, 12 of 112 points, 8 of 9 bumps kept
   ir bump out: VSS worst pin rebuffer15767 at (313.6, 8.6); leaving out the bump at (274.7, 23.7), 41.7 um away, 16 of 120 points, 8 of 9 bumps kept

A separate file is needed because the IR workload is fixed in the locked
limits file, and an included file cannot replace the sources. Sign-off
read the copy under its own name (``rre_bump_out``), and ``signoff run
build/irdoc/rre_bump_out.toml --only ir -j 2`` ran the activity and power
steps that the check needs and then the check itself, in 25 minutes::

   PASS  ir           2 of 2 items passed, 1482 s
           note: static, with ideal supplies: VDD at the 100 points of power.sources; VSS at the 104 points of power.sources
   SIGNOFF PARTIAL rre_bump_out (not signed off): 1 passed; not run: lock, design, ...

   Net VDD   Total power: 6.45e-02 W   Worstcase IR drop: 1.12e-02 V   Percentage drop: 1.60 %
   Net VSS   Total power: 6.45e-02 W   Worstcase IR drop: 1.22e-02 V   Percentage drop: 1.74 %

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - All 18 bumps (rebuild-33f58a9)
     - One bump a rail left out (bump-out-33f58a9)
   * - virus power
     - 64.5 mW
     - 64.5 mW
   * - VDD source points and bumps
     - 112 on 9
     - 100 on 8
   * - VSS source points and bumps
     - 120 on 9
     - 104 on 8
   * - VDD worst drop
     - 9.13 mV (1.30%), ``clkbuf_0__017903_``
     - 11.2 mV (1.60%), the same instance
   * - VSS worst drop
     - 9.08 mV (1.30%), ``rebuffer15767``
     - 12.2 mV (1.74%), the same instance
   * - average drop, VDD and VSS
     - 2.48 and 2.62 mV
     - 3.11 and 3.35 mV
   * - at 1.25 times the virus power, worse rail
     - 1.63%
     - 2.18%

The worst pins stay where they were. Their nearest bumps of the rail are
now 56 um (VDD, at (224.3, 23.7)) and 64 um (VSS, at (375.5, 23.7))
away. Both rails stay within the 2.4% of the block's limit, so no grid
change follows from this run.

Not checked
-----------

Only one bump of each rail was left out, the one nearest the worst pin.
A lost bump elsewhere, two lost bumps, or the current that each remaining
bump then carries was not computed. The figures rest on the macros'
typical Liberty power and on the virus workload of the frozen testbench,
which is being replaced by a harder one, so they must be taken again on
the final layout with ``scripts/ir_report.sh``.
