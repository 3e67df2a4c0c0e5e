Release notes
=============

Pinios-RRE 1.7
--------------

Release 1.7 of ``rre`` is commit 3beb9b5 of the main branch, a new
layout of changed RTL, not a metal-only ECO on release 1.6. It holds the
host error count of release 1.6 in its RTL and changes four behaviours
seen at the ports and in the registers, as the interface document
specifies them. The outline, the supply straps and the edge of every pin
are those of release 1.5, but 801 of the 870 pins moved along their
edges, so the top level takes the new abstract and a full mask set.

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of the release
commit ended run signoff-3beb9b5 in SIGNOFF PASS (30 checks passed), and
the project's scan, reset, power ratio and metrics scripts passed
(runs/signoff-3beb9b5.rst, runs/mends-1.7.rst, runs/signoff.csv). Setup
slack is +26.0 ps at the slow corner and hold slack +13.3 ps at the fast
corner, IR drop at the virus power 1.70% on VDD and 1.94% on VSS, the
virus power 75.40 mW, the utilization 57.7% and the idle head-of-line
beat 12 cycles in each of the latency run's 24 trials. ``signoff run --release``
on the same build, with signoff/pending empty, then ended in SIGNOFF PASS
(31 checks; faults 21 of 21 with the power ratio runs swapped, planted
only at a release; record 28 of 28).

Changes since 1.6
~~~~~~~~~~~~~~~~~

- Host errors: a packet that continues the packet before it inside one
  beat, and builds the shared bytes from the copy of that beat fetched
  for the packet before, is also flagged with ``rsp_error`` when that copy
  came with an error (interface document, Host errors).
- Order across QPs: the oldest packet in the engine may start on its
  first beat before all of its fetches have been issued, and then waits
  at each fetch boundary until its next fetch has been issued and that
  fetch's first beat is in. A packet that shares its first beat with the
  packet before it waits for its second fetch. A packet counts as in the engine from the
  issue of its first fetch (interface document, Order across QPs).
- Credit limit: a write of 0 to register 0x01 is ignored, so the limit is
  always 1 to 255 and a read returns the last nonzero limit written, 64
  after reset. No configuration pauses the response stream, and the
  transmit builder pauses it by holding its credits back (interface
  document, Configuration registers, and integration notes, Interfaces).
- Memory test status: the TAP keeps its own copy of the 11 fail bits,
  loaded after its synchronized done rises, and MBIST_STATUS captures the
  copy with a done delayed to match. The controller keeps its fail bits
  until the next test ends, and ``rst_n`` and the next test clear done
  alone. A status captured while done is cleared reads either the
  finished test's status or 0x000 (interface document, Memory test and
  Resets).
- Scan: 137 more scan flops (the held beat's error flags of the 128
  lines, the host error count and one drain register), 15,225 on 8 chains
  of 1,902 to 1,904 flops. The TAP has 12 more registers, off the chains.
- Hand-off views in ``views/``: every view is new. The pins keep their
  edges and move along them.

Pinios-RRE 1.6
--------------

Release 1.6 of ``rre`` is commit fb43588 of the main branch. It is release
1.5 with one functional change made in metal alone: status register 0x02
counts in bits [39:32] the R beats that the host answers with SLVERR or
DECERR, saturating at 255 (interface document, Host errors). Its cells,
placement, fill, pins, outline and the supply layers V7 to M9 are those
of release 1.5, so a chip that carries 1.5 takes 1.6 with new masks of M1
to M7 and V1 to V6. The RTL of 1.5 stays in ``rtl/`` and the change
stands as patches under ``eco/host_error_count``, which ``make eco``
applies to a copy after it has checked that every input of the base
equals that of commit a97a59b.

``make signoff`` in a clean clone of the release commit rebuilt release
1.5 and ran its configuration (run signoff-fb43588), then built the ECO and ran its
own configuration, ``signoff/rre.host_error_count.toml`` (run signoff-eco-fb43588).
Both ended in SIGNOFF PASS (30 and 31 checks passed), and the project's
scan, reset, power ratio and metrics scripts passed on both, with the
spare inventory of the ECO's layout and the patch writer's failing
inputs. The ECO's ``frozen`` kept the placement, base layers, pins, pin
order, outline and clock tree of release 1.5 (the eight count flops'
clock pins excepted), with no cell added, removed, resized or moved and
135 nets rerouted, and its ``equiv`` proved the routed ECO against the
resynthesized RTL. ``signoff run --release`` on the ECO's configuration, with signoff/pending empty, then ended in SIGNOFF PASS (32 checks; faults 22 of 22 with the power ratio runs swapped and an M2 sliver beside an ECO wire, which are planted only at a release; record 28 of 28). The runs are recorded in
runs/signoff-fb43588.rst and runs/eco-host-error-count.rst and in
runs/signoff.csv.

Changes since 1.5
~~~~~~~~~~~~~~~~~

- Status bits [39:32]: the host error count, cleared by ``rst_n`` only.
  A status read that races errored beats returns every beat accepted up
  to two cycles after the read's handshake; with the intake idle the cut
  is exact there (interface document, Where requests meet).
- The change uses 66 logic spares and 8 spare flip-flops in eight groups
  (microarchitecture document, Host error count). It taps nets of
  release 1.5 (the fill's ``error_valid``, the intake's reset, the
  read-back register's load, status select and old inputs, four clock
  leaves, four scan-enable buffers and one chain net) and moves nine
  pins: ``readback[39:32]``/D and one scan input. The count flops are clocked from the nearest ungated register
  leaves and scanned on chain 4, which grows to 1,894 flops. 1,114 spares
  stay free.
- Hand-off views in ``views/release-1.6``: the abstract and the test
  description are those of 1.5; the timing models, the scan description
  and the constraints (clock reference pin, mean arrival) differ.
- The testbench (in the ECO's patch) checks the count against its model
  in every status read-back, with a directed test of the cut, saturation,
  reset in traffic and the memory test. The design's own bench now
  catches the drain's late ``written_same`` (control mutant 108) in
  every run, through the latency run's timing of a late second beat, and
  asserts at the ports that no AR passes an earlier fetch of its QP.

Pinios-RRE 1.5
--------------

Release 1.5 of ``rre`` is commit a97a59b of the main branch. It replaces
1.4 for chip integration as a new base: it carries spare cells for
metal-only fixes, and its clock tree leaves 27.7 ps of the 350 ps
insertion limit at the slow corner, against 7.9 ps. The function, the
RTL, the testbench and the outline are those of 1.4.

The whole sign-off run of a clean clone of that commit, run
signoff-a97a59b, ended in SIGNOFF PASS, and the project's scan, reset,
power ratio and metrics scripts passed, so signoff/pending is empty.
``signoff run --release`` on the same build, with the power ratio fault
that is planted only there, also ended in SIGNOFF PASS (31 checks). The
run is recorded in runs/signoff-a97a59b.rst and in runs/signoff.csv.
You rebuild the release from a clean clone with ``make signoff``, as the
run did.

Changes since 1.4
~~~~~~~~~~~~~~~~~

- Spare cells: 66 groups of 20 cells (two SDFHx1 flip-flops and the
  gates, buffers and tie cells that a register bit, a small counter, a
  gated condition, a changed compare or a mended path needs), 1,320 cells
  and 134.7 um2 in all, placed after global placement on a grid over the
  standard-cell area and fixed from then on. Every logic cell lies within
  34.1 um of a free spare of each type. The specification plans them
  (Floorplan, Spare cells), ``make spare-inventory`` lists them, and the
  integration notes tell how an ECO is made.
- A metal-only ECO stage (``make layout-eco-metal``) and its sign-off
  configuration (``signoff/rre.eco.toml``), which holds an ECO to the
  base's placement, base layers, pins, outline, clock tree and supply
  layers. A dry run on this layout passed sign-off's ``frozen``,
  ``equiv``, ``routing``, ``slack``, ``drc`` and ``lvs``, and a patch that
  resizes a base cell fails ``frozen``.
- Clock tree: each clock gate is sized by its registers (SLVT ICGx4 or
  ICGx2, where synthesis gives an ICGx1), leaf clusters span up to 30 um,
  and the macro clock branches make up their early time with SLVT BUFx2
  instead of HB delay cells. The insertion at the slow corner fell from
  342.1 to 322.3 ps, with 1,343 clock buffers against 1,717.
- The metrics script counts the spares in a class of their own and
  leaves them out of the placed count. The scan, floorplan and hand-off
  scripts count the spare flip-flops apart, and the scan description
  lists them as unscanned.
- The views are renewed from this layout. The abstract is unchanged.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.4
     - Release 1.5
   * - lowest sustained draw, 96 tags at 700 ns, fixed and spread latency
     - at least 0.95 beats a cycle
     - 0.9755
     - 0.9755
   * - resident 4 KB response, idle head-of-line beat
     - at most 144 and 12 cycles
     - 136 and 12
     - 136 and 12
   * - testbench runs on the RTL and on both netlists
     - all pass
     - 16 of 16 and 24 of 24
     - 16 of 16 and 24 of 24
   * - setup and hold slack, all modes
     - at least 0
     - +28.8 ps (SS), +13.5 ps (FF)
     - +33.8 ps (SS), +11.8 ps (FF)
   * - clock insertion and skew, slow corner
     - at most 350 and 80 ps
     - 342.1 and 50.0 ps
     - 322.3 and 46.8 ps
   * - clock insertion and skew, fast corner
     - at most 350 and 80 ps
     - 230.0 and 48.2 ps
     - 227.5 and 54.4 ps
   * - static IR drop at the virus power, VDD and VSS
     - at most 2.4%
     - 1.83% and 1.92%
     - 2.00% and 1.96%
   * - virus power (clock power)
     -
     - 74.70 mW (10.48 mW)
     - 74.78 mW (10.38 mW)
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.159
     - 1.161
   * - placed cells (spares and taps aside)
     - about 68,000 (61,200 to 74,800)
     - 68,250
     - 67,726
   * - spare cells
     -
     - none
     - 1,320 (134.7 um2)
   * - utilization after routing
     - 54% within 4 points
     - 57.4%
     - 57.3%
   * - router markers, DRC, LVS
     - none
     - 0, clean, clean
     - 0, clean, clean

Known to be missing
~~~~~~~~~~~~~~~~~~~

- The IR drop on VDD rose from 1.83% to 2.00% at the virus power. The
  worst pins lie at (305, 43) um, by the trunk buffer ``clkbuf_1_0_0_clk``,
  beside which the branches to bank 2's macros and the QP lists stand
  with 15 BUFx2, three delay cells and three BUFx12f, and the tag table's
  clock pin buffer. At 1.25 times the virus power that leaves the top
  level 0.50% of the 3%.
- The macro clock pins come 18.0 ps before the latest register at the
  slow corner, where they aim at 32 ps, and the macros' 50 ps of hold
  takes 992 hold cells on their input paths against 793 in 1.4.
- Hold at the fast corner has 11.8 ps against 13.5 ps in 1.4.
- Mutant 108 of the drain's ``written_same`` and the follow lookup's
  mutant survive the design's own bench, which binds at a release (18 of
  20 control mutants); the extra random draw catches mutant 108.

Pinios-RRE 1.4
--------------

Release 1.4 of ``rre`` is commit 1503d43 of the main branch. It replaces
1.3 for chip integration. Three register groups that were larger than
the engine needs are cut, with every function, figure of the bench and
test kept, and the routed layout fills 57.4% of the core against 60.7%,
inside the specification's 54% within 4 points. It has 74,221 standard
cells against 80,132 (11,263 against 12,644 um2).

The whole sign-off run of a clean clone of that commit, run
signoff-1503d43, ended in SIGNOFF PASS, and the project's scan, reset,
power ratio and metrics scripts passed, so signoff/pending is empty.
``signoff run --release`` on the same build, with the power ratio fault
that is planted only there, also ended in SIGNOFF PASS (31 checks). The
run is recorded in runs/signoff-1503d43.rst and in runs/signoff.csv. You
rebuild the release from a clean clone with ``make signoff``, as the run
did.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- RTL (commit c17f085): each bank write buffer holds two beats, not
  four. The new buffer model of the protocol models proves that the
  drain's back-off keeps every buffer at two beats or fewer over every
  order of R beats, and fails on a back-off one beat late. The reorder
  buffer keeps 2,795 registers against 4,915. An assertion in each bank
  checks the model's read rule in every simulation, and the new planted
  fault ``backoff_one_beat_late`` is caught by it.
- RTL (commit ecc69b6): the intake's request queue holds two requests,
  not four, which keeps up with its service of one request every three
  cycles (``make intake-rate``, which fails at one entry).
- RTL (commit 72184ff): the fill reads a fetch's last slot from the line
  state instead of keeping a copy for each tag.
- Synthesis gives 58,035 cells and 15,127 registers against 62,689 and
  17,798. Every bench figure is that of 1.3, except that the virus run
  starts 5.7 ns later (2,129.3 against 2,123.6 ns) while it keeps its
  rate of 0.9917.
- The changes were reviewed on their plan first (design review R25 to
  R33). The microarchitecture document lists every register group of
  more than 256 with the cycles that write and read it.
- The clock report breaks the path of the latest register and the
  latest macro pin into trunk, clock gate and local tree.
- The specification derives the planned size again, about 68,000 placed
  cells held to a tenth (Floorplan, Planned size), because the cuts took
  the placed database below the plan of 1.3, and the metrics script
  holds the count to it.
- The views are renewed from this layout. The pins keep their edges and
  ranges, and moved along them.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3
     - Release 1.4
   * - lowest sustained draw, 96 tags at 700 ns, fixed and spread latency
     - at least 0.95 beats a cycle
     - 0.9755
     - 0.9755
   * - resident 4 KB response, idle head-of-line beat
     - at most 144 and 12 cycles
     - 136 and 12
     - 136 and 12
   * - testbench runs on the RTL and on both netlists
     - all pass
     - 16 of 16 and 24 of 24
     - 16 of 16 and 24 of 24
   * - setup and hold slack, all modes
     - at least 0
     - +60.1 ps (SS), +11.9 ps (FF)
     - +28.8 ps (SS), +13.5 ps (FF)
   * - clock insertion and skew, slow corner
     - at most 350 and 80 ps
     - 346.1 and 39.0 ps
     - 342.1 and 50.0 ps
   * - static IR drop at the virus power, VDD and VSS
     - at most 2.4%
     - 1.79% and 1.84%
     - 1.83% and 1.92%
   * - virus power (clock power)
     -
     - 77.47 mW (10.60 mW)
     - 74.70 mW (10.48 mW)
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.189
     - 1.159
   * - placed cells
     - about 74,000 (66,600 to 81,400)
     - 74,161
     - 68,250
   * - utilization after routing
     - 54% within 4 points
     - 60.7%
     - 57.4%
   * - router markers, DRC, LVS
     - none
     - 0, clean, clean
     - 0, clean, clean

Known to be missing
~~~~~~~~~~~~~~~~~~~

- The clock insertion leaves 7.9 ps of its limit at the slow corner.
- Setup at the slow corner has 28.8 ps against 60.1 ps in 1.3, and the
  power ratio 1.159 against 1.189.
- A control mutant that 1.3's random run caught survives the release run
  (the bank bit of the drain's ``written_same``, runs/signoff-1503d43.rst),
  and the mutants check passes with 18 of 20. Commit bcdfca5 after the
  release adds a second random draw as an extra bench run, which catches
  it, but an extra bench run does not count at a release.
- The follow lookup proof rests on two rules of the tag state that are not
  proved, so the sign-off mutant of that line stays a survivor.

Pinios-RRE 1.3
--------------

Release 1.3 of ``rre`` is commit 5dc3bef of the main branch. It replaces
1.2 for chip integration. It recovers area in the fixed outline without
giving up a function, margin or test: the routed layout fills 60.7% of
the core against 63.6%, with 80,132 standard cells against 85,382
(12,644 against 13,857 um2).

It is not signed off: the whole sign-off run of a clean clone of that
commit, run signoff-5dc3bef, ended in SIGNOFF PASS, and the scan, reset
and power ratio scripts passed, but the metrics script misses the
utilization (60.7% against 54% within 4 points). The run is recorded in
runs/signoff-5dc3bef.rst and in runs/signoff.csv. You rebuild the release
from a clean clone with ``make signoff``, as the run did.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- RTL (commit ff2d9fc): a packet's QP index and sequence number live in
  the tag table entry of its first line, read by the drain at the
  packet's start, and one 8-bit field of the line state holds either the
  sequence number or the packet's first line. The line state keeps 6,256
  flip-flops against 8,296 (2,387 against 3,132 um2 of flip-flops and
  clock gates), and synthesis gives 62,678 cells against 65,462. The
  change was reviewed on its plan first (design review R17 to R24), and
  the review found a fault of 1.2 that no run had reached: a continued
  packet whose first fetch held only the skipped beat, waiting for a
  credit, could go out with another packet's header (R17). It is mended, and caught by a core bench phase and the case file
  ``tests/cases/stale_header.txt``, both seen to fail on the RTL of 1.2.
  The bench figures are unchanged.
- Macro clocks: each SRAM clock branch makes up its delay in a chain of
  the kit's delay cells beside its trunk's driver, not in a long wire,
  and ends in a BUFx12f beside the pin; it is timed at the slow and the
  fast corner. The worst macro clock slew fell from 263 to 24.5 ps on the
  same netlist, and a hold miss at the fast corner of a partial run (bank
  3's west macro, -9.7 ps) is gone.
- The routing ECO and the fast-corner hold stage read their extraction
  back as SPEF before they time. In 1.0 to 1.2 they timed without wire
  delay. The routing ECO adds no delay cell now, and a macro input needs
  100 ps of setup room for one.
- The scan chains are ordered by clock leaf after the tree, with each
  chain's last flop kept last: 3,170 hops between leaf nets against
  6,504.
- Hold cells fell from 3,813 to 2,848, setup repair from 4,113 to 3,448
  and clock buffers from 2,567 to 1,962 cells.
- The metrics script gives each class of cells its area at the
  floorplan, at placement and after routing.
- The specification derives the planned size again, about 74,000 placed
  cells held to a tenth (Floorplan, Planned size); the first plan of
  about 50,000 was an estimate made before the reorder buffer lines.
- ``make handoff`` writes the constraints of each mode and corner with the
  clock reference resolved, as plain SDC that needs no file of the
  sign-off tool, and checks each in a fresh timing session. They are
  committed in views/ with the other views, all renewed from this layout.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
     - Release 1.3
   * - lowest sustained draw, 96 tags at 700 ns, fixed and spread latency
     - at least 0.95 beats a cycle
     - 0.9755
     - 0.9755
   * - resident 4 KB response, idle head-of-line beat
     - at most 144 and 12 cycles
     - 136 and 12
     - 136 and 12
   * - testbench runs on the RTL and on both netlists
     - all pass
     - 16 of 16 and 24 of 24
     - 16 of 16 and 24 of 24
   * - setup and hold slack, all modes
     - at least 0
     - +52.8 ps (SS), +11.5 ps (FF)
     - +60.1 ps (SS), +11.9 ps (FF)
   * - clock insertion and skew, slow corner
     - at most 350 and 80 ps
     - 338.6 and 55.0 ps
     - 346.1 and 39.0 ps
   * - static IR drop at the virus power, VDD and VSS
     - at most 2.4%
     - 1.89% and 1.93%
     - 1.79% and 1.84%
   * - virus power (clock power)
     -
     - 78.36 mW (10.98 mW)
     - 77.47 mW (10.60 mW)
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.184
     - 1.189
   * - placed cells
     - about 74,000 (66,600 to 81,400)
     - 79,411
     - 74,161
   * - utilization after routing
     - 54% within 4 points
     - 63.6%
     - 60.7%
   * - router markers, DRC, LVS
     - none
     - 0, clean, clean
     - 0, clean, clean

Known to be missing
~~~~~~~~~~~~~~~~~~~

- 60.7% utilization after routing against 54% within 4 points (signoff
  pending, with the attempts). The outline is fixed.
- The clock insertion leaves 3.9 ps of its limit at the slow corner.
- The follow lookup proof rests on two rules of the tag state that are not
  proved, so the sign-off mutant of that line stays a survivor.
- ``signoff run --release`` was not run.

Pinios-RRE 1.2
--------------

Release 1.2 of ``rre`` is commit 84dfc51 of the main branch. It replaces
1.1 for chip integration and differs from it only in the layout: a hold
stage after the routing ECO lists the endpoints under 15 ps at the fast
corner in a session of that corner alone, timed from the written SPEF,
and puts a delay cell in front of each. Its 58 delay cells raise the hold
slack at the fast corner from +5.2 to +11.5 ps. Every other figure of
1.1 is unchanged, and the timing models in views/ were renewed.

It is not signed off for the same reasons as 1.1: the whole sign-off run
of a clean clone of that commit, run signoff-84dfc51, ended in SIGNOFF
PASS, and the scan, reset and power ratio scripts passed, but the metrics
script misses the placed cell count (79,411) and the utilization (63.6%),
and the floorplan check misses the M6 demand over bank 2's west macro.
The run is recorded in runs/signoff-84dfc51.rst and in runs/signoff.csv.

Pinios-RRE 1.1
--------------

Release 1.1 of ``rre`` is commit 3f2c11e of the main branch. It replaces
1.0 for chip integration. It is not signed off: the whole sign-off run of
a clean clone of that commit, run signoff-3f2c11e, ended in SIGNOFF PASS,
and the scan, reset and power ratio scripts passed, but the metrics script
misses the placed cell count and the utilization, and the floorplan check
misses the M6 demand over bank 2's west macro (see Known to be missing).

You rebuild the release from a clean clone with ``make signoff``, as the
run of the release did. It is recorded in runs/signoff-3f2c11e.rst and in
runs/signoff.csv.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Reset clears every reorder buffer line's link valid bit. From one random
  start the final netlist of 1.0 kept a stale link and sent one wrong byte
  in the first packet after reset. The bench's reset run now starts from
  random register values, and the assertion ``a_link_in_use`` fails on the
  RTL without the fix.
- Each macro clock branch's BUFx12f stands beside its trunk driver and
  drives the wire to the macro. The clock insertion fell from 388.8 ps to
  338.6 ps at the slow corner, within the 350 ps limit, and the skew from
  62.7 ps to 55.0 ps.
- ``make signoff`` writes the scripts' netlist before the sign-off run,
  and the two reset faults name the reset run by its new item, so that
  every planted fault is judged. All 19 are caught.
- The hand-off views, the IR maps, the run with one bump a rail left out
  and the integration notes come from the release layout.
- A model-checker proof of the drain's follow lookup variant, under two
  rules of the tag state that are not proved.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
   * - lowest sustained draw, 96 tags at 700 ns, fixed and spread latency
     - at least 0.95 beats a cycle
     - 0.9755
   * - resident 4 KB response, idle head-of-line beat
     - at most 144 and 12 cycles
     - 136 and 12
   * - testbench runs on the RTL and on both netlists
     - all pass
     - 16 of 16 and 24 of 24
   * - setup and hold slack, all modes
     - at least 0
     - +52.8 ps (SS), +5.2 ps (FF)
   * - clock insertion and skew, slow corner
     - at most 350 and 80 ps
     - 338.6 and 55.0 ps
   * - static IR drop at the virus power, VDD and VSS
     - at most 2.4%
     - 1.89% and 1.93%
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.184
   * - placed cells, utilization after routing
     - about 50,000, 54% within 4 points
     - 79,353 and 63.6% (missed)
   * - router markers, DRC, LVS
     - none
     - 0, clean, clean

Known to be missing
~~~~~~~~~~~~~~~~~~~

These stand in signoff/pending, or are listed in the README, with their
figures:

- 79,353 placed cells against about 50,000, and 63.6% utilization after
  routing against 54% within 4 points. The outline is fixed, and the
  reorder buffer lines that the sustained rate needs added 12,421 cells
  to synthesis.
- At placement 813 nets cross bank 2's west macro on M6, 73% of its
  usable tracks against 70%. The router routes every net.
- The follow lookup proof rests on two rules of the tag state that are not
  proved, so the sign-off mutant of that line stays a survivor.
- The hold slack at the fast corner is +5.2 ps.
- The mode constraints source the sign-off tool's SDC helper, so the top
  level needs an equivalent of it to read them.

Pinios-RRE 1.0
--------------

Release 1.0 of ``rre`` is commit fd79271 of the main branch. It is the
first release for chip integration. It is not signed off: the whole
sign-off run of a clean clone of that commit, run signoff-fd79271, ended
in SIGNOFF FAIL on one netlist run and on two planted faults of the
project's own scripts, and three of the project's layout targets are
missed (see Known to be missing). Every other sign-off check passed all
its items, and so did the scan, reset and power ratio scripts.

You rebuild the release from a clean clone with ``make signoff``, which
synthesizes, lays out to GDS, builds the hand-off views, runs the whole
sign-off and then the project's own scripts. The run of the release took
this path and is recorded in runs/signoff-fd79271.rst and in
runs/signoff.csv.

What it contains
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - RTL
     - the engine with 96 fetch tags (the AXI IDs) and 128 reorder buffer
       lines of 256 bytes each, fetch issue paced to one beat a cycle, the
       memory test controller and the TAP with ``tdo_en``
   * - Testbench
     - the self-checking top-level testbench with its 12 runs, the order
       rule monitor, the case files of the reference model, the core and
       unit benches, and the Murphi models
   * - Layout
     - 437.994 x 97.47 um, 11 SRAM macros, 80,725 placed cells, routed with
       no marker; the hold ECO on the routed wires is part of the flow
   * - Hand-off views
     - ``make handoff``: GDS, abstract LEF, Liberty models at SS, TT and FF,
       netlists with and without supplies, SPEF at each corner, the
       constraints of the three modes, the scan chain description and the
       TAP and memory test description; the small views are committed in
       views/ and sign-off's ``rebuilt`` check found them equal to the ones
       the release run built
   * - Documents
     - the specification, interface, microarchitecture, design review,
       integration notes, power and IR drop, protocol models and the
       project's sign-off scripts

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - lowest sustained draw, 96 tags at 700 ns, fixed and spread latency
     - at least 0.95 beats a cycle
     - 0.9755
   * - resident 4 KB response, idle head-of-line beat
     - at most 144 and 12 cycles
     - 136 and 12
   * - setup and hold slack, all modes
     - at least 0
     - +52.6 ps (SS), +8.5 ps (FF)
   * - static IR drop at the virus power, VDD and VSS
     - at most 2.4%
     - 1.76% and 2.06%
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.186
   * - coverage, mutants
     - the specification's
     - passed
   * - router markers, DRC, LVS
     - none
     - 0, clean, clean

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The TAP drives ``tdo_en``, high in Shift-IR and Shift-DR and changed on
  the falling edge of ``tck``.
- Each fetch holds a tag until its last R beat and a reorder buffer line
  until the drain frees it, and fetch issue is paced to one beat a cycle.
  With spread host latencies the earlier design, where the tag was the
  line, sustained 0.910 beats a cycle. Synthesis grew from 53,062 to
  65,483 cells.
- The layout cuts one more row above and below each macro, so that no
  rail lies on the edge of a macro's grid. VSS dropped 4.29% before.
- A hold ECO on the extracted routed wires puts a delay cell in front of
  each endpoint under 10 ps, and only the ungated clock trunk is routed at
  double width.

Known to be missing
~~~~~~~~~~~~~~~~~~~

These stand in signoff/pending, or were found by the release run, with
their figures:

- The final netlist's memory test run fails when its flops start from
  the second random seed. The first packet after reset sends one wrong
  byte. The RTL, the synthesized netlist and the other seeds pass. A
  register that reset does not clear is the likely cause, and it is not
  yet found.
- 80,725 placed cells against about 50,000, and 63.8% utilization after
  routing against 54% within 4 points. The outline is fixed, and the
  reorder buffer lines added 12,421 cells to synthesis.
- At placement 1,155 nets cross bank 2's west macro on M6, 104% of its
  usable tracks against 70%. The router still routed every net.
- Clock insertion of 388.8 ps at the slow corner against 350 ps, at the
  QP context macro's clock pin, which the tree reaches late.
- Two planted faults of the project's scripts were not caught: the
  floorplan check took the bank-0 fault's M6 demand for the listed miss
  over bank 2, and the scan fault found no netlist because make signoff
  wrote it after the sign-off run. Commit 5034722 mends both, after the
  release and without a whole run.
- The follow lookup of the drain after a skipped head is argued
  equivalent at the ports but not proved.
- The mode constraints source the sign-off tool's SDC helper, so the top
  level needs an equivalent of it to read them.
