Whole run of commit d1d290e
===========================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
d1d290e, the first whole run on the layout of commit 9a7cb15 (the macro
clock branches) and on the RTL with the line link reset. The whole
``make signoff`` took 56 minutes on this machine.

Verdict::

   SIGNOFF FAIL rre (not signed off): 29 passed; failed: faults;
   not applicable: frozen, antenna, levels, record

Every check of the design passed all its items. ``gatesim`` passed 24 of
24, so the memory test miss of release 1.0 (final netlist, seed 2) is
gone. ``faults`` failed three of 19 planted faults, none of them in the
design:

::

   error scan_enable_cut: the command fails without the fault:
     make[1]: *** No rule to make target 'build/scripts/6_final.v', needed by 'check-scan'.
   fail host_keeps_reads_over_reset: no item of bench:run/test=reset went from pass to fail
   fail ready_during_reset: no item of bench:run/test=reset went from pass to fail

The scan fault's copy had no scripts' netlist. ``make signoff`` asked for
``$(SCRIPTS_NETLIST)``, which make had set when it read the Makefile, before
the layout existed, so it named the placed netlist. The sub-make had no rule
for that file and the final netlist was written only after the sign-off
run. ``make scripts-netlist`` now names the netlist in the make that writes
it.

The two reset faults named the reset run as ``run/test=reset``. Since
commit 85b81fd that run starts from random register values and its item is
``run/test=reset,verilator+rand+reset+2,verilator+seed+2``. Both faults made
that run fail (``req_ready high while rst_n is low``, and the assertion
``a_written_once``), but under another name. The fault list now names the
new item.

With both fixes, ``signoff run --only faults`` on the same layout passed 19
of 19 (714 s). The whole run was then made again on commit 3f2c11e (run
signoff-3f2c11e).

The scripts: scan shift passed (8 chains, 19,733 flops), reset from X
passed (``req_ready`` 261 cycles after ``rst_n``), the power ratio passed
at 1.184 (30.89 against 26.09 mW), and the metrics script failed on the
placed cells (79,353) and the utilization (63.6%), which are listed in
signoff/pending. Clock insertion was 338.6 ps and skew 55.0 ps.

``make ir-report`` ran on this run's output, in the same clone: the IR maps
(since replaced by those of run signoff-84dfc51, which are equal but for the run name), the power by class and the run with
one bump a rail left out (bump-out-d1d290e, 22 minutes on two threads).

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop, all bumps
     - Drop, nearest bump left out
   * - VDD
     - 1.89% (13.2 mV), ``clkbuf_0__021217_`` at (168.9, 10.0)
     - 2.28% (16.0 mV), same instance
   * - VSS
     - 1.93% (13.5 mV), ``u_core.u_fill.beat_data[217]`` at (162.6, 94.5)
     - 2.51% (17.6 mV), ``u_core.u_fill.beat_data[142]`` at (158.7, 94.5)

The configuration without the bumps failed its ``ir`` check on VSS, as a
configuration with a bump missing may. That figure is for the top level,
not a target of the block.
