Release run of 1.4
==================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
1503d43, the release commit, in 73 minutes on this machine. The
layout's DEF is byte-equal to that of variant cut3 in the main
checkout, from which the committed views were renewed.

Verdict::

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed all its items: ``rebuilt`` 15 of 15, ``equiv`` 6 of 6,
``rtl`` 7 of 7, ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``faults`` 20 of
20, ``goals`` 8 of 8 (lowest sustained draw 0.9755), ``coverage`` (lines
99.5%, branches 99.1%), ``mutants`` (30 of 30, and 18 of 20 control
mutants), ``clocks`` 24 of 24, ``drc``, ``lvs`` and ``ir``. The project's
scripts all passed, so ``make signoff`` exited 0.

Two earlier whole runs did not count. The first, of commit 5aa61a1,
stopped in the routing ECO when the disk filled (no space for the ECO's
SPEF). The second, of the same commit on an emptied disk, failed the
``faults`` check: the clean copy of the fault ``slvt_everywhere`` runs the
metrics script on the placed database, whose 63,310 cells lay below the
planned size of release 1.3 (66,600 to 81,400). Commit a2ecdf0 derived
the planned size again from the new units (specification, Planned size),
and 1503d43 only renames a layout in the specification. The layout of
both runs is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run signoff-5dc3bef (1.3)
     - Run signoff-1503d43 (1.4)
   * - setup slack, SS
     - at least 0
     - +60.1 ps
     - +28.8 ps
   * - hold slack, FF
     - at least 0
     - +11.9 ps
     - +13.5 ps
   * - IR drop, VDD and VSS
     - at most 2.4%
     - 1.79% and 1.84%
     - 1.83% and 1.92%
   * - virus power, sign-off (clock power)
     -
     - 77.47 mW (10.60 mW)
     - 74.70 mW (10.48 mW)
   * - clock insertion and skew, SS (metrics script)
     - at most 350 and 80 ps
     - 346.1 and 39.0 ps
     - 342.1 and 50.0 ps
   * - synthesized cells (sign-off's count)
     - at most 1.5 times 100,000 (the locked limits)
     - 62,678
     - 58,024
   * - placed cells
     - about 74,000 in 1.3, about 68,000 in 1.4 (a tenth either way)
     - 74,161
     - 68,250
   * - utilization after routing
     - 54% within 4 points
     - 60.7%
     - 57.4%
   * - virus against sustained standard-cell power
     - at least 1.15
     - 1.189
     - 1.159

The scripts: scan shift passed (8 chains, 15,088 flops), reset from X
passed (``req_ready`` 261 cycles after ``rst_n``, 8 control outputs known
for 600 cycles), the power ratio passed at 1.159 (28.19 against 24.32 mW)
and the metrics script passed every target.

Release bars
------------

``signoff run signoff/rre.toml --release --out build/signoff-release``
then ran once on the same build, with signoff/pending empty, in 56
minutes::

   PASS  faults       21 of 21 items passed, 1165 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, antenna, levels

The fault planted only there, ``power_runs_swapped``, was caught ("the
command exited with 1 and printed 'power ratio: FAIL ratio'"), and the
record check found every figure within 2% of runs/signoff.csv as this run
wrote it.

Write buffer bound
------------------

The buffer model (protocol models document, Write buffer model) proves
that no bank write buffer holds more than two beats, over every order of
R beats, and that ``axi_rready`` stays high (884 states). Its copies with
a back-off one beat late and without the rule for a bank read in the
cycle before both push a beat into a full buffer, and a bound of one beat
is broken, so two beats are reached. The RTL holds two entries a bank.

Area by class
-------------

The metrics script on the finished layouts of the two release runs. Areas
are in um2 of the 41,539.3 um2 core. The attempts of this release are in
runs/register-cut.rst.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 cells
     - 1.3 area
     - 1.4 cells
     - 1.4 area
   * - macros
     - 11
     - 12,570.1
     - 11
     - 12,570.1
   * - scan flip-flops
     - 17,759
     - 6,491.7
     - 15,088
     - 5,515.9
   * - logic from synthesis
     - 44,246
     - 4,394.7
     - 42,229
     - 4,138.6
   * - clock buffers
     - 1,962
     - 662.8
     - 1,717
     - 583.4
   * - repeaters and port buffers
     - 3,298
     - 331.9
     - 3,141
     - 310.8
   * - setup repair
     - 3,448
     - 246.3
     - 3,018
     - 220.9
   * - hold
     - 2,848
     - 185.4
     - 2,465
     - 163.7
   * - taps
     - 5,971
     - 174.1
     - 5,971
     - 174.1
   * - clock gates
     - 600
     - 157.5
     - 592
     - 155.4
   * - standard cells in all
     - 80,132
     - 12,644.4
     - 74,221
     - 11,262.8
   * - utilization at the floorplan, at placement, after routing
     -
     - 57.2%, 58.5%, 60.7%
     -
     - 54.2%, 55.4%, 57.4%

The reorder buffer (``u_core.u_rob``) holds 2,795 registers against
4,915. Synthesized alone, it has 6,491 cells and 1,187.6 um2 against
9,749 and 1,986.2 um2 (before scan, ``make unit-synth``).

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
     - 342.1 ps
     - 50.0 ps
     - 339.1 = 194.6 + 30.6 + 113.9 ps
     - 342.1 = 80.5 + 261.6 ps
   * - typical
     - 267.4 ps
     - 43.5 ps
     - 267.4 = 155.5 + 21.5 + 90.4 ps
     - 243.6 = 63.5 + 180.1 ps
   * - fast
     - 230.0 ps
     - 48.2 ps
     - 230.0 = 135.0 + 16.4 + 78.6 ps
     - 206.5 = 112.8 + 93.7 ps

The insertion leaves 7.9 ps of the 350 ps limit at the slow corner,
where bank 2's west macro pin is the latest sink.

What was left open
------------------

- One control mutant that release 1.3 caught now survives: number 108,
  the bank bit 1 of ``current_bank`` inverted in the drain's
  ``written_same``. In run signoff-5dc3bef the random run caught it
  through the status read-back of an idle engine (idle bit 0), and the
  random run's traffic now misses it. Random runs with seeds 11, 12 and
  16 catch it the same way. No case file catches it: 24 random case files
  of short READs passed with the mutant, and a case file cannot list a
  status read-back after READs, since the reference model gives the
  status in request order. No better test was added in this release.
  Commit bcdfca5, after it, adds ``+test=random +seed=11`` as an extra bench
  run, and a partial run of lock, design, bench, coverage and mutants
  then caught mutant 108 in that run (19 of 20 control mutants).

Checksums of the large views of ``build/handoff`` (SHA256)::

   f44fb566ba27baecc3c55948753d30a0043439b19b62e1711927a12db4ee2698  rre.gds
   db7f327cea3e3ef764d5f5a3d5b4a0eeb1b7929442be21e9521b30a5a0b90c5f  rre.v
   60b4c8bfa6199f9b8278fcc18e1586bf28786cc0fcba8fdd05d92638d300aeb8  rre_pg.v
   28813a3fc625c8cd81dcfceb2fb0f3beaf1ee63ab3eb852482b66686d513b2e1  rre_slow.spef
   e704126d2535308a7c299fab6e404dcdaf96b9ab6ba6c1efe02eb1c82cb5cebb  rre_typical.spef
   9d9b917b09d7e7455cb4a3a67f473ce8a265f548706fe8f171b6dc2181b44793  rre_fast.spef

signoff excerpt: func setup at SS, 15 paths read
signoff excerpt: func hold at FF, 10 paths read
signoff excerpt: mbist setup at SS, 15 paths read
signoff excerpt: mbist hold at FF, 10 paths read
signoff excerpt: shift setup at SS, 15 paths read
signoff excerpt: shift hold at FF, 10 paths read
signoff excerpt: VDD, 169876 instance pins read
signoff excerpt: VSS, 169876 instance pins read
.. Generated by scripts/signoff_excerpt.py from the sign-off output of run signoff-1503d43.

func, setup at SS
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +28.8
     - clk
     - ``u_core.u_fetch_issue.new_packet$_DFFE_PP_``
     - ``u_core.u_fetch_issue.prepared_last_slot[2]$_DFFE_PP_``
   * - +30.8
     - clk
     - ``u_core.u_fetch_issue.new_packet$_DFFE_PP_``
     - ``u_core.u_fetch_issue.prepared_last_slot[1]$_DFFE_PP_``
   * - +31.3
     - clk
     - ``u_core.u_fetch_issue.read_address[9]$_DFFE_PP_``
     - ``u_core.u_fetch_issue.prepared_upper[55]$_DFFE_PP_``
   * - +34.9
     - clk
     - ``u_core.u_tag_state.group_index_q[16]$_DFF_P_``
     - ``u_core.u_tag_state.group_head_q[47]$_DFF_P_``
   * - +36.9
     - clk
     - ``u_core.u_tag_state.group_index_q[16]$_DFF_P_``
     - ``u_core.u_tag_state.group_head_q[9]$_DFF_P_``

func, hold at FF
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +13.5
     - clk
     - ``req_data[20]``
     - ``u_intake.pin_data[20]$_DFF_P_``
   * - +13.6
     - clk
     - ``req_data[110]``
     - ``u_intake.pin_data[110]$_DFF_P_``
   * - +13.7
     - clk
     - ``req_data[116]``
     - ``u_intake.pin_data[116]$_DFF_P_``
   * - +13.7
     - clk
     - ``req_data[48]``
     - ``u_intake.pin_data[48]$_DFF_P_``
   * - +13.9
     - clk
     - ``u_core.u_rob.u_rob_bank1.g_entry[1].data[35]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank1.u_lo.u_macro``

mbist, setup at SS
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +28.8
     - clk
     - ``u_core.u_fetch_issue.new_packet$_DFFE_PP_``
     - ``u_core.u_fetch_issue.prepared_last_slot[2]$_DFFE_PP_``
   * - +30.8
     - clk
     - ``u_core.u_fetch_issue.new_packet$_DFFE_PP_``
     - ``u_core.u_fetch_issue.prepared_last_slot[1]$_DFFE_PP_``
   * - +31.3
     - clk
     - ``u_core.u_fetch_issue.read_address[9]$_DFFE_PP_``
     - ``u_core.u_fetch_issue.prepared_upper[55]$_DFFE_PP_``
   * - +34.9
     - clk
     - ``u_core.u_tag_state.group_index_q[16]$_DFF_P_``
     - ``u_core.u_tag_state.group_head_q[47]$_DFF_P_``
   * - +36.9
     - clk
     - ``u_core.u_tag_state.group_index_q[16]$_DFF_P_``
     - ``u_core.u_tag_state.group_head_q[9]$_DFF_P_``

mbist, hold at FF
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +13.5
     - clk
     - ``req_data[20]``
     - ``u_intake.pin_data[20]$_DFF_P_``
   * - +13.6
     - clk
     - ``req_data[110]``
     - ``u_intake.pin_data[110]$_DFF_P_``
   * - +13.7
     - clk
     - ``req_data[116]``
     - ``u_intake.pin_data[116]$_DFF_P_``
   * - +13.7
     - clk
     - ``req_data[48]``
     - ``u_intake.pin_data[48]$_DFF_P_``
   * - +13.9
     - clk
     - ``u_core.u_rob.u_rob_bank1.g_entry[1].data[35]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank1.u_lo.u_macro``

shift, setup at SS
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +342.4
     - path delay
     - ``rst_n``
     - ``u_request_reset_sync.reset_n$_DFF_PN0_``
   * - +350.2
     - path delay
     - ``rst_n``
     - ``u_request_reset_sync.first_stage$_DFF_PN0_``
   * - +543.2
     - path delay
     - ``rst_n``
     - ``u_axi_reset_sync.first_stage$_DFF_PN0_``
   * - +543.2
     - path delay
     - ``rst_n``
     - ``u_axi_reset_sync.reset_n$_DFF_PN0_``
   * - +544.8
     - path delay
     - ``rst_n``
     - ``u_reset.u_sync.reset_n$_DFF_PN0_``

shift, hold at FF
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - startpoint
     - endpoint
   * - +13.5
     - clk
     - ``req_data[20]``
     - ``u_intake.pin_data[20]$_DFF_P_``
   * - +13.6
     - clk
     - ``req_data[110]``
     - ``u_intake.pin_data[110]$_DFF_P_``
   * - +13.7
     - clk
     - ``req_data[116]``
     - ``u_intake.pin_data[116]$_DFF_P_``
   * - +13.7
     - clk
     - ``req_data[48]``
     - ``u_intake.pin_data[48]$_DFF_P_``
   * - +13.9
     - clk
     - ``u_core.u_rob.u_rob_bank1.g_entry[1].data[35]$_DFF_P_``
     - ``u_core.u_rob.u_rob_bank1.u_lo.u_macro``

IR drop, VDD, worst instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - voltage (V)
   * - ``_070668_``
     - 168.1
     - 11.1
     - 0.68718
   * - ``clkbuf_0__016444_``
     - 168.1
     - 11.1
     - 0.68718
   * - ``FILLER_36_3096``
     - 168.4
     - 11.1
     - 0.68733
   * - ``_089079_``
     - 168.7
     - 11.1
     - 0.68756
   * - ``clkbuf_0__016440_``
     - 174.8
     - 14.3
     - 0.68764

IR drop, VSS, worst instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - voltage (V)
   * - ``clkbuf_6_5__f_clk``
     - 125.0
     - 23.2
     - 0.01346
   * - ``u_intake.fifo_data\[1\]\[56\]$_DFFE_PP_``
     - 124.8
     - 23.2
     - 0.01344
   * - ``FILLER_81_2278``
     - 124.3
     - 23.2
     - 0.01344
   * - ``PHY_EDGE_ROW_81_5_Left_2091``
     - 124.0
     - 23.2
     - 0.01344
   * - ``PHY_EDGE_ROW_82_5_Left_2092``
     - 124.0
     - 23.2
     - 0.01344

