Spare cells and clock insertion for release 1.5
===============================================

Release 1.4 (run signoff-1503d43) had no spare cells, so a logic fix after
the masks would have needed every layer again, and its clock insertion at
the slow corner was 342.1 ps, 7.9 ps inside the 350 ps limit. Release 1.5
is a new base with both mended. The function, the RTL, the testbench and
the outline are those of release 1.4.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement. It places 66 groups of
20 cells (specification, Floorplan, Spare cells) on a grid of four levels
with a group every 30 um of standard-cell rows, plus groups at the same
pitch in the rows under and over the macros, each at the spot of least
placed area near its grid point. Every group is fixed before detailed
placement. The first layout with spares (variant ``sp1``, 48 groups with
no groups in the edge rows) left a cell under bank 2's west macro 38 um
from the nearest spare of every type, so the edge rows got groups too.

The inventory of the release layout (``make spare-inventory``, which reads
the final DEF) gives every type and the largest distance from a logic
cell to the nearest free spare of that type:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Count
     - Largest distance (um)
   * - flop
     - SDFHx1_ASAP7_75t_R
     - 132
     - 33.5
   * - nand, nor
     - NAND2xp5, NOR2xp33
     - 132 each
     - 34.1, 33.7
   * - xor, xnor
     - XOR2xp5, XNOR2xp5
     - 66 each
     - 34.0, 32.8
   * - inv, invx2
     - INVx1, INVx2
     - 132, 66
     - 33.1, 33.5
   * - aoi, oai, oai22
     - AOI21xp33, OAI21xp33, OAI22xp33
     - 66 each
     - 33.7, 34.0, 33.8
   * - ao22
     - AO22x1
     - 66
     - 33.4
   * - buf, bufx4
     - BUFx2, BUFx4
     - 66 each
     - 33.7, 34.0
   * - tiehi
     - TIEHIx1
     - 66
     - 33.8

The 1,188 spares take 128.9 um2 and the group's 132 tie cells 5.8 um2.
Every spare is free. The largest distances are set by cells in the
central column, halfway between two groups. The spares' positions and
cells in the DEF after detailed placement equal those in the final DEF,
all 1,320 ``FIXED`` (and so on ``sp1``). The
placed area around a group's spot was at most 0.67 of a 10 um window,
against 0.71 at the densest window of the global placement.

On the release layout, ``make spare-inventory
NEAR='u_core.u_fill.beat_data[3]$_DFF_P_' TYPE=nand COUNT=2`` lists
``spare_40_nand0`` and ``spare_40_nand1``, 16.8 and 17.0 um from that
register. The inventory was seen to fail on an unknown instance and an
unknown type there (``spare inventory: FAIL unknown instance
u_core.u_fill.beat_data[999]$_DFF_P_``, exit 1), and on a truncated copy
of the first layout's DEF.

``runs/spare-groups.png``, drawn by ``scripts/spare_map.py`` from the
final DEF, marks the groups on the die.

Clock insertion
---------------

On the release 1.4 layout the latest register (339.1 ps at the slow
corner) sat behind a clock gate of the tag state. Its path had five trunk
buffers, a leaf buffer, the gate (an ICGx1_L, 30.6 ps into the one BUFx24
that headed the gated tree), and two buffers of the gated tree. The tree
builder balances the rest of the clock to the slowest gated branch, so
that branch set the insertion. With leaf clusters of at most 20 um, a
bank entry's gated tree had 14 leaves behind one BUFx24 that drove 56 fF
along the 84 um channel.

Ideas were judged at the clock tree stage on the release 1.4 placement
(latest register in the clock repair's estimate, before repair):

.. list-table::
   :header-rows: 1

   * - Change
     - Latest register (ps)
   * - none (release 1.4)
     - 319.7
   * - the tree builder's clock gate cloning
     - 319.7
   * - gates sized: SLVT ICGx4 above 12 registers, ICGx2 below
     - 306.8
   * - as above, with a slew aim of 30 ps
     - 306.8
   * - gates as ICGx5 and ICGx3
     - 304.1
   * - ICGx4 and ICGx2, leaf clusters of 24 within 30 um
     - 294.1
   * - ICGx5 and ICGx3, leaf clusters of 24 within 40 um
     - 298.0
   * - ICGx5 and ICGx3, leaf clusters of 32 within 30 um
     - 303.9

The gate sizes and the 30 um clusters were taken (attempt 1). On the
placement with 66 spare groups, though, bank 3's macro branches hung from
the root net through 230 ps of HB delay cells and were timed 52 ps after
their aim. HB cells keep 0.51 of their slow-corner delay at the fast
corner, where the tree's BUFx16f keep 0.65 and its wires all of theirs,
so a branch in time at the fast corner came late at the slow one.
Attempt 2 makes the early time up with SLVT BUFx2 (0.62), and the same
branches were timed 28 ps after their aim. Comparing each branch's time
at the choice with its routed time on the release 1.4 layout, the
branches came 6 to 22 ps later and the latest register 19.4 ps later, so
the estimate of the branch itself was not the cause.

Each of the three layouts below was taken through routing in about ten
minutes, so they were judged routed, and no figure was recorded after
global route. Routed figures come from ``make layout-clock-report`` (late arrivals with
the late derate, extracted wires). A path is split into the trunk, the
clock gate and the local tree below the trunk, or the macro's branch.

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Latest register (ps)
     - Latest macro pin (ps)
     - Spread of late arrivals (ps)
   * - 1.4, slow
     - 339.1 = 194.6 + 30.6 + 113.9
     - 342.1 = 80.5 + 261.6
     - 50.0
   * - 1.4, fast
     - 230.0 = 135.0 + 16.4 + 78.6
     - 206.5 = 112.8 + 93.7
     - 48.2
   * - attempt 1, 48 groups (``sp1``), slow
     - 312.8 = 177.3 + 24.4 + 111.1
     - 307.3 = 80.3 + 227.0
     - 40.2
   * - attempt 1, 48 groups (``sp1``), fast
     - 215.6 = 96.8 + 16.1 + 102.7
     - 198.5 = 90.6 + 108.0
     - 49.3
   * - attempt 1, 66 groups, slow
     - 319.2 = 188.2 + 23.9 + 107.0
     - 323.7 = 41.3 + 282.4
     - 44.7
   * - attempt 1, 66 groups, fast
     - 224.8 = 134.3 + 14.7 + 75.7
     - 199.6 = 130.3 + 69.3
     - 55.3
   * - attempt 2, release 1.5, slow
     - 322.3 = 190.6 + 24.1 + 107.7
     - 304.3 = 136.1 + 168.2
     - 46.8
   * - attempt 2, release 1.5, fast
     - 227.5 = 136.4 + 14.8 + 76.4
     - 207.3 = 96.2 + 111.1
     - 54.4

The insertion of release 1.5 is 322.3 ps at a register, 27.7 ps inside
the 350 ps limit. The latest register again sits behind a tag state
gate, whose trunk stages drive 40 to 48 fF each (41 to 51 ps a stage).
The macro pins now come 18.0 ps before the latest register at the slow
corner, against the 32 ps that they aim at.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells
     - On macro input paths
     - Driving a macro pin
     - Utilization after routing
   * - 1.4
     - 2,465
     - 793
     - 748
     - 57.4%
   * - attempt 1, 48 groups
     - 2,761
     - 1,066
     - 842
     - 57.2%
   * - attempt 1, 66 groups
     - 2,601
     - 706
     - 702
     - 57.3%
   * - attempt 2, release 1.5
     - 2,878
     - 992
     - 836
     - 57.3%

A hold cell is on a macro input path when the first cell that is not a
hold cell behind it is a macro. With BUFx2 in the branches the macro
pins keep more of their slow-corner time at the fast corner, so the
macros' 50 ps of hold takes about 290 more cells than with HB cells.

Area by class
-------------

Metrics script, um2, both layouts read with today's script. The placed
count leaves out the taps and the spares.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4 cells
     - 1.4 area
     - 1.5 cells
     - 1.5 area
   * - macros
     - 11
     - 12,570.1
     - 11
     - 12,570.1
   * - scan flip-flops
     - 15,088
     - 5,515.9
     - 15,088
     - 5,516.7
   * - logic from synthesis
     - 42,229
     - 4,138.6
     - 42,254
     - 4,125.8
   * - clock buffers
     - 1,717
     - 583.4
     - 1,343
     - 429.9
   * - repeaters and port buffers
     - 3,141
     - 310.8
     - 3,601
     - 369.3
   * - setup repair
     - 3,018
     - 220.9
     - 1,970
     - 131.6
   * - hold
     - 2,465
     - 163.7
     - 2,878
     - 184.3
   * - taps
     - 5,971
     - 174.1
     - 5,971
     - 174.1
   * - spare cells
     - 0
     - 0.0
     - 1,320
     - 134.7
   * - clock gates
     - 592
     - 155.4
     - 592
     - 168.2
   * - standard cells in all
     - 74,221
     - 11,262.8
     - 75,017
     - 11,234.6
   * - placed cells
     - 68,250
     -
     - 67,726
     -
   * - utilization at the floorplan, at placement, after routing
     -
     - 54.2%, 55.4%, 57.4%
     -
     - 54.2%, 55.7%, 57.3%

Dry run of a metal-only ECO
---------------------------

The ECO stage (``make layout-eco-metal``) ran on the release 1.5 layout,
in a variant of its own (``eco15``), with ``eco/dry_run.patch``. The patch
puts the BUFx2 of group 29 into net ``_018334_``, which runs from
``_060361_/Y`` to ``_099761_/B1`` over about 6 um, with 466 ps of setup
slack at the slow corner. The net was picked from the nets with one load
within 6 um of a group's buffer, with no register, clock gate or macro
at either end::

   Metal ECO: spare_29_buf0/A from spare_29_lo1 to _018334_
   Metal ECO: spare_29_buf0/Y from no net to eco_018334_buf
   Metal ECO: _099761_/B1 from _018334_ to eco_018334_buf
   Metal ECO: 3 nets touched, 2 wires destroyed
   Metal ECO: global route 4.3 s, detailed route 6.6 s
   Metal ECO: 2 wires destroyed in all, 0 markers, 0 antenna nets, routed 1, 0 cells moved, resized or removed

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
   * - ``_018334_``
     - 5.778
     - 5.574
   * - ``spare_29_lo1`` (the group's tie net)
     - 4.032
     - 4.032
   * - ``eco_018334_buf`` (new)
     - none
     - 3.240

The whole target, with the final report, the GDS merge and the route
check (0 markers, 0 antenna nets, 0 opens), took 98 s at four threads.

``signoff run signoff/rre.eco.toml -D variant=eco15 -D base=base --only
frozen,equiv,routing,slack,drc,lvs -j 3`` then judged it against the
release layout in 54 minutes, beside the release run::

   PASS  frozen       10 of 10 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  slack        63 of 63 items passed, 1520 s
   PASS  routing      5 of 5 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 3222 s

``frozen`` counted no cell added, removed, resized or moved and three
nets rerouted, and found placement, base layers, pins, pin order,
outline, clock tree and V7 to M9 unchanged. Setup (+33.8 ps at SS) and
hold (+11.8 ps at FF) equal those of the release run. The DRC deck ran
on 88 of the die's 440 windows, which sign-off draws, and whether the
window at the ECO was among them was not checked.

``eco/moved_cell_probe.patch`` resizes ``_060361_`` in place (INVxp33 to
an LVT INVx1). The stage ran it clean (variant ``eco15p``), and ``--only
frozen`` failed::

   FAIL  frozen       9 of 10 items passed, 169 s
           fail base_layers: 2 changes: _060361_ (INVxp33_ASAP7_75t_R gone from 211.248 70.47 MX), _060361_ (INVx1_ASAP7_75t_L new at 211.248 70.47 MX)

A patch naming ``spare_99_buf0``, which does not exist, stopped the stage
before any edit (``Metal ECO: line 2: no instance spare_99_buf0``), and
so did a misspelt keyword.

Steps that needed a hand, on the first layout with spares (``sp1``):

- The spares and their tie nets are ``dont_touch``, and odb refuses to
  connect them (ODB-0369 to ODB-0372). The stage now lifts the flag for
  each edit and sets it again.
- Listing the layers an ECO may change under ``frozen.layers`` failed:
  sign-off holds the layers that the section names unchanged. The
  section now names V7, M8, V8 and M9.
- With M1 held as well, the first dry run failed ``frozen`` on M1: a
  spare's output has no via until an ECO connects it, and the check
  counts the new VIA12 and its landing under M1. M1 was then left to
  the ECO (specification, Spare cells), since signals are routed from M2
  up and the cells and rails on M1 stay under ``base_layers``.
- ``[vars]`` cannot set ``variant`` again in a file that includes the
  sign-off configuration, so the ECO's variant is given with ``-D``.
- An ``except`` entry that matches no change fails the check, so the
  entry for a spare flip-flop that an ECO clocks stays commented in
  ``signoff/rre.eco.toml`` until such an ECO needs it.
