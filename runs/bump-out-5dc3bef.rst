IR drop of release 1.3 with one bump a rail left out
====================================================

The top level needs to know what the block's drop becomes when one bump
over it is lost, so that it can plan its own share of the 3% limit. The
layout of release 1.3, as judged by run signoff-5dc3bef, was judged again
by sign-off's own ``ir`` check, on a copy of the sign-off configuration
without, for each rail, the bump nearest that rail's worst pin. This is
run bump-out-5dc3bef. Its figures are for planning and are not a target.

How it was run
--------------

The run used the clean clone of commit 5dc3bef and the build of run
signoff-5dc3bef. ``make ir-report IR_RUN=signoff-5dc3bef IR_THREADS=4``
wrote the power split, the maps and the worst instances of that run, and
``scripts/ir_bump_out.py`` then wrote the copy of the configuration. The
script groups the source points of ``[power]`` into bumps, finds the
worst pin of each rail in the ``ir`` output of run signoff-5dc3bef, and
drops the bump of that rail nearest to it::

   ir bump out: VDD worst pin FILLER_31_3309 at (179.8, 9.4); leaving out the bump at (224.3, 23.7), 46.7 um away, 12 of 112 points, 8 of 9 bumps kept
   ir bump out: VSS worst pin clkbuf_leaf_7__019230_ at (163.0, 95.0); leaving out the bump at (126.3, 73.7), 42.5 um away, 12 of 120 points, 8 of 9 bumps kept

The script does not skip fill cells, so its worst VDD pin is the filler
beside the clock root buffer ``clkbuf_0__019115_``, with the same
12.51 mV. The buffer lies 46.6 um from the same bump, so the choice of
bump is the same either way.

Sign-off read the copy under its own name (``rre_bump_out``) and ran the
activity and power steps that the check needs and then the check itself,
in 19 minutes. Its inputs (DEF, netlist, register file LEF, RTL,
constraints and testbench) have the same checksums as those of run
signoff-5dc3bef::

   PASS  ir           2 of 2 items passed, 1156 s
           note: static, with ideal supplies: VDD at the 100 points of power.sources; VSS at the 108 points of power.sources
   SIGNOFF PARTIAL rre_bump_out (not signed off): 1 passed; not run: lock, design, ...

   drop/VDD  2.1077 % (at most 2.4), 14.8 mV at clkbuf_0__019115_ (179.928, 9.45)
   drop/VSS  2.3491 % (at most 2.4), 16.4 mV at clkbuf_leaf_7__019230_ (163.026, 95.04)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - All 18 bumps (signoff-5dc3bef)
     - One bump a rail left out (bump-out-5dc3bef)
   * - virus power
     - 77.5 mW
     - 77.5 mW
   * - VDD source points and bumps
     - 112 on 9
     - 100 on 8
   * - VSS source points and bumps
     - 120 on 9
     - 108 on 8
   * - VDD worst drop
     - 12.5 mV (1.79%), ``clkbuf_0__019115_``
     - 14.8 mV (2.11%), the same instance
   * - VSS worst drop
     - 12.9 mV (1.84%), ``clkbuf_leaf_7__019230_``
     - 16.4 mV (2.35%), the same instance
   * - average drop, VDD and VSS
     - 3.33 and 3.48 mV
     - 4.31 and 4.29 mV
   * - at 1.25 times the virus power, VDD and VSS
     - 2.23% and 2.30%
     - 2.63% and 2.94%
   * - left to the top level of the 3%, worse rail
     - 0.70% (4.9 mV)
     - 0.06% (0.4 mV)

The worst pins stay where they were. Their nearest bumps of the rail are
now 58.2 um (VDD, at (123.5, 23.7)) and 67.5 um (VSS, at (227.1, 73.7))
away. Both rails stay within the 2.4% of the block's limit, so the copy's
``ir`` check passed and no grid change follows from this run.

Run bump-out-84dfc51 of release 1.2 gave 2.28% on VDD and 2.51% on VSS,
so VSS failed there with one bump fewer. The virus power is 1.1% lower
(77.5 against 78.4 mW), while the VSS drop without its bump fell by about
6%. The rest comes with the new layout, whose hot spots lie elsewhere (the
VDD hot spot moved from x = 168.9 to 179.9 um), and it was not analysed
further. At 1.25 times
the virus power the block alone still takes 2.94% on VSS with that bump
lost, so the top level must connect every bump over the block.

Not checked
-----------

Only one bump of each rail was left out, the one nearest the worst pin.
A lost bump elsewhere, two lost bumps, or the current that each remaining
bump then carries was not computed. No map of the drop without the bumps
was drawn, because the report draws the maps of the full sign-off run
only. The figures rest on the macros' typical Liberty power and on the
virus workload, so they are estimates. The other checks of sign-off were
not run on the copy.
