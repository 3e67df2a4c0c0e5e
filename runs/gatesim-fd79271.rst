Final netlist from random start values
======================================

The whole sign-off run of commit fd79271 passed every bench run on the
RTL and every netlist run but one: ``gatesim`` on the final netlist,
``+test=mbist`` started from random flop values (``+verilator+seed+2``).
It sent one wrong byte in the traffic after the power-on reset::

   ERROR cycle 1033: QP 3 psn f07455 beat 0 byte 0 (host 00000000000a9e55):
   data 20, expected c4

Cause
-----

The packet is a middle packet of an unaligned READ (rotation 21), so the
drain may take it as a continuation. It then skips the packet's first
host beat and the rotator merges the beat that it already holds, which
gives byte 0 of port beat 0. A continuation that is not real, taken
while another packet's last beat is in the rotator, gives exactly this
error.

The drain decides on a continuation from ``follow_valid`` and
``follow_tag``, which it looks up each cycle from ``next_valid`` and
``next_tag`` of the line in ``current_link``. When a packet ends with its
last fetch unlinked, ``current_link`` takes that line's ``next_tag``,
which is whatever value the line held before. ``next_valid`` was cleared
when a line was allocated or popped, but not by reset, so a line not yet
allocated since power-on kept its start value. The suspected sequence
is:

#. A packet of another QP ends, its last fetch unlinked, and
   ``current_link`` takes a stale ``next_tag`` that names a free line.
#. The drain waits with ``continue_valid`` set, and ``follow_valid`` and
   ``follow_tag`` come from the random ``next_valid`` and ``next_tag`` of
   that free line.
#. QP 3's packet starts on the line that ``follow_tag`` names and has
   ``can_continue``, so ``skip`` is set and its first host beat is not
   read.
#. The rotator merges its held beat into port beat 0.

This sequence was not seen in a trace. The netlist's flip-flops are scan
cells with an inverted output, and synthesis chose the polarity of each
stored bit, so the probed netlist could not be read bit for bit. On the
RTL the random sweeps did not hit the case, and a start state forced to
point every free line at one target line changed nothing either (see
below). What was shown is that a random start leaves ``next_valid`` set
on free lines after reset, which the specification's section on resets
rules out, and that the fix clears it.

Fix
---

``rre_tag_state`` clears ``next_valid`` on every line with its local
reset. A new assertion, ``a_link_in_use``, allows ``next_valid`` only on
a line in use. The bench's ``+test=reset`` run now starts from random
register values (``+verilator+rand+reset+2 +verilator+seed+2``), and the
bench turns the design's assertions off until the power-on reset has
been held for 16 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Without the fix
     - With the fix
   * - RTL, ``+test=reset`` from random values (the new bench run)
     - ``a_link_in_use`` fails in the cycle after reset ends (seeds 1 to 3)
     - BENCH PASS
   * - RTL, ``+test=mbist``, every free line linked through line 100 to
       one target line
     - ``a_link_in_use`` fails; with assertions off, no error for targets
       0 to 17 and the same 184 continued starts
     - BENCH PASS (target 5)
   * - RTL, ``+test=random``, the same forced start
     - no error for 69 targets (0 to 66, 68, 71), the same 67 continued
       starts
     - not run
   * - RTL from random values, ``+test=mbist`` seeds 1 to 32 and
       ``+test=random`` seeds 1 to 24
     - no error (29 and 24 seeds run, assertions off)
     - not run
   * - ``signoff run --only lock,design,bench``
     - not run
     - 16 of 16 items passed

The wrong byte was not reproduced on the RTL.

Confirmation on the failing netlist
-----------------------------------

The final netlist of commit fd79271 was then simulated again from the same
random start (``+verilator+rand+reset+2 +verilator+seed+2``), with only the
128 ``next_valid`` flip-flops set to 0 at time 0, after the random values
were drawn and before the power-on reset. ``tools/gatesim_clear.py`` wrote
that copy of the flattened netlist of the sign-off gate simulation (pattern
``^u_core\.u_tag_state\.next_valid\[``), and the sign-off run's own
compile and run commands built and ran it. Its plusarg ``+keep_start``
leaves the flip-flops as drawn, so one build gives the run and its control:

.. list-table::
   :header-rows: 1

   * - Run of the final netlist of fd79271, ``+test=mbist``, seed 2
     - Result
   * - 128 ``next_valid`` bits cleared at time 0
     - BENCH PASS
   * - the same build with ``+keep_start`` (control)
     - ``ERROR cycle 1033: QP 3 psn f07455 beat 0 byte 0 (host
       00000000000a9e55): data 20, expected c4``, BENCH FAIL

Every other flip-flop started from the same value in both runs, so the
wrong byte follows from the start values of the line links alone, which the
reset now clears. The sequence in the list above stays inferred: the runs
show that the link bits cause the error, not the cycle-by-cycle path.

Commit 85b81fd merges the fix. Its netlist is a new synthesis and layout,
whose random start values differ, so the fix on the new netlist is judged
by the whole sign-off run of the release that follows (every netlist run
from three random starts and from all ones).
