Routed layout with early SRAM clocks
====================================

The netlist of synthesis with the ``tdo_en`` output was taken to GDS with
``make layout-final LAYOUT_VARIANT=lay``, with the flow of commits 2437411
and e5a7d8e, on the frozen outline of 437.994 x 97.47 um. Sign-off's
parasitics, slack, clocks and electrical checks were run on it with
``signoff run signoff/rre.toml -D variant=lay --only
parasitics,slack,clocks,electrical``. The layout flow took about 8
minutes at eight threads, and the four checks 24 minutes.

The hold repair after the tree and on the global routes aims at 15 ps.
With the margin at 10 ps the worst hold at sign-off was +5.1 ps, on the
input ``req_data[56]``, and at 15 ps with the constraints kept from the
tree, +4.1 ps on ``req_data[40]``. Reading the constraints again on the
global routes, which moves the mean clock arrival that the port budgets
count from, brought it to +6.5 ps, still on a request input. With the
request registers kept by their pins (see lay-setup) the worst hold is
+9.5 ps, on a register-to-register path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before (rebuild-33f58a9)
     - lay-final
   * - setup slack, worst mode and corner
     - at least 0
     - +26.2 ps
     - +22.4 ps (SS, func and mbist)
   * - hold slack, worst mode and corner
     - at least 0
     - +5.1 ps
     - +9.5 ps (FF)
   * - router markers
     - 0
     - 0
     - 0
   * - global route overflow
     -
     -
     - 33 tracks
   * - utilization after routing
     -
     - 58.0%
     - 57.2%
   * - clock insertion, slow, late derate
     - 350 ps
     - 337.3 ps
     - 339.3 ps
   * - clock skew, slow, late arrivals
     - 80 ps
     - 51.8 ps
     - 59.4 ps
   * - clock insertion, fast
     -
     - not measured
     - 236.8 ps
   * - placed cells
     - about 50,000
     - 70,596
     - 62,987

.. list-table::
   :header-rows: 1

   * - Cells by class
     - Before (rebuild-33f58a9)
     - lay-final
   * - logic from synthesis
     - 52,420
     - 52,625
   * - clock tree buffers, macro branches included
     - 1,832
     - 1,618
   * - clock gates
     - 408
     - 408
   * - hold buffers and delay cells
     - 6,822
     - 2,863
   * - setup repair and rebuffering
     - 7,789
     - 1,961
   * - repeaters and port buffers
     - 1,325
     - 3,512
   * - taps and well ties (not counted as placed)
     - 5,957
     - 5,957

The worst hold path is a register-to-register path in the tag state
(``g_tag[13].tag_qp[6]`` to ``g_tag[7].tag_qp[7]``, +9.5 ps at FF). The
worst setup path is the down-counter of fetch issue
(``read_remaining[0]`` to ``read_remaining[31]``, +22.4 ps at SS). Sign-off
gives the clock's mean arrival as 301.5 ps (SS) and 208.2 ps (FF), the
port register skew as 17.9 ps and the worst clock pin slew as 28.9 ps.

Sign-off's verdict on the four checks::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=0.943 setup_slack_ns=0.022427 hold_slack_ns=0.009548

The same flow on the netlist of the frozen RTL (variant ``lay2``) placed
62,674 cells with 2,523 hold cells, and its clock came at 330.6 ps with
66.6 ps of skew. No sign-off check was run on ``lay2``.

Not run here: the whole sign-off, DRC and LVS, IR drop, the benches on
the final netlist and the project's own scripts. The placed cell count is
still over the 40,000 to 60,000 that the metrics script takes as about
50,000, because logic from synthesis alone is 52,625 cells.
