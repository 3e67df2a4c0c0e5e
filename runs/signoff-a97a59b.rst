Release run of 1.5
==================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
a97a59b, the release commit, in 67 minutes on this machine. The
layout's DEF is byte-equal to that of variant ``base`` in the main
checkout, from which the committed views were renewed and the clock
report, the spare inventory and the ECO dry run were made.

Verdict::

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed all its items: ``rebuilt`` 15 of 15, ``equiv`` 6 of 6,
``rtl`` 7 of 7, ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``faults`` 20 of
20, ``goals`` 8 of 8 (lowest sustained draw 0.9755), ``coverage`` (lines
99.5%, branches 99.1%), ``mutants`` (30 of 30, and 19 of 20 control
mutants with the extra random draw, 18 of 20 by the design's own bench),
``clocks`` 24 of 24, ``drc``, ``lvs`` and ``ir``. The project's scripts
all passed, so ``make signoff`` exited 0.

An earlier whole run, of commit 8ad9138 (the same layout), did not count.
It failed ``rebuilt``, because the committed views were still those of
release 1.4, and ``faults``, because the clean copies of the faults
``narrow_channel`` and ``bank0_merged_centrally`` run the floorplan check
on the placed DEF, which then counted the 132 spare flip-flops as scan
flops off the chains and off ``scan_en``. Commit a73ce8c renewed the views
from that run's build, and a97a59b counts the spare flip-flops apart in
the floorplan check. Every other check of that run passed with the
figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run signoff-1503d43 (1.4)
     - Run signoff-a97a59b (1.5)
   * - setup slack, SS
     - at least 0
     - +28.8 ps
     - +33.8 ps
   * - hold slack, FF
     - at least 0
     - +13.5 ps
     - +11.8 ps
   * - IR drop, VDD and VSS
     - at most 2.4%
     - 1.83% and 1.92%
     - 2.00% and 1.96%
   * - virus power, sign-off (clock power)
     -
     - 74.70 mW (10.48 mW)
     - 74.78 mW (10.38 mW)
   * - clock insertion and skew, SS (metrics script)
     - at most 350 and 80 ps
     - 342.1 and 50.0 ps
     - 322.3 and 46.8 ps
   * - synthesized cells (sign-off's count)
     - at most 1.5 times 100,000 (the locked limits)
     - 58,024
     - 58,024
   * - placed cells, spares and taps aside
     - about 68,000 (a tenth either way)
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
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.159
     - 1.161

The scripts: scan shift passed (8 chains, 15,088 flops, with the 132
spare flip-flops counted apart), reset from X passed (``req_ready`` 261
cycles after ``rst_n``, 8 control outputs known for 600 cycles), the
power ratio passed at 1.161 (28.27 against 24.36 mW) and the metrics
script passed every target.

Release bars
------------

``signoff run signoff/rre.toml --release --out build/signoff-release``
then ran once on the same build, with signoff/pending empty, in 49
minutes::

   PASS  faults       21 of 21 items passed, 1130 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, antenna, levels

The fault planted only there, ``power_runs_swapped``, was caught ("the
command exited with 1 and printed 'power ratio: FAIL ratio'"), and the
record check found every figure within its tolerance of runs/signoff.csv
as this run wrote it. At a release the mutants count the design's own
bench alone: 30 of 30, and 18 of 20 control mutants.

Clock tree at each corner
-------------------------

``make layout-clock-report`` on the release layout, with the path of the
latest register and the latest macro pin split into trunk, clock gate
and local tree or macro branch.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Spread of late arrivals
     - Latest register
     - Latest macro pin
   * - slow
     - 322.3 ps
     - 46.8 ps
     - 322.3 = 190.6 + 24.1 + 107.7 ps
     - 304.3 = 136.1 + 168.2 ps
   * - typical
     - 259.8 ps
     - 46.9 ps
     - 259.8 = 155.0 + 18.1 + 86.8 ps
     - 241.4 = 110.1 + 131.4 ps
   * - fast
     - 227.5 ps
     - 54.4 ps
     - 227.5 = 136.4 + 14.8 + 76.4 ps
     - 207.3 = 96.2 + 111.1 ps

The insertion leaves 27.7 ps of the 350 ps limit at the slow corner,
where a register behind a tag state clock gate is the latest sink. The
attempts that led here are in runs/spares-and-clock.rst.

What was left open
------------------

- The VDD drop rose from 1.83% to 2.00%. The worst pins lie at (305, 43)
  um, by the trunk buffer ``clkbuf_1_0_0_clk``, beside which the macro
  branches to bank 2 and the QP lists stand with their BUFx2 chains.
- The worst hold path is a bank 0 write data pin, at +11.8 ps. With
  buffers in the macro branches the macro pins keep more of their time
  at the fast corner, and the hold cells on macro input paths rose from
  793 to 992.
- Mutant 108 (the drain's ``written_same``) and mutant 91 (the follow
  lookup) survive the design's own bench, as in release 1.4.

Checksums of the large views of ``build/handoff`` (SHA256)::

   ba07bcaf3538cae41f5e826346db31b03b9dc2ced5c3970b45adcb463c5a20fa  rre.gds
   74de6d2e74491c96a9762bc27b28e46156c78036c99bb130fc06b6d68c35d735  rre.v
   32825f0b6bb4c0f3e8d427ac1b43213dd6361e0d105ae5fc4bd2b2ed408f2977  rre_pg.v
   65adf60619f1183baeb388772ce152f632e9c69fd542e8d0d6a2155a268ae087  rre_slow.spef
   26d6149671cde239e21db5a451f102b266f443cab4e16c7f37fa601d3c37d7b1  rre_typical.spef
   a4aa3f740e311abc5cfe3d1703e0f41cb0dc1f6b4df178f6f40d1feca8141333  rre_fast.spef

Worst paths and IR drop instances
---------------------------------

signoff excerpt: func setup at SS, 15 paths read
signoff excerpt: func hold at FF, 10 paths read
signoff excerpt: mbist setup at SS, 15 paths read
signoff excerpt: mbist hold at FF, 10 paths read
signoff excerpt: shift setup at SS, 15 paths read
signoff excerpt: shift hold at FF, 10 paths read
signoff excerpt: VDD, 171335 instance pins read
signoff excerpt: VSS, 171335 instance pins read
.. Generated by scripts/signoff_excerpt.py from the sign-off output of run signoff-a97a59b.

func, setup at SS
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +33.8
     - clk
     - ``u_core.u_fetch_issue.read_psn[0]$_DFFE_PP_``
     - ``u_core.u_fetch_issue.read_psn[23]$_DFFE_PP_``
   * - +42.2
     - clk
     - ``u_core.u_fetch_issue.read_mtu[0]$_DFFE_PP_``
     - ``u_core.u_fetch_issue.is_read_last$_DFFE_PP_``
   * - +43.2
     - clk
     - ``u_core.u_scheduler.oldest_any_q[6]$_DFF_P_``
     - ``u_core.u_drain.current_slot[0]$_DFFE_PP_``
   * - +45.2
     - clk
     - ``u_core.u_scheduler.oldest_any_q[6]$_DFF_P_``
     - ``u_core.u_drain.current_slot[1]$_DFFE_PP_``
   * - +48.7
     - clk
     - ``u_core.u_tag_state.g_tag[41].tag_first_slot[2]$_DFF_P_``
     - ``u_core.u_drain.current_last_slot[0]$_DFFE_PP_``

func, hold at FF
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +11.8
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[1].data[162]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.4
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[0].data[62]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_lo.u_macro``
   * - +13.7
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[0].data[164]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.7
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[1].data[221]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.8
     - clk
     - ``u_intake.fifo_data[0][110]$_DFFE_PP_``
     - ``u_intake.fifo_data[0][109]$_DFFE_PP_``

mbist, setup at SS
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +33.8
     - clk
     - ``u_core.u_fetch_issue.read_psn[0]$_DFFE_PP_``
     - ``u_core.u_fetch_issue.read_psn[23]$_DFFE_PP_``
   * - +42.2
     - clk
     - ``u_core.u_fetch_issue.read_mtu[0]$_DFFE_PP_``
     - ``u_core.u_fetch_issue.is_read_last$_DFFE_PP_``
   * - +43.2
     - clk
     - ``u_core.u_scheduler.oldest_any_q[6]$_DFF_P_``
     - ``u_core.u_drain.current_slot[0]$_DFFE_PP_``
   * - +45.2
     - clk
     - ``u_core.u_scheduler.oldest_any_q[6]$_DFF_P_``
     - ``u_core.u_drain.current_slot[1]$_DFFE_PP_``
   * - +48.7
     - clk
     - ``u_core.u_tag_state.g_tag[41].tag_first_slot[2]$_DFF_P_``
     - ``u_core.u_drain.current_last_slot[0]$_DFFE_PP_``

mbist, hold at FF
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +11.8
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[1].data[162]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.4
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[0].data[62]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_lo.u_macro``
   * - +13.7
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[0].data[164]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.7
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[1].data[221]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.8
     - clk
     - ``u_intake.fifo_data[0][110]$_DFFE_PP_``
     - ``u_intake.fifo_data[0][109]$_DFFE_PP_``

shift, setup at SS
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +166.2
     - path delay
     - ``rst_n``
     - ``u_request_reset_sync.reset_n$_DFF_PN0_``
   * - +173.1
     - path delay
     - ``rst_n``
     - ``u_request_reset_sync.first_stage$_DFF_PN0_``
   * - +412.9
     - path delay
     - ``rst_n``
     - ``u_axi_reset_sync.reset_n$_DFF_PN0_``
   * - +420.0
     - path delay
     - ``rst_n``
     - ``u_axi_reset_sync.first_stage$_DFF_PN0_``
   * - +425.8
     - path delay
     - ``rst_n``
     - ``u_response_reset_sync.reset_n$_DFF_PN0_``

shift, hold at FF
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +11.8
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[1].data[162]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.4
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[0].data[62]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_lo.u_macro``
   * - +13.7
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[0].data[164]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.7
     - clk
     - ``u_core.u_rob.u_rob_bank0.g_entry[1].data[221]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank0.u_hi.u_macro``
   * - +13.8
     - clk
     - ``u_intake.fifo_data[0][110]$_DFFE_PP_``
     - ``u_intake.fifo_data[0][109]$_DFFE_PP_``

IR drop, VDD, worst instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - voltage (V)
   * - ``clock_macro_pin_u_core_u_tag_table_u_macro_rclk``
     - 305.0
     - 42.9
     - 0.68602
   * - ``clock_macro_pin_u_core_u_tag_table_u_macro_wclk``
     - 305.0
     - 42.9
     - 0.68602
   * - ``PHY_EDGE_ROW_154_6_Right_2807``
     - 305.6
     - 42.9
     - 0.68607
   * - ``PHY_EDGE_ROW_155_6_Right_2808``
     - 305.6
     - 42.9
     - 0.68607
   * - ``clock_macro_pad_2575``
     - 304.4
     - 42.9
     - 0.68686

IR drop, VSS, worst instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - voltage (V)
   * - ``clkbuf_1_0_0_clk``
     - 304.9
     - 43.2
     - 0.01374
   * - ``clock_macro_pin_u_core_u_tag_table_u_macro_rclk``
     - 305.0
     - 43.2
     - 0.01374
   * - ``PHY_EDGE_ROW_155_6_Right_2808``
     - 305.6
     - 43.2
     - 0.01369
   * - ``PHY_EDGE_ROW_156_6_Right_2809``
     - 305.6
     - 43.2
     - 0.01369
   * - ``load_slew44851``
     - 157.9
     - 95.0
     - 0.01343

