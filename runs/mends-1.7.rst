Mends of release 1.7
====================

Release 1.6 (commit fb43588) broke four rules of the interface document or
the requirements on legal input. Each was mended at its cause in the RTL
of commit fe511fa, and the review of those mends found a fifth fault,
mended in commit 811a9a4. The guard of the oldest rule was then made
coarser in commit de2ebe6 to bring the routed utilization back under its
bound. Every test below stands in the project's bench and failed on the
RTL before its mend, with the message given.

Errored shared beat
-------------------

A packet that continues the packet before it inside one beat took its
first bytes from the copy of that beat fetched for the packet before, and
never took in that copy's error. Each line now keeps whether the last
beat of its fetch came with an error (``last_error``), the drain holds
that flag of a packet's last fetch with the held beat (``held_error``),
and a continued packet takes it in at its start. The line's whole-fetch
flag was not used, because it flags packets whose bytes are all good.

The errors run plants an error on one fetch of a beat (the n-th fetch
that covers it) in four 512-byte READs at MTU 256. On release 1.6 two of
the four failed::

   QP 5 psn 000501: rsp_error 0, expected 1
   QP 5 psn 000505: rsp_error 0, expected 1

The fourth READ, with the error on the beat before the shared one, must
leave the second packet unflagged, and does on both.

Idle head-of-line beat
----------------------

A start from the scheduler's offer looked the follow up one cycle late,
so a head beat that ends its fetch waited a cycle, and the oldest rule
needed every fetch of the packet issued, so a 4 KB packet at MTU 4096
waited for 16 fetches. The offer now looks the follow up at once, and the
oldest packet starts on its first beat, except a packet that may continue
the one before it, which waits for its second link because a start that
skips a one-beat first fetch jumps over it.

The latency run keeps its eight trials and adds sixteen, each after a
reset: slots 0 to 7, READs of one fetch and of several up to 4 KB at MTU
4096, host latencies of 4 or 5 and 743 cycles. On release 1.6::

   idle head-of-line beat at 3000000 took 119 cycles, over 12
   idle head-of-line beat at 20000e0 took 13 cycles, over 12
   FIGURE idle_head_latency_cycles 119

On the mended RTL every trial takes 12 cycles, on the RTL and in the
gate-level runs of both netlists.

Credit limit of 0
-----------------

At a limit of 0 nothing is sent, and a READ waiting for a line, a
configuration read waiting for the read-back register or the memory
test waiting for an idle engine stood ahead of the write that would raise
the limit. A write of 0 is now ignored. The bench pauses the response
stream by holding its credits back after a read-back has taken the one
credit of a limit of 1, and case files mark that with K records. The
config run's three cases, each bounded, on release 1.6::

   READs behind a credit limit of 0: not answered within 20000 cycles (req_ready 0, 114 requests not taken ...)
   read-backs behind a credit limit of 0: ... 2 read-backs owed
   memory test behind a credit limit of 0, done never read 1 ...

The second form of the first case (a limit of 2 that filled every line,
then 0, then a larger limit) did not hang on release 1.6 in either of the
two constructions tried, and stays in as a trial that passes.

Memory test status
------------------

The TAP captured the live fail bits with its synchronized done, two
``tck`` stages behind the ``clk`` domain that clears both on one edge.
The TAP now copies the fail bits on the edge after its synchronized done
rises and captures the copy with a done delayed to match. The mbist run
sweeps ``rst_n`` from 3 ns behind to 168 ns ahead of the capture after
tests that fail all 11 memories. On release 1.6 every point from 6 to
78 ns read::

   MBIST_STATUS captured 001 with rst_n falling 6.0 ns ahead of Capture-DR, expected FFF or 000

The review of the mend found that a reset landing between the TAP's first
sample of done and its copy still emptied the copy (row R42 of the design
review). The controller now keeps its fail bits until the next test ends,
and done masks them. A second sweep drops ``rst_n`` 5 to 115 ns after a
failing test ends and captures on the fourth or fifth ``tck`` edge. On
the RTL of fe511fa six of its twelve captures failed::

   MBIST_STATUS captured 001 with rst_n falling 25.0 ns after the test ended, on tck edge 4, expected FFF or 000

and on 811a9a4 every capture reads FFF or 000.

Cost
----

The bench's runs took 41 s of CPU in all, against 32 s before, most of
it the 32 memory tests of the two sweeps. The 128 ``last_error`` flags,
the TAP's 12 registers and the host error count, now synthesized with the
RTL, brought synthesis to 59,145 cells. The first layout of the mends
routed at 58.0% utilization, over its 58% bound, and the coarser guard of
de2ebe6 (about 45 um2 less logic) brought it to 57.7%.
