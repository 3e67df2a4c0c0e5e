IR drop of release 1.7 with one bump a rail left out
====================================================

The layout of release 1.7, as judged by run signoff-3beb9b5, was judged
again by sign-off's own ``ir`` check on a copy of the sign-off
configuration without, for each rail, the bump nearest that rail's worst
pin. This is run bump-out-3beb9b5. Its figures are for the top level's
planning and are not a target of the block.

How it was run
--------------

``make ir-report`` with ``IR_RUN=signoff-3beb9b5`` ran in the main
checkout at commit 258cf6d on the output of run signoff-3beb9b5 in its
clean clone (``IR_SIGNOFF`` and ``SCRIPTS_BUILD`` pointed there), whose
final DEF is byte-equal to the main checkout's. The first attempt, with
the scripts of the release commit, stopped at ``ir map: FAIL
signoff/rre.toml has no power.sources.VDD``: the supply sources moved to
``signoff/rre.common.toml`` when the configuration was split for release
1.6, and neither IR script read included files. Commit 258cf6d lets
both find them there. ``scripts/ir_bump_out.py`` then wrote a copy of
that file and a copy of the configuration that includes it::

   ir bump out: VDD worst pin clkbuf_leaf_3__016593_ at (164.5, 12.2); leaving out the bump at (123.5, 23.7), 42.7 um away, 12 of 112 points, 8 of 9 bumps kept
   ir bump out: VSS worst pin load_slew42905 at (163.0, 94.5); leaving out the bump at (126.3, 73.7), 42.2 um away, 12 of 120 points, 8 of 9 bumps kept

Sign-off ran the copy under its own name (``rre_bump_out``) in 26
minutes, beside the release bars' run::

   FAIL  ir           1 of 2 items passed, 1588 s
           fail drop/VSS: 2.433 % (at most 2.4), 17 mV at load_slew43080 (162.459, 94.5)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - All 18 bumps (signoff-3beb9b5)
     - One bump a rail left out (bump-out-3beb9b5)
   * - VDD worst drop
     - 1.70% (11.9 mV)
     - 2.14% (15.0 mV)
   * - VSS worst drop
     - 1.94% (13.6 mV)
     - 2.43% (17.0 mV)
   * - the same at 1.25 times the virus power, VDD and VSS
     - 2.13% and 2.43%
     - 2.68% and 3.04%

The worst pins moved from the clock cells at (305, 43) um in release 1.5
to the clock leaf buffer at (164.5, 12.2) um (VDD) and repeaters at the
north edge near x = 163 um (VSS), both over 40 um from their nearest
bump. The top level keeps 0.57% (4.0 mV) of the 3% at 1.25 times the
virus power on VSS with every bump connected, and losing the VSS bump at
(126.3, 73.7) um takes the block alone over the 3%. The maps are
``runs/ir-VDD.png`` and ``runs/ir-VSS.png``, drawn from run
signoff-3beb9b5.
