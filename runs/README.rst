Runs
====

Each run that decided something has a row here and a record of its own in
this folder. Slacks are at the slow corner in the functional mode. After
synthesis they come from ideal clocks with high-fanout nets unbuffered,
with the layout estimate of synthesis in the notes.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Notes
   * - `synth-first <synth-first.rst>`_
     - 2026-12-23
     - 813be5d
     - synthesis
     - -327 ps
     - -759 ns
     - not timed
     - not routed
     - not routed
     - 11,197 um2 of cells and 12,315 um2 of macros
     - 75,252 cells at 128 tags, 63,472 at 96. Estimate meets 943 ps with
       10 ps to spare. Equivalent to the RTL.
