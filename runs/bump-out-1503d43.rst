IR drop of release 1.4 with one bump a rail left out
====================================================

The layout of release 1.4, as judged by run signoff-1503d43, was judged
again by sign-off's own ``ir`` check on a copy of the sign-off
configuration without, for each rail, the bump nearest that rail's worst
pin. This is run bump-out-1503d43. Its figures are for the top level's
planning and are not a target of the block.

How it was run
--------------

``make ir-report`` with ``IR_RUN=signoff-1503d43`` ran in the clean clone
of commit 1503d43 on the build of run signoff-1503d43. It wrote the power
split, the maps and the worst instances, and ``scripts/ir_bump_out.py``
wrote the copy of the configuration::

   ir bump out: VDD worst pin _070668_ at (168.1, 11.1); leaving out the bump at (123.5, 23.7), 46.4 um away, 12 of 112 points, 8 of 9 bumps kept
   ir bump out: VSS worst pin clkbuf_6_5__f_clk at (125.0, 23.2); leaving out the bump at (75.9, 23.7), 49.1 um away, 12 of 120 points, 8 of 9 bumps kept

Sign-off ran the copy under its own name (``rre_bump_out``) in 19
minutes::

   FAIL  ir           1 of 2 items passed, 1166 s
           fail drop/VDD: 2.406 % (at most 2.4), 16.8 mV at clkbuf_6_5__f_clk (125.01, 22.95)
           note: static, with ideal supplies: VDD at the 100 points of power.sources; VSS at the 108 points of power.sources

   drop/VSS  2.0937 % (at most 2.4), 14.7 mV at clkbuf_6_5__f_clk (125.01, 23.22)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - All 18 bumps (signoff-1503d43)
     - One bump a rail left out (bump-out-1503d43)
   * - virus power
     - 74.7 mW
     - 74.7 mW
   * - VDD worst drop
     - 12.8 mV (1.83%), ``_070668_``
     - 16.8 mV (2.41%), ``clkbuf_6_5__f_clk``
   * - VSS worst drop
     - 13.5 mV (1.92%), ``clkbuf_6_5__f_clk``
     - 14.7 mV (2.09%), the same instance
   * - at 1.25 times the virus power, VDD and VSS
     - 2.29% and 2.40%
     - 3.01% and 2.61%
   * - left to the top level of the 3%, worse rail
     - 0.60% (4.2 mV)
     - none

The VDD bump left out stands at (123.5, 23.7), next to the VSS hot spot
in bank 1's channel, so without it the clock buffer of that hot spot
becomes the worst VDD pin as well, at 2.41%. That is just over the
block's 2.4%, so the copy's ``ir`` check failed on VDD. Run
bump-out-5dc3bef of release 1.3 passed on both rails (2.11% and 2.35%).
The layout's hot spots moved with the new placement. At 1.25 times the
virus power the block alone would then take 3.01%, so the top level must
connect every bump over the block. No grid change was made for this
figure, since it is no target of the block.

Not checked
-----------

Only one bump of each rail was left out, the one nearest the worst pin.
A lost bump elsewhere, two lost bumps, or the current that each remaining
bump then carries was not computed, and no map of the drop without the
bumps was drawn. The figures rest on the macros' typical Liberty power
and on the virus workload, so they are estimates. The other checks of
sign-off were not run on the copy.
