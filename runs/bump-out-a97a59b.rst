IR drop of release 1.5 with one bump a rail left out
====================================================

The layout of release 1.5, as judged by run signoff-a97a59b, was judged
again by sign-off's own ``ir`` check on a copy of the sign-off
configuration without, for each rail, the bump nearest that rail's worst
pin. This is run bump-out-a97a59b. Its figures are for the top level's
planning and are not a target of the block.

How it was run
--------------

``make ir-report`` with ``IR_RUN=signoff-a97a59b`` ran in the clean clone
of commit a97a59b on the build of run signoff-a97a59b. It wrote the power
split, the maps and the worst instances, and ``scripts/ir_bump_out.py``
wrote the copy of the configuration::

   ir bump out: VDD worst pin clock_macro_pin_u_core_u_tag_table_u_macro_rclk at (305.0, 42.9); leaving out the bump at (325.1, 23.7), 27.7 um away, 12 of 112 points, 8 of 9 bumps kept
   ir bump out: VSS worst pin clkbuf_1_0_0_clk at (304.9, 43.2); leaving out the bump at (274.7, 23.7), 36.0 um away, 16 of 120 points, 8 of 9 bumps kept

Sign-off ran the copy under its own name (``rre_bump_out``) in 20
minutes, beside the release run::

   FAIL  ir           0 of 2 items passed, 1183 s
           fail drop/VDD: 2.413 % (at most 2.4), 16.9 mV at clock_macro_pin_u_core_u_tag_table_u_macro_rclk (305.046, 42.93)
           fail drop/VSS: 2.4767 % (at most 2.4), 17.3 mV at clkbuf_1_0_0_clk (304.938, 43.2)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - All 18 bumps (signoff-a97a59b)
     - One bump a rail left out (bump-out-a97a59b)
   * - virus power
     - 74.8 mW
     - 74.8 mW
   * - VDD worst drop
     - 14.0 mV (2.00%), the tag table's clock pin buffer
     - 16.9 mV (2.41%), the same instance
   * - VSS worst drop
     - 13.7 mV (1.96%), ``clkbuf_1_0_0_clk``
     - 17.3 mV (2.48%), the same instance
   * - at 1.25 times the virus power, VDD and VSS
     - 2.50% and 2.45%
     - 3.02% and 3.10%
   * - left to the top level of the 3%, worse rail
     - 0.50% (3.5 mV)
     - none

The worst pins of both rails lie in one cluster of clock cells at (305,
43) um: the trunk buffer ``clkbuf_1_0_0_clk``, the macro clock branches
to bank 2 and the QP lists beside it, and the tag table's clock pin
buffers (power and IR drop document, IR drop maps). The VDD bump left out
stands 27.7 um to the south-east of it and the VSS bump 36.0 um to the
south-west, so without either the same cluster stays the worst place, and
both rails go just over 2.4%. In run bump-out-1503d43 of release 1.4
only VDD failed (2.41% and 2.09%). No grid change was made for this
figure, since it is no target of the block.

Not checked
-----------

Only one bump of each rail was left out, the one nearest the worst pin.
A lost bump elsewhere, two lost bumps, or the current that each remaining
bump then carries was not computed, and no map of the drop without the
bumps was drawn. The figures rest on the macros' typical Liberty power
and on the virus workload, so they are estimates. The other checks of
sign-off were not run on the copy.
