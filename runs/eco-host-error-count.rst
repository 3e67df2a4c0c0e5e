Host error count, a metal-only ECO on release 1.5 (release 1.6)
===============================================================

Release 1.6 adds the count of host error beats to status register 0x02,
bits [39:32], without touching the base layers of release 1.5 (commit
a97a59b, run signoff-a97a59b). The interface document states the function
(Host errors, the register table, and Where requests meet), and the
microarchitecture document's section Host error count holds the plan: the
RTL in the intake, the nets of release 1.5 that the change taps, the
spare groups and their gates, clocks, reset and scan. The plan was
reviewed before sign-off (design review, rows R34 to R41).

The RTL change and the bench change stand as ``eco/host_error_count/rtl.patch``
and ``bench.patch``. ``make eco`` first checks that the 28 files that the
base's synthesis and layout read equal those of commit a97a59b, so the base
variant is release 1.5 itself, then applies the patches to a copy in the
build folder and synthesizes the copy (58,512 cells, 15,135 registers,
eight more than the base: ``host_error_count[7:0]``). That netlist is
``files.synth`` of the ECO's sign-off configuration,
``signoff/rre.host_error_count.toml``.

Bench
-----

The bench patch adds to ``tb/rre_tb.sv`` a reference count of every
accepted beat with ``axi_rresp`` 2 or 3, cleared by ``rst_n``, and holds
bits [39:32] of every status read-back to the window of the interface:
between the count at cycle *r* + 2 and the count before the read-back's
beat leaves, and exactly the count at *r* + 2 with an idle intake. The
check of the reserved bits moved from [63:32] to [63:40], since [39:32]
now hold the count and are checked by the window. ``+test=errors`` gained
a directed sequence: SLVERR among OKAY and DECERR among EXOKAY beats, one
DECERR beat fetched once for each of two packets, 32 errored beats into
one bank, the cut test with errored beats aimed at *r* - 2 to *r* + 4,
writes to the status register and the other registers, a memory test,
45 random reads with read-backs, 320 errored beats past 255 with
read-backs on the way, and ``rst_n`` in traffic with errored beats right
behind the reset. It took the run from 0.24 to 1.04 s. The ECO's model
takes the errored beats of the fetches before each idle-status record, so
its copy of ``status_idle.txt`` lists the count. The design and bench
checks passed 14 of 14 and 16 of 16 on the patched RTL, and the rest of
the bench is the base's.

Hand-made mutants of the new RTL, each run on a scratch copy with the
simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure, in ``+test=errors``
   * - count without saturation
     - 8 read, 255 expected, after the 320 beats
   * - saturate at 254
     - 254 read, 255 expected
   * - count OKAY beats too
     - 255 read, 52 expected
   * - count DECERR only, SLVERR only
     - 22 and 30 read, 52 expected
   * - count ``axi_rvalid`` without ``axi_rready``
     - survives every run (see Not checked)
   * - no reset
     - 255 read, 0 expected, after ``rst_n``
   * - cleared by the memory test
     - 0 read, 116 expected
   * - read-back one bit up ([40:33])
     - 104 read, 52 expected, and the reserved bits
   * - bit 32 of the read-back held at 0
     - 98 read, 99 expected, in the cut test
   * - count one cycle late
     - 95 read, 96 expected, in the cut test
   * - read-back takes the count one cycle late
     - 100 read, 99 expected, in the cut test

Placement of the gates
----------------------

The gates are in ``eco/host_error_count/gates.txt``, one spare a line with
its function, and ``scripts/eco_patch.py`` turns them into the patch. A
Python evaluation of the gates against the RTL's next state (every count,
errored beat, reset, load and select) found no mismatch, and the review
repeated it on the routed netlist. Three arrangements were routed and timed
with the flow's timing at the slow corner before one closed:

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups
     - Worst new path, setup (ps)
     - Cause
   * - 1
     - bits in 16, 05, 04, 03, carry rippling through them; read-back in
       15 and 27
     - -675.2
     - xp33 gates driving 35 to 95 um: a count bit's QN with the chain
       wire (185 ps), each pair AND (224 ps) and each carry AOI21 (140 to
       168 ps)
   * - 2
     - carries sent from group 15 to bit groups 03, 04, 16, 27, read-back
       in the bit groups
     - -251.4
     - the decision gates in 15 drove 39 to 52 um unbuffered; the status
       select (INVx1) reached four groups
   * - 3
     - decision in 16 with its outgoing carries buffered, bits in 28, 04,
       05, 17 with buffered pair ANDs, read-back in 15 and 03 from both
       copies of the select
     - +55.8
     - closed; after one swap of read-back bits between 15 and 03 by
       distance

A fourth routing of layout 3 replaced the four tie-highs on the pair
gates by a second copy of each input (frozen had counted them as cells
added) and gave the same timing within 0.2 ps.

Spares used
-----------

The table is written by ``scripts/eco_patch.py --table`` from the gate
description on the final DEF of release 1.5; the places are the cells'
centres.

.. include:: eco-host-error-count-spares.txt
   :literal:

The change uses 66 logic spares and 8 flip-flops of the 1,188 spares
(tie-lows aside) and leaves 1,114 free. ``make spare-inventory`` on the
ECO's final DEF lists the used ones as no longer free.

Patch and wires
---------------

The patch holds 74 new nets and 250 connections (324 edits), and it moves
nine pins of the base: ``readback[39:32]``/D onto the new read-back gates
and ``u_core.u_drain.follow_tag[2]``/SI onto the last count flop's
buffered output. The metal-only ECO stage took 108 nets off their wires (74
new, 34 of the base that it taps, moves or unties), destroyed 34 wires,
routed globally in 1.7 s and in detail in 2.7 s, and left no marker, no
antenna net and no unrouted net; the router's check of the whole die and
laypnr's wiring check found none either. Sign-off's ``frozen`` counts 135
nets rerouted (the router moved 27 neighbours) and 0 cells added,
removed, resized or moved, with the placement, base layers, pins, pin
order, outline and the clock tree unchanged but for the eight count
flops' clock pins, which its ``except`` entry names.

``runs/eco-host-error-count.png`` marks the spares in use, the new nets
and the rerouted ones.

Timing of the new paths
-----------------------

Flow timing of the routed ECO with its extracted parasitics, each
corner in a session of its own (``func`` constraints; ``mbist`` differs
only in comments, and in ``shift`` the hold figures are the same and setup
has a 10 ns period):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - count flops, D
     - 87.2 (bit 3)
     - 56.3
   * - count flops, SI (the chain)
     - 639.8
     - 32.2
   * - ``readback[39:32]``, D
     - 56.0 (bit 38)
     - 79.2
   * - ``follow_tag[2]``, SI
     - not read
     - 43.5
   * - whole design
     - 23.1 (23.1 on release 1.5)
     - 15.1 (15.1)

The whole design's figures are set by paths of the base. The review
found that the chain net ``_001290_`` lost up to 14.9 ps on its functional
paths (33.1 ps left) and that the new loads raised the slew of
``_019147_`` from 116 to 254 ps, of ``_017987_`` from 158 to 204 ps and
of ``net48348`` from 96 to 165 ps, against 320 ps.

Scan
----

The count flops join chain 4 between ``u_core.u_drain.follow_tag[5]`` and
``follow_tag[2]``, in the order of groups 17, 05, 04 and 28, each pair's
second bit buffered to the next group's SI. Chain 4 grows from 1,886 to
1,894 flops and still returns its bits true. The scan shift script passed
through all 8 chains of the ECO's netlist (15,096 flops), and the scan
description of release 1.6 (``views/release-1.6/rre_scan.txt``) lists the
count flops; release 1.5's patterns no longer fit chain 4.

DRC of the changed wires
------------------------

Sign-off's DRC reads a sample of windows, which need not hold the ECO's.
``make eco-drc`` (``scripts/eco_drc.py``) runs the flow's DRC deck on the
windows 1.5 um around every wire of the 135 nets whose wiring differs from
the base (74 of them new; 4,209 um2 in 28 tiles of 20 um), on the ECO and
on the same tiles of release 1.5, and fails on a marker of a rule that the
base keeps there. In ``make signoff`` of commit fb43588 it printed::

   eco drc: markers in the tiles: 22213 on the base in 10 rules, 22364 on the ECO
   eco drc: new marker M4.S.5: 44 away from the changed wires, a rule that the base breaks in the same tiles
   eco drc: new marker M5.S.5: 10 away from the changed wires, a rule that the base breaks in the same tiles
   eco drc: new marker V5.M6.AUX.2: 166 on a changed wire, a rule that the base breaks in the same tiles
   eco drc: clean: no new marker of a rule that the base keeps, 220 new markers of rules that the base breaks

The deck marks every V5 via of the router's own routing under
V5.M6.AUX.2 (the base's tiles hold thousands of its markers, and sign-off
passes them), so the 166 on the ECO's new V5 vias are of that kind; the
54 spacing markers of M4.S.5 and M5.S.5 lie more than 1 um from any
changed wire. The check was seen to fail on a planted 10 nm M2 square
beside ``hec_carry4`` (M2.W.1), which is also a release fault of the
ECO's configuration. Sign-off's own ``drc`` read 88 of the die's 440
windows in run signoff-eco-fb43588 and passed.

Sign-off
--------

Run signoff-eco-fb43588 (``make signoff`` of a clean clone of commit
fb43588, runs/signoff-fb43588.rst) ended in SIGNOFF PASS with 31 checks.
Its ``frozen`` check printed::

   PASS  frozen       11 of 11 items passed
           note: clock_tree: frozen.except allows 8 changes

with placement, base layers, pins, pin order, outline, clock tree and
the layers V7, M8, V8 and M9 at 0 changes each and every ``except`` name
matched, and figures ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 135.
``equiv`` proved the routed ECO against the resynthesized RTL (6 of 6),
``slack`` passed all 63 items with +33.7 ps of setup at the slow corner
and +11.8 ps of hold at the fast one (the base's paths), and ``gatesim``
passed the patched bench, the memory test and the TAP runs among it, on
the synthesized and the final netlist.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - check of the base's inputs, patched copy, synthesis of the copy
     - about 1 min
   * - patch writer
     - 5 s
   * - metal-only ECO stage (global and detailed route 4.4 s), final
       report, GDS and route check
     - about 2 min
   * - DRC of the changed wires, 56 deck runs, 8 at once
     - about 12 min
   * - hand-off views of release 1.6
     - about 15 min
   * - whole sign-off run of the ECO
     - about 50 min

Steps that needed a hand
------------------------

- The placement of the gates took three routed layouts and the flow's
  timing of each (table above); the groups were chosen by reading the
  failing paths, not by a script.
- The first bench change compared a case file of the base, because the
  testbench opens ``tests/cases/`` of the working folder; the ECO's bench
  reads its copy's case files now.
- The ECO's reference model had to take the errored beats of the fetches
  before an idle-status record, after the base's bench gained the
  status-after-READs case.
- The flow's DRC deck writes a relative report path beside its GDS and
  exits 0 when it cannot; the script gives it absolute paths and fails on
  an ERROR line.
- Sign-off's ``frozen`` counted the four tie-high spares as cells added,
  since their outputs had no net in the base; the pair gates were
  rewired without them.

Not checked
-----------

- A counter that counted ``axi_rvalid`` without ``axi_rready`` is not
  caught by any run, since the drain's back-off keeps ``axi_rready`` high
  under every legal beat, and no formal check of that clause was made.
- The flow's DRC deck's markers of V5.M6.AUX.2, M4.S.5 and M5.S.5 that
  the ECO adds are not judged, because the base breaks the same rules in
  the same tiles and sign-off passes them.
- The gate-level patch was written by hand from the RTL's function; only
  the equivalence proof and the bench on the netlists tie it to the RTL.
