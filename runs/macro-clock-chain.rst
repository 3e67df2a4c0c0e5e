Macro clocks from delay cells, and the routing ECOs on extracted wires
======================================================================

A partial sign-off run (slack) on the layout of commit ff2d9fc's netlist
found hold at the fast corner 9.7 ps short at 30 write data pins of bank
3's west macro. The register tree of that netlist has four levels where
the release 1.2 netlist's had five, and the trunks near the macros came at
about 150 and 270 ps for a macro floor of 287 ps. The clock repair found
no trunk in a pin's window and took trunks whose wire to the pin made up
the time: the branches ran 180 to 260 um from their trunk's driver to the
pin. Such a wire is as slow at the fast corner as at the slow one while
the tree's cells speed up, so the pin came late at the fast corner, and
the clock report of that layout (variant ``reorder``) gives the pin a
clock slew of 263.3 ps at the slow corner and 255.9 ps at the typical
one. Sign-off's clock check holds clock pins to 60 ps at the typical
corner, but counts only the registers' (17,798 pins in run
signoff-5dc3bef), so it would not have failed on the macro pins.

Changes (commit 93275f1)
------------------------

``flow/cts_repair.tcl``:

- A trunk that is early for a pin gets a chain of the kit's delay cells
  beside its driver, up to four HB4xp67 and one of HB1xp67 to HB3xp67,
  aimed 10 ps before the floor with the fastest delay cell. The shortest
  chain below it is tried too. The delay cell is then chosen by timing as
  before.
- Each branch ends in a second BUFx12f beside the macro's clock pin, so
  the pin's edge no longer depends on the length of the branch.
- Every candidate is timed at both corners (late arrival at the slow
  corner, early arrival at the fast one), and the floor, the latest
  register less the skew budget, holds at each. The budget is 32 ps,
  from 42.

``flow/eco_route.tcl`` and ``flow/eco_hold.tcl``:

- The extraction is written and read back as SPEF before the ECO reads
  any slack. Run alone, the extraction leaves the timer without the wires
  (the router prints that timing sees no wires until the SPEF is read),
  so both ECOs had judged hold and setup room without wire delay. On the
  layout of variant ``pads5`` the routing ECO then put 1,065 delay cells
  on endpoints that the extracted wires do not need, one of them an
  HB1xp67 on the QP context's write enable, where the ECO read 244 ps of
  setup slack and the final report 69 ps: with the cell's 85 ps the
  flow's final report read -16.1 ps there.
- A macro input needs 100 ps of setup room, not 40, since an HB1xp67
  that drives a macro pin (5 fF) takes about 85 ps at the slow corner.

Tries on the way
----------------

Each try is a layout of commit ff2d9fc's netlist from the clock tree on,
on the placement of variant ``reorder``, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Result
   * - ``pads``
     - up to three HB4xp67, estimated at 70 ps each
     - pins 292 to 339 ps for a floor of 289 ps; an HB4xp67 took 78 to
       88 ps. A partial sign-off run (slack) found setup -9.9 ps into the
       QP context macro and no hold miss.
   * - ``pads3``, ``pads4``
     - HB4xp67 and one smaller cell, aimed from 48 ps for the two
       buffers; the shorter chain tried too (``pads4``)
     - pins 284.5 to 293.2 ps, hold cells 3,220; but macro clock slew
       100.1 ps at the slow corner and 95.0 ps at the typical one, and
       the spread of late arrivals 73.6 ps at the slow corner and 81.5 ps
       at the fast one (limit 80)
   * - ``pads5``
     - second BUFx12f at the pin, both corners timed, budget 32 ps
     - macro clock slew 24.5 ps, spread 38.1 and 52.5 ps; the flow's
       final report -16.1 ps of setup at the QP context's write enable,
       behind the routing ECO's delay cell
   * - ``pads6``
     - ``pads5`` with 100 ps of setup room for macro pins in the ECOs
     - the same cell came back: the ECO had read the pin's slack without
       wires
   * - ``pads7``
     - ``pads5`` with the ECOs on the extracted wires read back as SPEF
     - the routing ECO adds no cell, the fast-corner hold stage 39; the
       flow's final report +21.9 ps of setup

Result
------

Variant ``reorder`` is the release scripts with the scan reorder
(commit bf3bcfc), variant ``pads7`` those of commit 93275f1, both on the
netlist of commit ff2d9fc. Areas are in um2. Clock figures are from
``make layout-clock-report`` (late arrivals, registers and macro pins) and
the metrics script.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``reorder``
     - ``pads7``
   * - hold cells
     - 5,401 (400.9)
     - 2,930 (189.9)
   * - setup repair
     - 3,495 (249.2)
     - 3,391 (253.1)
   * - repeaters and port buffers
     - 3,350 (336.9)
     - 3,241 (319.2)
   * - clock buffers
     - 1,934 (659.8)
     - 1,962 (662.8)
   * - placed cells
     - 76,787
     - 74,117
   * - utilization after routing
     - 61.2%
     - 60.7%
   * - insertion, slow corner
     - 344.9 ps
     - 345.7 ps
   * - spread of late arrivals, slow and fast corner
     - 62.1 and 56.5 ps
     - 38.5 and 52.9 ps
   * - worst macro clock slew, typical and slow corner
     - 255.9 and 263.3 ps
     - 18.6 and 24.5 ps
   * - cells added by the routing ECO
     - 101
     - 0
   * - setup, flow's final report
     - +19.3 ps
     - +21.9 ps

A partial sign-off run of ``pads7`` (``signoff run --only
slack,clocks,electrical``) passed slack (63 of 63 items) and electrical
(19 of 19): setup +28.3 ps at the slow corner and hold +12.9 ps at the
fast one, in every mode. Release 1.2 had +52.8 and +11.5 ps.

The macro pins' late arrivals now lie within the registers' at the slow
corner (307.2 to 345.7 ps, the latest macro pin at 338.5 ps), where the
earlier scheme aimed them about 40 ps before the latest register. Hold cells still fell
by 2,471: the hold repair after the tree had worked against pins whose
long wires put them late at the fast corner, and the routing ECO had
added cells on timing without wires. The two changes were made together,
so the share of each is not measured.

Not checked here: the scan shift, the equivalence of the new netlist and
the whole sign-off run, which the release run makes.
