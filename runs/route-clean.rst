Clean routing and the clock checks
==================================

This round takes the layout of the run clock-route to zero overflow at
placement, adds a routing ECO stage that ``make layout-final`` runs before
fill, and checks the clock tree against the specification's limits as
sign-off measures them. Every run used the netlist of RTL commit d1b2bb8
(62,539 cells), under the variant ``r3``.

.. image:: route-clean.png
   :alt: routed layout of the variant r3

Overflow at placement
---------------------

With ``u_qp_context`` on the core's bottom edge, the global route of the
placed design overflowed by 2 tracks under the west end of the macro. The
request pins had gathered at the bottom of the west edge, their input
buffers and the intake logic sat at the bottom of the central column
(x = 120 to 142 um), and about 130 port nets ran along the 6 um strip
under banks 0 and 1 and then through the 1 um die margin under the macro::

   violation type: Horizontal congestion
       srcs: ... net:req_data[74] net:req_data[75] net:req_data[80] ...
       bbox = (111.1500, 0.5700) - (111.7200, 1.1400)

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow at placement
     - Where
   * - ``u_qp_context`` on the core edge (clock-route)
     - 2 tracks
     - 1 um margin under the macro
   * - its bottom edge in line with the ROB macros (y = 7.44 um)
     - 6 tracks (M2 3, M4 3)
     - strip under bank 1 and under the macro
   * - centred in the height like the ROB macros
     - 5 tracks (M6 5)
     - bottom corners of bank 1's east macro, where the path turned onto M6
   * - centred, and the request pins spread over its height (y = 28.4 to 70.4 um)
     - 0
     -

In the kept floorplan (``flow/macros.tcl``, ``flow/pins.tcl``) the intake
logic gathers at mid-height around the macro's pins and the request path
crosses banks 0 and 1 straight on M6, as the plan has it. That raised the
nets over bank 1's west macro from 577 to 678. The floorplan check had
counted three quarters of the M6 tracks as usable, the platform's reserve,
while the flow keeps back 15% on M4 to M7 since the run place-congestion.
With the flow's own reserve the check reads 678 of 1,047 usable tracks
(65%, limit 70%) and passes.

The global route of the routing stage, after the tree and its 6,000 hold
buffers, still ends with 2 tracks over on M6 (x = 165, 338 and 121 um,
one track each). Detailed routing is clean there, but the goal of zero
overflow at global route is not met. The clock trunk nets hold M6 and M7
in global routing at double width and spacing (next section), which costs
M6 tracks that the detailed router does not use.

Routing ECO
-----------

``make layout-eco`` runs ``flow/eco_route.tcl`` on ``5_2_route.odb``
after detailed routing and before fill. It reads the router's markers,
removes the wires of the marked nets (then also those of the neighbouring
pins of a marked macro, within 1 um and 3 um, in further rounds),
updates their global routes incrementally and routes again, until the
checker finds no marker. It fails unless the result has no marker, no
antenna fault and every net routed, and the stage keeps the router's own
result as ``5_2_route_drt.odb``.

.. list-table::
   :header-rows: 1

   * - Database
     - Markers before
     - Nets rerouted
     - Markers after
     - Antenna nets
   * - clock-route (copy of its ``5_2_route.odb``)
     - 3 (M4, net ``_040755_`` at a ``u_tag_table`` pin)
     - 1
     - 0
     - 0
   * - r3
     - 0
     - none
     - 0
     - 0

On the finished ``6_final.odb`` of r3, ``make layout-route-check`` reads
``Route check: 0 markers, 0 antenna nets, 0 unrouted nets`` and
``Route check: 0 opens``.

Clock tree
----------

The flow keeps the builder's balanced tree rather than the plan's trunk
with taps, for the reason given in clock-route: with the gated branches
hung on eight equal-load taps the skew was 471 ps, against 22 ps for the
builder's tree. Note that the router writes the trunk's double width and
spacing rule on M6 and M7 only as taper, at least width (11,456 um of 127
nets), so the layout has no wide trunk wires.

``make layout-clock-report`` times the extracted layout with the project's
constraints, their 5% derates included. In clock-route the tag table's
read and write clocks shared one leaf buffer and loaded it with 50 fF,
which broke the 60 ps slew limit. Each macro clock pin now has its own
buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - clock-route
     - r3
   * - Clock-pin slew at typical, registers
     - 33.5 ps
     - 33.9 ps
   * - Clock-pin slew at typical, macros
     - 72.6 ps (``u_tag_table`` rclk)
     - 40.2 ps
   * - Latest register clock pin, slow, late
     - 333.9 ps
     - 336.2 ps
   * - Latest macro clock pin, slow, late
     - 358.2 ps
     - 356.4 ps (``u_rob_bank3.u_lo``)
   * - Registers and macros, latest late minus earliest early, slow
     - 99.6 ps
     - 98.2 ps
   * - Clock gate pins, slow, early to late
     - 162 to 223 ps
     - 157 to 218 ps

Sign-off counts skew and insertion at the registers' clock pins only. Its
timing tables for the clock-route layout hold 16,497 sinks, none of them a
clock gate or a macro, spread over 27 ps at typical, 33 ps at slow and
26 ps at fast, with the latest at 317 ps at slow. The clock gates are
therefore outside its skew, and their 139 ps lead over their registers
does not count against the 80 ps limit. Macro clock pins are judged there
only for slew. Against the specification, which includes the macro pins,
the latest macro pin misses 350 ps by 6 ps when the 5% late derate is
applied to it, and the derated spread of 98 ps exceeds 80 ps. The bank 3
macros hang on copies of a leaf buffer 49 and 67 um away, so a leaf of
their own near bank 3 is the next fix.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - clock-route
     - r3
   * - Setup WNS and TNS, slow
     - +17.6 ps, 0
     - +26.1 ps, 0
   * - Setup WNS, fast
     - not split
     - +256.1 ps
   * - Hold WNS, slow and fast
     - not split, +5.6 ps
     - +22.0 ps, +4.4 ps
   * - Overflow at placement, at routing
     - 2, 3 tracks
     - 0, 2 tracks
   * - Router markers after the ECO
     - 3 (no ECO)
     - 0
   * - Antenna nets, opens
     - 0, not checked
     - 0, 0
   * - Cells without fill, taps included
     - 84,476
     - 84,046
   * - Utilization
     - 57.4%
     - 57%

The slacks are the flow's own, from its extraction with the SRAMs on their
typical views, so they are estimates. From the clock tree to GDS took
5 min 13 s on 8 threads, the ECO stage included.

Equivalence of the placed netlist
---------------------------------

``make layout-netlist`` wrote the placed netlist of r3 with its scan
chains, and ``make equiv EQUIV_NETLIST=<placed netlist>`` checked it
against the RTL with ``scan_en`` held at 0 and ``scan_out`` removed. It
does not pass. Both runs ended with exit 2 after 26 to 31 minutes, and
the checker asks for the reset to be named::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, which may be rst_n=0, trst_n=0

.. list-table::
   :header-rows: 1

   * - Job
     - Exit
     - Verdict
   * - x in the RTL taken as free
     - 2
     - inconclusive (golden-x), 897 registers of the RTL stayed unknown
   * - x in the RTL taken as don't care, as the equivalence target now does
     - 2
     - inconclusive (no-proof), 897 registers of the RTL stayed unknown

The first job also needed the netlist header handled with ``scan_out`` as
its last port, which the equivalence target now does.

CI path
-------

``make synth layout-place layout-check`` took 6 min 4 s on 8 threads from
a clean checkout with an empty build folder, and the floorplan check
passed. Other jobs held the machine at a load of 27 to 37 on 15 cores
during the run, so it is an upper bound.

Not checked
-----------

Sign-off has not been run on r3, and the placed netlist is not proved
equal to the RTL.
