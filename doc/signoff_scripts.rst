Project sign-off scripts
========================

The sign-off command judges function, equivalence, timing, layout, power
and IR drop. Four short scripts of the project cover the targets that it
does not measure: the scan shift through every chain, the control outputs
after a reset from an unknown state, the power ratio of the virus run to
the sustained run, and the layout metrics of the floorplan and clock tree.
Each one prints its progress, ends with PASS or FAIL, and exits non-zero
when a target is missed or when it cannot run (a missing file, a crash, a
time-out or a line that it cannot read).

Two more scripts serve a functional ECO in metal, and their make targets
run at commit fb43588, the ECO of release 1.6 (the makefile of later
commits no longer includes them). ``scripts/eco_patch.py``
(``make eco-patch``) writes the metal patch from a gate description, one
spare a line, and stops on an unknown spare, a spare used twice or
already in use in the layout, a wrong kind, a missing or extra input, a
net that nothing drives or that drives nothing. ``scripts/eco_drc.py``
(``make eco-drc``) runs the flow's DRC deck on 20 um tiles of the windows
1.5 um around every wire whose route differs from the base, on the ECO
and on the same tiles of the base, and fails on a marker of a rule that
the base keeps in those tiles. It lists the new markers of rules that
the base's own routing breaks there too (the deck marks every V5 via of
the router under V5.M6.AUX.2), since sign-off passes those on the base.

Running the scripts
-------------------

You run them from the top of the checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - Make target
     - Input
     - Run time
   * - scan shift through all eight chains
     - ``make check-scan``
     - netlist
     - about 15 s
   * - control outputs known after reset
     - ``make check-reset``
     - netlist
     - about 5 s
   * - virus power at least 1.15 times sustained
     - ``make check-power-ratio``
     - netlist
     - about 6 min
   * - utilization, SLVT share, size, clock tree, cells and area by class
     - ``make check-metrics``, ``make check-metrics-place``,
       ``make check-metrics-floorplan``
     - database
     - under 1 min

The make include takes the latest database of the layout flow
(``6_final.odb``, else ``5_route.odb``, else ``3_place.odb``), writes its
netlist into ``build/scripts/`` and copies the kit's cell models there at
run time, with LVT and SLVT copies of the RVT
models that the kit ships. To check another database, give
``SCRIPTS_ODB=FILE``. ``make check-metrics-place`` checks the placed
database (``3_place.odb``, or ``SCRIPTS_PLACE_ODB=FILE``), so that you can
judge a layout before its clock tree and routing, and
``make check-metrics-floorplan`` checks the floorplan database
(``2_1_floorplan.odb``, or ``SCRIPTS_FLOORPLAN_ODB=FILE``). To check
another netlist, such as the final one that
sign-off writes, give ``SCRIPTS_NETLIST=FILE``. The scripts use at most
three threads (``SCRIPTS_THREADS``). The tool commands themselves are in
the make include and the runners under ``tools/``.

Scan shift
----------

The count (``scripts/scan_shift.tcl``) reads the netlist in OpenROAD and
follows each chain from ``scan_in[i]`` to ``scan_out[i]`` through any
buffers and inverters. It fails when a chain forks, stops or reaches a cell
that is not a scan flop or is a spare flip-flop, and when the flops on the
chains do not add up to the SDFH flops in the netlist. The spare
flip-flops (instances ``spare_*``, with every input tied low) are counted
apart and must be on no chain. It gives each chain's length and whether the
chain inverts, which it does when the flops and inverters on it are odd in
number, since SDFH has only QN.

The testbench (``scripts/scan_shift.sv``) holds ``scan_en`` at 1 and runs
``clk`` at 100 MHz from an unknown state in four states. It shifts a 0011
pattern into every chain for the longest chain's length plus 256 cycles,
with an 8-bit marker at a different place on each chain, so that a wrong
length or two chains that are swapped cannot match. Each ``scan_out`` must
carry the pattern from the counted length on, with the counted inversion,
and never X or Z. When a chain misses, the testbench reports the delay and
polarity at which it does see the pattern, if any.

The simulation has no delays, so shift timing is left to the shift mode of
sign-off. Capture is not simulated, and neither are the TAP registers and
port reset synchronizers, which are not scanned.

Reset from X
------------

The testbench (``scripts/reset_x.sv``) runs the netlist in four states with
every register and every macro word unknown. It holds ``rst_n`` low for 16
``clk`` cycles at 1.06 GHz and ``trst_n`` low for two ``tck`` cycles, with
every other input at 0 and ``tms`` at 1. From the end of each reset it
samples ``req_ready``, ``axi_arvalid``, ``axi_rready``, ``rsp_valid``,
``rsp_sop``, ``rsp_eop``, ``tdo`` and ``tdo_en`` on every falling edge of ``clk`` for 600
cycles. Every sample must be 0 or 1, ``req_ready`` must rise within the 600
cycles after the walk, and it must stay high once it has risen.

Data outputs and the behaviour while the resets are low are not checked,
and no traffic is sent. The functional checks of the resets are the
bench's.

Power ratio
-----------

The runner runs the bench's ``+test=virus`` and ``+test=sustained`` on the
netlist, with the macros' models, and reads each run's steady-state window
from its printout. The virus run prints ``virus_start_ns`` and
``virus_stop_ns`` around its 21,409-cycle steady state. The sustained run
prints ``sustained_start_ns`` and ``sustained_stop_ns`` around the
4,000-cycle window of its first draw, which has fixed latency, 16 QPs and
READs of 1 to 4 KB, because the fixed-latency draws have the higher rate.
Each run is then repeated, and the simulator records the activity of every
net of the netlist over the window and stops at its end. Every flop starts
from a random value, as in sign-off's netlist runs, because a register
without a reset that starts unknown can stall the engine in a four-state
simulation.

``scripts/power_ratio.tcl`` reads the typical libraries, the netlist and
the functional constraints in OpenSTA, and sets each net's toggles and high
time on every pin of the net. It reads one data pin back to confirm the
units, and fails unless every record names a net of the netlist. It then
prints a ``toggles:`` line for each wide bus and each macro enable, and the
power groups. The standard-cell power is the total less the macro group.
The runner prints both figures and their ratio, and fails below 1.15.

.. list-table::
   :header-rows: 1

   * - Line
     - Nets
   * - ``axi_rdata``
     - the 256 read data inputs
   * - ``R register``
     - the fill's pin register (``u_fill.beat_data``)
   * - ``bank write buffers``
     - the four entries of each bank's write buffer
   * - ``bank write data``, ``bank read data``
     - ``wd_in`` and ``rd_out`` of the eight ``fakeram_256x128``
   * - ``rotator stage 1``, ``rotator output``
     - ``u_rotator.stage1_data`` and ``u_rotator.entry0_data``
   * - ``rsp_data``
     - the 256 response data outputs
   * - ``ce_in``, ``we_in``, ``ren_in``, ``wen_in``
     - the enables of each macro type

Each line gives the toggles of a net in a ``clk`` cycle averaged over the
bus (1 means that every bit changes in every cycle), the share of the
window in which the nets are high, and the share in which they are
unknown. For an enable, the high share is the share of cycles with an
access. The simulator counts no toggle into or out of an unknown value.

The activity is given as toggles per ``clk`` period, because this OpenSTA
ignores ``set_power_activity -density``. Pins on the ungated ``clk`` net keep
the clock's own activity, which is the same. Time in which a net was
unknown counts toward neither level. The placed netlist has no parasitics,
so switching power on the wires is left out, and the figures are below
sign-off's own power figure. The SRAMs have a typical view only.

The virus workload
~~~~~~~~~~~~~~~~~~

The virus run keeps the clauses of the specification and fills them with
as much switching as the engine allows. Host memory holds one random
32-byte beat and its complement in turn, so every beat that the host
returns is the complement of the one before it. The host returns whole
fetches of eight beats that start on an even beat, so the complement
holds across fetches too. The R register, the fill bus, the rotator and
the response port therefore change every bit in every cycle, at every
rotation. The READs are 1 KB less a random offset of 1 to 31 bytes, so
each is four full fetches and every beat is rotated. The bench keeps
about 26 KB owed, which holds a fill and a drain in every cycle, and
between READs it writes a new MSN and destination QP into the context of
a QP that has no READ in the engine. Credits return 2 or 3 cycles after
each beat. No configuration read is sent, because each read-back takes a
response cycle from the drain.

Two buses cannot reach full switching with any payload. A bank takes two
beats from each fetch, four cycles apart, and a beat and its complement
cannot alternate in both the fill order and that order, so the bank's
write data changes in about a quarter of its bits a cycle. Each write
buffer entry is loaded once in 16 cycles, so its bits change at most once
in 16 cycles.

Measured on the final netlist of run signoff-84dfc51 (release 1.2):

.. list-table::
   :header-rows: 1

   * - Line
     - Virus
     - Sustained
   * - ``axi_rdata``, ``R register``
     - 1.002
     - 0.501
   * - ``bank write buffers``
     - 0.032
     - 0.031
   * - ``bank write data``
     - 0.255
     - 0.219
   * - ``rotator stage 1``
     - 0.980
     - 0.498
   * - ``rotator output``, ``rsp_data``
     - 0.964
     - 0.498
   * - ``fakeram_256x64`` access share
     - 0.208
     - 0.052
   * - sequential power
     - 15.804 mW
     - 13.293 mW
   * - combinational power
     - 6.242 mW
     - 3.959 mW
   * - clock network power
     - 8.854 mW
     - 8.848 mW
   * - standard cells
     - 30.898 mW
     - 26.097 mW

The ratio is 1.184, against at least 1.15. The clock network and the
clocked registers take most of the sustained figure, and no workload
moves that part, so the virus gains its 4.8 mW in the data paths.
``bank read data`` reads 0, because the macro models drive an unknown
value in every cycle without a read, 75% of the window, so the nets behind
the banks count no toggles in either run. The ratio is therefore low by
the switching of the bank read path in both runs.

Layout metrics
--------------

``scripts/metrics.tcl`` reads a database, or a DEF with the kit's views,
sorts its cells into classes and checks the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Counted as
   * - utilization
     - 54%, within 4 points
     - cells, taps and macros over the core
   * - SLVT share
     - at most 32%
     - SLVT cells over all standard cells except taps, fill and decap
   * - placed cells
     - about 68,000, taken as 61,200 to 74,800 (the specification's
       planned size, Floorplan; about 74,000, taken as 66,600 to 81,400,
       in release 1.3, and about 50,000, taken as 40,000 to 60,000, until
       release 1.2)
     - standard cells except taps, fill and decap
   * - unplaced instances
     - 0
     -
   * - clock insertion delay
     - at most 350 ps
     - latest clock arrival at a register or macro clock pin on ``clk``
   * - clock skew
     - at most 80 ps
     - latest less earliest of those arrivals

The clock figures are measured only once ``clk`` drives a tree. Until then
the script says that they are not measured. They are late arrivals at the
slow corner with the late derate and propagated clocks. A routed database
is timed from the SPEF beside it (``6_final.spef`` for ``6_final.odb``),
and the script fails if there is none; only a placed database is timed
from estimated wires. The skew is taken over every sink at once, which is
stricter than the skew between launching and capturing registers.

MBIST and the TAP are not covered by a script of their own. Sign-off's
gatesim check runs every bench run, ``+test=mbist`` and ``+test=tap``
among them, on the final netlist from three random starts and from all
ones.

Cells by class
~~~~~~~~~~~~~~

Before the checks, the script prints the core and then one
``metrics: cells`` line for each class, with its count and its area in
um2. The last line gives the standard cells in all, taps included, and
the utilization is that area and the macros' over the core. Fill and
decap cells are left out. A cell goes to the first class that it
matches, in this order.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - macros
     - masters of class BLOCK
   * - taps
     - ``TAPCELL*``
   * - spare cells
     - instances named ``spare_*``, the spare groups and their tie cells
   * - clock gates
     - ``ICG*``, from synthesis
   * - scan flip-flops
     - ``SDFH*``, the synthesized flip-flops after the scan swap
   * - clock buffers
     - ``clkbuf*``, ``clkload*``, ``clkinv*`` and ``delaybuf*`` of the clock
       tree, ``clock_*`` of the macro clock repair, and any other cell that
       drives a clock net
   * - hold
     - ``hold`` and a number from the flow's hold repair, ``hold_eco_*``
       from the routing ECO and ``hold_fast_*`` from the fast-corner hold
       stage
   * - setup repair
     - ``rebuffer``, ``split``, ``clone`` or ``gate_clone`` and a number
   * - repeaters and port buffers
     - ``input``, ``output``, ``wire``, ``max_cap``, ``max_length``,
       ``load_slew``, ``fanout`` or ``repeater`` and a number
   * - logic from synthesis
     - the other cells named ``_N_``, ``u_...`` or with an escaped name
   * - other, no class
     - every cell left, printed even when there is none

The logic from synthesis keeps the few flip-flops with an asynchronous set
or reset (DFFASRHQN), which are not scanned, and the tie cells, which the
floorplan step repeats for each load and names after it.
The clock tree stage copies the synthesized inverter on ``tck`` for each
of its loads under that inverter's name, so the copies are found by the
clock net that they drive. A cell in the last class comes from a step
that the classes do not know, and you should find the step that named it
and give the cell the class of that step.

Utilization at the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-metrics-floorplan`` runs the script with
``METRICS_STAGE=floorplan`` on the floorplan database. That database
holds the synthesized netlist and its macros in the final core, and no
taps yet, so the utilization check gives the netlist's share of the core.
The floorplan step has by then swapped every flip-flop for its scan
version, so the flip-flops count at their scan area, as in the sum that
sized the die at the RTL freeze (54%). The step has also added the tie
cells and sized and buffered the netlist for setup (130 buffers on
release 1.2), which adds less than 0.1 point to that sum. The flow's own
floorplan report counts the flip-flops before the swap and reads lower
(55.8% on release 1.2). At this stage the script fails on a database that
holds taps, because it would no longer be the netlist alone, and it does
not judge the placed cells and unplaced instances.

Results on the current design
-----------------------------

These figures come from the final database (``6_final.odb``), its SPEF
and its netlist, built by ``make signoff`` from a clean checkout of
commit 3beb9b5 (run signoff-3beb9b5, release 1.7).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
     - Result
   * - scan chains
     - 15,225 flops in eight chains of 1,902 to 1,904, and 132 spare
       flip-flops on no chain
     - pattern at every ``scan_out`` after the counted length
     - PASS
   * - reset from X
     - all eight control outputs known, ``req_ready`` high 261 cycles
       after ``rst_n``
     - known for 600 cycles
     - PASS
   * - standard-cell power
     - virus 28.179 mW, sustained 24.359 mW, ratio 1.157
     - ratio at least 1.15
     - PASS
   * - utilization
     - 57.7%
     - 54% within 4 points
     - PASS
   * - SLVT share
     - 7.0% (4,803 cells)
     - at most 32%
     - PASS
   * - placed cells, taps and spares aside
     - 68,973
     - about 68,000 (61,200 to 74,800)
     - PASS
   * - clock insertion delay
     - 328.1 ps over 15,244 register and macro clock pins
     - at most 350 ps
     - PASS
   * - clock skew
     - 41.6 ps
     - at most 80 ps
     - PASS

The cells by class below are those of release 1.5; run signoff-3beb9b5
gives the final classes of release 1.7. They come from the metrics script on the floorplan,
placed and final databases of variant base in the main checkout, whose
final DEF is byte-equal to that of run signoff-a97a59b (release 1.5), with the floorplan database checked by
``make check-metrics-floorplan`` and the placed one by
``make check-metrics-place``. The core is 435.834 x 95.31 um
(41,539 um2). The script's areas are rounded here to whole um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Floorplan cells
     - Floorplan um2
     - Placed cells
     - Placed um2
     - Final cells
     - Final um2
   * - macros
     - 11
     - 12,570
     - 11
     - 12,570
     - 11
     - 12,570
   * - scan flip-flops
     - 15,088
     - 5,503
     - 15,088
     - 5,517
     - 15,088
     - 5,517
   * - logic from synthesis
     - 42,409
     - 4,267
     - 42,258
     - 4,118
     - 42,254
     - 4,126
   * - clock buffers
     - 0
     - 0
     - 0
     - 0
     - 1,343
     - 430
   * - repeaters and port buffers
     - 0
     - 0
     - 3,549
     - 349
     - 3,601
     - 369
   * - setup repair
     - 143
     - 9
     - 1,991
     - 126
     - 1,970
     - 132
   * - hold
     - 0
     - 0
     - 0
     - 0
     - 2,878
     - 184
   * - taps
     - 0
     - 0
     - 5,971
     - 174
     - 5,971
     - 174
   * - spare cells
     - 0
     - 0
     - 1,320
     - 135
     - 1,320
     - 135
   * - clock gates
     - 592
     - 155
     - 592
     - 155
     - 592
     - 168
   * - other, no class
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - standard cells in all
     - 58,232
     - 9,934
     - 70,769
     - 10,575
     - 75,017
     - 11,235
   * - utilization
     -
     - 54.2%
     -
     - 55.7%
     -
     - 57.3%

The utilization is inside its band at every stage. The netlist fills
54.2% of the core before a cell is placed. Placement adds the taps, the
repeaters, part of the setup repair and the spare cells, 1.5 points, and
the clock tree, the hold cells and the later repair add 1.6 points more.
Release 1.4 had 54.2%, 55.4% and 57.4% at the three stages, release 1.3
57.2%, 58.5% and 60.7%, and release 1.2 (run signoff-84dfc51) 59.3%,
60.7% and 63.6%.

Failing inputs
--------------

Each script was run once on a bad input from ``tests/scripts_fail/``.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Fault
   * - scan shift
     - ``scan_enable_cut.v``
     - eight chains of two flops, with ``SE`` of the second flop of chain 3
       tied low
   * - reset from X
     - ``reset_ready_unreset.v``
     - ``req_ready`` from a flop without a reset
   * - power ratio
     - ``power_swapped_runs.txt``
     - the two runs swapped, so the sustained run stands as the virus
   * - layout metrics
     - ``metrics_small.def``
     - five cells, four of them SLVT, in a small core
   * - layout metrics at the floorplan
     - ``metrics_floorplan_taps.def``
     - the same five cells with two taps, given as a floorplan database
   * - ECO patch writer
     - ``eco_unknown_spare.txt``, ``eco_spare_twice.txt``,
       ``eco_wrong_kind.txt``, ``eco_spare_in_use.txt``
     - group 99, one spare for two gates, a NAND2 taken as an inverter,
       and a spare that the release 1.6 layout uses (``make
       eco-patch-fail``)
   * - DRC of an ECO's changed wires
     - ``tests/faults/eco_drc_sliver.py`` on the ECO's GDS
     - a 10 nm M2 square 40 nm beside ``hec_carry4``

``tools/scan_shift.sh tests/scripts_fail/scan_enable_cut.v`` printed::

   scan chains: counted, 16 flops on 8 chains
   scan shift: chain 2 length 2, not inverting, pattern seen after 2 cycles
   scan shift: FAIL chain 3 expected after 2 cycles not inverted, 128 of 256 bits differ
   scan shift:   pattern never seen whole at scan_out[3]
   SCAN FAIL

``tools/reset_x.sh tests/scripts_fail/reset_ready_unreset.v`` printed::

   reset x: FAIL req_ready is x in cycle 1, 600 samples in all
   reset x: FAIL req_ready never rose in 600 cycles
   RESET FAIL

``tools/power_ratio.sh`` with ``tests/scripts_fail/power_swapped_runs.txt``,
on the netlist of the power ratio section, printed::

   power ratio: virus window 2934.7 to 6694.7 ns
   power ratio: sustained window 2116.9 to 22241.3 ns
   power ratio: virus standard cells 22.107 mW
   power ratio: sustained standard cells 27.680 mW
   power ratio: virus 22.107 mW, sustained 27.680 mW, ratio 0.799 (target at least 1.15)
   power ratio: FAIL ratio 0.799 is below 1.15

``make check-metrics SCRIPTS_ODB=tests/scripts_fail/metrics_small.def``
printed, among the other classes at 0::

   metrics: cells other, no class                    5       0.6 um2
   metrics: cells standard cells in all              5       0.6 um2
   metrics: utilization                5.0%                     54% within 4 points        FAIL
   metrics: slvt_share                 80.0% (4 cells)          at most 32%                FAIL
   metrics: placed_cells               5                        about 68,000 (61,200 to 74,800) FAIL
   metrics: unplaced                   0                        0                          PASS
   metrics: clock_insertion and clock_skew  not measured, clk has no tree yet
   metrics: 3 FAIL
   metrics: FAIL, exit 1

``make check-metrics-floorplan
SCRIPTS_FLOORPLAN_ODB=tests/scripts_fail/metrics_floorplan_taps.def``
stopped with the script's error that the file holds 2 taps, so it is not
a floorplan database, and printed ``metrics: FAIL, exit 1``.

``make eco-patch-fail`` printed::

   eco patch: FAIL tests/scripts_fail/eco_unknown_spare.txt:2: unknown spare spare_99_inv0
   eco patch: FAIL tests/scripts_fail/eco_spare_twice.txt:3: spare spare_15_inv0 already used at tests/scripts_fail/eco_spare_twice.txt:2
   eco patch: FAIL tests/scripts_fail/eco_wrong_kind.txt:2: spare_15_nand0 is a NAND2xp5_ASAP7_75t_R, not of kind inv (INVx1)
   eco patch: FAIL tests/scripts_fail/eco_spare_in_use.txt:3: spare spare_16_inv0 is already used in the layout (input A on hec_hold; output Y on hec_count_up with 2 other pins)
   ECO: the patch writer stopped on each of 4 bad descriptions

``scripts/eco_drc.py`` on the ECO's GDS with the sliver of
``tests/faults/eco_drc_sliver.py``, on the ECO's layout before its
tie-highs were taken out, printed::

   eco drc: new marker M4.S.5: 40 away from the changed wires, a rule that the base breaks in the same tiles
   eco drc: new marker M5.S.5: 6 away from the changed wires, a rule that the base breaks in the same tiles
   eco drc: new marker V5.M6.AUX.2: 155 on a changed wire, a rule that the base breaks in the same tiles
   eco drc: new marker M2.W.1: 1 on a changed wire, a rule that the base keeps
   eco drc: FAIL 1 markers of rules that the base keeps in these tiles
