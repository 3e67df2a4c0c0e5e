Synthesis at 96 tags
====================

After the first synthesis the tag count was set to 96 and the core RTL
shortened several paths. This record covers ``make synth`` on commit
c3a8ab9 and the equivalence check, which no longer passes.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 tags (synth-first)
     - 96 tags (c3a8ab9)
   * - All cells
     - 75,252
     - 62,120
   * - Logic cells without buffers and ties
     - 74,841
     - 61,881
   * - Flip-flops
     - 19,510
     - 16,502
   * - Standard cell area
     - 11,197 um2
     - 9,292 um2
   * - SLVT share
     - 8.7%
     - 6.7%
   * - Estimated slack of synthesis
     - +10 ps
     - +3 ps
   * - Worst slack, ideal clocks and unbuffered nets
     - -327 ps
     - -254 ps
   * - TNS, same view
     - -759 ns
     - -78 ns

The layout flow has since taken a 62,539-cell netlist of a slightly
earlier RTL to GDS
with 84,476 cells without fill, so the whole flow adds about 35% here,
more than the 1.05 times plus 9,000 to 15,000 cells that the first record
assumed. At that rate 128 tags would give about 101,000 cells and 96 tags
about 84,000, so 96 stays the count nearest to the plan's 50,000. Of the
16,502 flip-flops, 7,356 still have an AO32 hold multiplexer at D and
9,376 inverters sit on QN outputs.

Worst paths
-----------

All ten worst endpoints start at ``u_core.u_scheduler.after_any_q[1]``
and end in the drain (``deferred_qp``, ``follow_tag``, ``current_tag``),
at -237 to -254 ps through 27 or 28 cells. The scheduler's second-level
pick leaves ``after_any_q`` through about a dozen cells of priority logic
as the picked tag, which the drain then uses to read ``qp`` and the other tag
state through a 96-way select before the register. Registering the picked
tag, or the fields that the drain takes at the start, cuts this path in
two. By the layout estimate the return path, from
``u_core.u_drain.current_tag[1]`` to ``u_core.u_scheduler.after_index_q``,
is the latest, at +2.9 ps through 28 cells.

.. list-table:: Worst endpoint into each unit, ideal clocks and unbuffered nets
   :header-rows: 1

   * - Unit
     - Endpoint
     - Slack (ps)
     - Cells on the path
   * - drain
     - ``deferred_qp[1]``
     - -254
     - 28
   * - tag state
     - ``beat_valid[217]``
     - -200
     - 24
   * - fetch lists
     - ``u_qp_lists.u_macro/wd_in[6]``
     - -133
     - 3
   * - scheduler
     - ``after_index_q[20]``
     - -103
     - 26
   * - fill
     - ``rready_q``
     - -95
     - 24
   * - reorder buffer
     - ``u_rob_bank1.u_lo.u_macro/addr_in[6]``
     - -78
     - 22
   * - tag allocator
     - ``group_index_q[16]``
     - -57
     - 18
   * - fetch issue
     - ``u_ar_queue.count[0]``
     - -17
     - 5

Equivalence
-----------

``make equiv`` ends with exit 2 (inconclusive) on the 96-tag netlist::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found

With 96 entries in the per-tag arrays and a 7-bit tag, the reads at
run-time indexes can pass entry 95, where the RTL gives x. The reference
lists them (SV-276), in ``rre_drain.sv`` (next tag, scoreboard, slots,
packet flags and more), ``rre_fill.sv`` (next slot) and
``rre_fetch_lists.sv`` (next tag). The job now takes x as don't care when
the reference holds any, which is what the checker asks for, but the
search still found no relation between the registers in 14 minutes. A
second job that named ``rst_n`` and ``trst_n`` as resets (mode reset, 16
cycles) had not ended after 40 minutes and was stopped, and a third, in
the default mode with the same resets named, used up its 2,400 s budget
and was inconclusive too. The same RTL with
``TAG_COUNT`` 128 proves in 3.5 minutes, so the reads past the last entry
are the cause. The fix belongs in the RTL: keep every run-time index
inside its array, for example by reading 0 for a tag of 96 or more. Until
then the equivalence target fails, as it must.

``make early`` on this netlist passed lock, sdc, constrained and exceptions
in all three modes (27 exceptions, each with its reason and its paths).

Not checked here: hold, the shift and memory test modes beyond the early
sign-off run on the netlist, and any figure after placement.
