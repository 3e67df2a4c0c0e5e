Release run of 1.7
==================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
3beb9b5, the release commit, in 76 minutes on this machine. It
synthesized the RTL, ran the layout flow, wrote the hand-off views and
the scripts' netlist, ran ``signoff/rre.toml`` (run signoff-3beb9b5) and
then the project's scripts. The final DEF is byte-equal to that of the
main checkout, from which the committed views were renewed.

Verdict::

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed all its items: ``rebuilt`` 15 of 15, ``equiv`` 6 of 6,
``rtl`` 7 of 7, ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``faults`` 20 of
20, ``goals`` 8 of 8 (lowest sustained draw 0.9755), ``coverage`` (lines
99.5%, branches 99.0%), ``mutants`` (every mutant caught, and 19 of 20
control mutants, control mutant 91 surviving as before), ``clocks`` 24 of
24, ``drc``, ``lvs`` and ``ir``. The latency run measured 12 cycles in
each of its 24 trials (``bench_min_idle_head_latency_cycles`` and
``bench_max_idle_head_latency_cycles`` both 12), and its checks of at
most and at least 12 cycles passed on the RTL and on both netlists from
every start. The project's scripts all passed, so ``make signoff``
exited 0.

A whole ``make signoff`` in the main checkout at commit 96fa38b (the
order-rule monitor of 6ee7e15 entered its working tree during the run),
with the first layout of the mends and before the bench's new tests,
passed every check of the sign-off command
except ``record`` (figures differ from release 1.5's, as they must without
``--record``), and the metrics script failed on the utilization, 58.0%
against at most 58%. Commit de2ebe6 made the guard of the oldest rule
coarser and took about 45 um2 of logic out (runs/mends-1.7.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run signoff-a97a59b (1.5)
     - Run signoff-3beb9b5 (1.7)
   * - setup slack, SS
     - at least 0
     - +33.8 ps
     - +26.0 ps
   * - hold slack, FF
     - at least 0
     - +11.8 ps
     - +13.3 ps
   * - IR drop, VDD and VSS
     - at most 2.4%
     - 2.00% and 1.96%
     - 1.70% and 1.94%
   * - virus power, sign-off (clock power)
     -
     - 74.78 mW (10.38 mW)
     - 75.40 mW (10.56 mW)
   * - clock insertion and skew, SS (metrics script)
     - at most 350 and 80 ps
     - 322.3 and 46.8 ps
     - 328.1 and 41.6 ps
   * - synthesized cells (sign-off's count)
     - at most 1.5 times 100,000 (the locked limits)
     - 58,024
     - 59,134
   * - placed cells, spares and taps aside
     - about 68,000 (a tenth either way)
     - 67,726
     - 68,973
   * - utilization after routing
     - 54% within 4 points
     - 57.3%
     - 57.7%
   * - SLVT share of cells
     - at most 32%
     - 7.4%
     - 7.0%
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.161
     - 1.157
   * - idle head-of-line beat, worst trial
     - at most 12 cycles
     - 12 (8 trials, slots 0 to 3)
     - 12 (24 trials, slots 0 to 7, up to 4 KB)

The scripts: scan shift passed (8 chains of 1,902 to 1,904 flops, 15,225
in all, with the 132 spare flip-flops counted apart), reset from X passed
(``req_ready`` 261 cycles after ``rst_n``, 8 control outputs known for
600 cycles), the power ratio passed at 1.157 (28.18 against 24.36 mW) and
the metrics script passed every target.

Area by class (metrics script, um2):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5 cells
     - 1.5 area
     - 1.7 cells
     - 1.7 area
   * - scan flip-flops
     - 15,088
     - 5,516.7
     - 15,225
     - 5,565.5
   * - logic from synthesis
     - 42,254
     - 4,125.8
     - 43,135
     - 4,229.4
   * - clock buffers
     - 1,343
     - 429.9
     - 1,409
     - 453.6
   * - repeaters and port buffers
     - 3,601
     - 369.3
     - 3,049
     - 290.7
   * - setup repair
     - 1,970
     - 131.6
     - 3,548
     - 250.4
   * - hold
     - 2,878
     - 184.3
     - 2,015
     - 134.0
   * - standard cells in all
     - 75,017
     - 11,234.6
     - 76,264
     - 11,400.7

The clock insertion is 3.1 ps over the 325 ps that the tree aims at,
inside the 350 ps limit. Setup repair doubled in area. The synthesis
estimate put the latest path at the drain's follow lookup
(``follow_link`` to ``current_last_slot``), 3 ps inside the period, and
the new lookup of the follow at a start from the offer adds a 128-way
selection by ``offer_tag`` to the same registers. These paths were not
read one by one after routing.

Release bars
------------

``signoff run signoff/rre.toml --release --out build/signoff-release``
then ran once on the same build, with signoff/pending empty, in 64
minutes::

   PASS  faults       21 of 21 items passed, 1658 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, antenna, levels

The fault planted only there, ``power_runs_swapped``, was caught, and the
record check found every figure within its tolerance of runs/signoff.csv
as run signoff-3beb9b5 wrote it. At a release the mutants count the
design's own bench alone: every mutant was caught and 19 of 20 control
mutants, with control mutant 91 surviving as in every run since it was
drawn.

CI (``.ci/run`` in a clean clone of 3beb9b5 with an empty HOME) passed 9
of 9 in 31 minutes, beside the recorded run.
