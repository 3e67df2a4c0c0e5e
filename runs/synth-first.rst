First full synthesis and the tag count
======================================

The first complete RTL (commit 813be5d) was synthesized with ``make synth``
at the slow corner (SS, LVT first, RVT and SLVT allowed), with every
register kept at its own polarity and the 24 instantiated clock gates kept.
The same script was then run on copies of the RTL with ``TAG_COUNT`` set to
96 and 112, to choose the tag count that the requirements leave open
between 96 and 128. ``make equiv`` proved the 128-tag netlist equal to the
RTL (exit 0, in about 80 s).

Size
----

.. list-table::
   :header-rows: 1

   * - TAG_COUNT
     - All cells
     - Logic cells without buffers and ties
     - Flip-flops
     - Standard cell area (um2)
     - SLVT share
     - Estimated placed instances
   * - 96
     - 63,472
     - 63,205
     - 17,068
     - 9,530
     - 6.0%
     - 76,000 to 82,000
   * - 112
     - 68,916
     - 68,546
     - 18,289
     - 10,372
     - 7.1%
     - 81,000 to 87,000
   * - 128
     - 75,252
     - 74,841
     - 19,510
     - 11,197
     - 8.7%
     - 88,000 to 94,000

Every tag costs about 380 cells, of which 76 are flip-flops of the tag
state, the fill's beat counter and the allocator. The 11 macros (12,315
um2) come on top of the standard cell area, which is nearly twice the
6,000 um2 that the plan assumed for the floorplan.

The placed count is estimated as 1.05 times the synthesized cells, for
resizing and the buffers of the 264 high-fanout nets that synthesis leaves
to layout, plus 9,000 to 15,000 cells. A trial floorplan of the strip took
about 5,500 tap and end cap cells and 850 port buffers, the clock tree for
about 19,000 flip-flops needs about 1,000 buffers, and the macro inputs
need room for up to five hold buffers each (about 1,360 inputs), which sets
the upper end.

The cell count is set by the registers more than by the logic between
them. Of the 19,510 flip-flops, 11,178 have an AO32 hold multiplexer in
front of their D pin, and 12,511 inverters sit on QN outputs, because the
kit's scan flip-flop has QN only and each register keeps its own polarity.
That is about 43,000 of the 75,252 cells. Per-tag clock gates on the tag
state would turn many of the hold multiplexers into plain gates, and
moving per-tag fields that only the drain reads into the tag table would
remove their flip-flops.

Recommendation: ``TAG_COUNT`` 96. It is the count nearest to 50,000 placed
instances and is still about 55% over it, so the RTL has to shrink as well.
The sustained-rate target then holds to 700 ns of host latency, as the
requirements accept for 96 tags.

Timing
------

The layout estimate of synthesis meets the 943 ps clock with 10 ps to
spare at 128 tags. The timing report after synthesis uses ideal clocks and
leaves high-fanout nets unbuffered, so its slacks are worse than layout
will see (worst -327 ps, TNS -759 ns). Both views name the paths that
need work.

.. list-table:: Ten worst endpoints, ideal clocks and unbuffered nets
   :header-rows: 1

   * - Endpoints
     - Slack (ps)
     - Cells on the path
     - Start
   * - ``u_core.u_rob.u_rob_bank0..3.g_entry[0..3].row`` (10 of 16)
     - -327
     - 11
     - ``u_core.u_fill.beat_tag[2]``

All ten end at the row register of a bank write buffer entry. The row is
the tag and the upper slot bit, and the slot comes from the tag's first
slot plus its beat count, read from per-tag registers through a 128-way
select and then added. The full adder at the end drives all 16 entries
(489 ps unbuffered).

.. list-table:: Latest paths by the layout estimate
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells on the path
   * - ``u_core.u_drain.current_tag[6]``
     - ``u_core.u_drain.follow_tag[1]``
     - 9.8
     - 28
   * - ``u_core.u_drain.current_tag[6]``
     - ``u_core.u_drain.follow_tag[4]``
     - 12.1
     - 28
   * - ``u_core.u_scheduler.oldest_sequence[2]``
     - ``u_core.u_tag_alloc.group_index_q[0]``
     - 13.4
     - 20

.. list-table:: Worst endpoint into each unit, ideal clocks and unbuffered nets
   :header-rows: 1

   * - Unit
     - Endpoint
     - Slack (ps)
     - Cells on the path
   * - reorder buffer
     - ``g_entry[0].row`` of bank 3
     - -327
     - 11
   * - tag state
     - ``list_head[0]``
     - -239
     - 14
   * - scheduler
     - ``done_map[144]``
     - -227
     - 16
   * - tag allocator
     - ``group_index_q[12]``
     - -188
     - 15
   * - drain
     - ``current_slot[2]``
     - -146
     - 26
   * - fetch issue
     - ``u_ar_queue.entries[0][62]``
     - -130
     - 13
   * - fetch lists
     - ``u_qp_lists.u_macro/wd_in[6]``
     - -129
     - 3
   * - fill
     - ``beat_count[4]``
     - -116
     - 14

The drain's next-tag step is the deepest logic in the design. It decides
between the scheduler's pick and the chained tag from the state of
``follow_tag`` (in use, packet start, issued, pending and draining, each
through a 128-way select), and then reads ``next_tag`` of the chosen tag
through a second 128-way select, all in one cycle. Reading the links of
both candidates in parallel and choosing late, or loading the link a cycle
ahead, would halve it. The allocator's group index depends on the
scheduler's oldest sequence through 20 cells and needs a register between
the two. The tag state's ``list_head`` is fed from the fetch list unit's
tag decoded into 128 enables, and the fetch lists' write data from one
AND gate of fan-out 32. Both become short once buffered.

Not checked here: hold, which synthesis does not time; placement, where
wires and the 264 buffered nets will move these figures; the other two
modes, which the early sign-off run held to their constraints but did not
time.
