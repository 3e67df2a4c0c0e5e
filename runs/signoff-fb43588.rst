Release runs of 1.6
===================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
fb43588, the release 1.6 commit, in 2 hours 9 minutes on this machine. It
first rebuilt release 1.5 and ran ``signoff/rre.toml`` on it (run
signoff-fb43588), with the hand-off views and the project's scripts, then
checked that the base's 28 inputs equal those of commit a97a59b, built the
ECO and ran ``signoff/rre.host_error_count.toml`` on it (run
signoff-eco-fb43588), with the ECO's DRC of its changed wires, its
hand-off views, the project's scripts, the spare inventory and the patch
writer's failing inputs. The base's final DEF is byte-equal to that of
the release 1.5 clone (run signoff-a97a59b), and the ECO's final DEF to
that of the main checkout's ECO variant, from which the release 1.6 views
were committed.

Verdicts::

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rre.host_error_count: 31 passed; not applicable: antenna, levels, record

Every check passed all its items in both runs. The ECO's run:
``frozen`` 11 of 11 (placement, base layers, pins, pin order, outline,
clock tree, V7, M8, V8 and M9 with 0 changes; the except entry allowed
the eight count flops' clock pins and matched each), ``goals`` 13 of 13
(0 cells added, removed, resized or moved, 135 nets rerouted against at
most 150), ``equiv`` 6 of 6 against the resynthesized RTL, ``rtl`` 7 of 7
against the patched RTL, ``bench`` 16 of 16 and ``gatesim`` 24 of 24 with
the patched bench (``+test=mbist`` and ``+test=tap`` among them, on the
synthesized and the final netlist from three random starts and from all
ones), ``rebuilt`` 15 of 15 on ``views/release-1.6``, ``faults`` 20 of 20,
``mutants`` 30 of 30 and 19 of 20 control mutants by the design's own
bench (mutant 91 survives), ``drc`` on 88 of the die's 440 windows,
``lvs``, ``ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff-fb43588 (1.5)
     - Run signoff-eco-fb43588 (1.6)
   * - setup slack, SS
     - +33.8 ps
     - +33.7 ps
   * - hold slack, FF
     - +11.8 ps
     - +11.8 ps
   * - IR drop at the virus power
     - 2.00%
     - 2.00%
   * - power at the virus workload
     - 74.78 mW
     - 74.80 mW
   * - synthesized cells (sign-off's count)
     - 58,024
     - 58,501
   * - timed endpoints
     - 97,761
     - 97,809
   * - wire length
     - 822,785 um
     - 824,426 um
   * - control mutants by the design's own bench
     - 19 of 20
     - 19 of 20

The project's scripts in the same ``make signoff``::

   release 1.5:  scan shift: PASS, 15088 flops in 8 chains
                 reset x: PASS
                 power ratio: virus 28.266 mW, sustained 24.356 mW, ratio 1.161 (target at least 1.15)
                 metrics: all PASS (utilization 57.3%, 67,726 placed, insertion 322.3 ps, skew 46.8 ps)
   release 1.6:  eco drc: clean: no new marker of a rule that the base keeps, 220 new markers of rules that the base breaks
                 scan shift: PASS, 15096 flops in 8 chains
                 reset x: PASS
                 power ratio: virus 28.278 mW, sustained 24.368 mW, ratio 1.160 (target at least 1.15)
                 metrics: all PASS (utilization 57.3%, 67,726 placed, spares in use 74, insertion 322.9 ps, skew 46.8 ps)
                 spare inventory: 1188 spares in 66 groups, 1114 free
                 ECO: the patch writer stopped on each of 4 bad descriptions

The ECO leaves the base's worst paths as they were. Its own paths are
timed in runs/eco-host-error-count.rst. CI (``.ci/run`` in a clean clone
with an empty HOME) passed 10 of 10 on commit fb43588.

Release run
-----------

``signoff run signoff/rre.host_error_count.toml --release --out
build/signoff-release-hec`` ran on the same build after the recorded
runs, with ``signoff/pending`` empty, in 69 minutes::

   SIGNOFF PASS rre.host_error_count: 32 passed; not applicable: antenna, levels

``faults`` passed 22 of 22 with the two planted only at a release: the
power ratio's runs swapped (the ratio script failed) and a 10 nm M2
square beside ``hec_carry4`` (``make eco-drc`` failed on M2.W.1, a rule
that the base keeps). ``record`` passed 28 of 28 against the figures
that the recorded run wrote.
