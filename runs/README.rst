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
   * - `place-first <place-first.rst>`_
     - 2026-12-23
     - 813be5d
     - detailed placement
     - -220 ps
     - -3.64 ns
     - -4.8 ps
     - 7,464 tracks
     - not routed
     - 13,687 um2 of cells, 56.3%
     - Density 0.55. Central logic spread into the bank channels, 1,394
       nets over bank 2's west macro. Floorplan check failed.
   * - `place-first <place-first.rst>`_
     - 2026-12-23
     - 6dc71d9
     - detailed placement
     - -61.5 ps
     - -0.25 ns
     - -2.0 ps
     - 149 tracks
     - not routed
     - 13,546 um2 of cells, 56.0%
     - Density 0.68. Floorplan check passed. 19 failing endpoints in the
       drain, scheduler and fetch issue.
   * - `place-repair <place-repair.rst>`_
     - 2026-12-23
     - 5b7d307
     - detailed placement
     - +39.0 ps
     - 0
     - +4.2 ps
     - 104 tracks
     - not routed
     - 13,522 um2 of cells, 55.9%
     - Setup repair by sizing after placement. Die 464.08 x 103.14 um.
       Hold at the fast corner with ideal clocks.
   * - `place-96 <place-96.rst>`_
     - 2026-12-23
     - 5d8781a
     - detailed placement
     - +61.0 ps
     - 0
     - -7.9 ps
     - 204 tracks
     - not routed
     - 11,081 um2 of cells, 55.8%
     - 61,148 cells at 96 tags. Die 443.39 x 98.28 um. Overflow in the
       tag state logic of the central column.
   * - `place-congestion <place-congestion.rst>`_
     - 2026-12-23
     - 34e2507
     - detailed placement
     - +58.7 ps
     - 0
     - +5.4 ps
     - 2 tracks
     - not routed
     - 11,305 um2 of cells, 55.9%
     - 62,539-cell netlist. M4 to M7 keep back 15%, routability aim 90%.
       99 tracks before.
   * - `clock-route <clock-route.rst>`_
     - 2026-12-23
     - 34e2507
     - GDS
     - +17.6 ps
     - 0
     - +5.6 ps
     - 3 tracks
     - 3
     - 84,476 cells, 57.4%
     - Builder's tree with trunk rules, insertion 296 to 319 ps, 22 ps
       skew (slow). A trunk with equal-load taps gave 471 ps of skew.
   * - `synth-96 <synth-96.rst>`_
     - 2026-12-23
     - c3a8ab9
     - synthesis
     - -254 ps
     - -78 ns
     - not timed
     - not routed
     - not routed
     - 9,292 um2 of cells and 12,315 um2 of macros
     - 62,120 cells at 96 tags. Estimate meets 943 ps with 3 ps to spare.
       Equivalence inconclusive (exit 2) on reads past the last tag.
   * - `route-clean <route-clean.rst>`_
     - 2026-12-23
     - f3ef6a5
     - GDS
     - +26.1 ps
     - 0
     - +4.4 ps
     - 0 tracks at placement, 2 at routing
     - 0
     - 84,046 cells, 57%
     - QP context centred, request pins over its height, routing ECO
       before fill, one leaf buffer per macro clock pin. RTL d1b2bb8.
   * - `signoff-full1 <signoff-full1.rst>`_
     - 2026-12-23
     - bf20971
     - whole sign-off
     - +27.0 ps
     - 0
     - +1.3 ps
     - 0 (routed)
     - 3 router markers
     - 11,804 um2 of cells, 57.4%
     - SIGNOFF FAIL. IR drop 5.29% against 2.4%; scan_en slew; bench
       sustained and config runs fail on the RTL.
   * - `ir-grid <ir-grid.rst>`_
     - 2026-12-23
     - 6b64e29
     - GDS, sign-off power and IR
     - +19.6 ps
     - 0
     - +1.8 ps, -2.6 ps in sign-off
     - 4 tracks at global route
     - 0
     - 84,620 cells, 57.2%
     - Sign-off IR drop 1.33% and 1.29% (9.3 and 9.0 mV) at 71.4 mW, from
       3.9% and 4.1%. M5 and M7 at twice the density, M8 and M9 1.8 um every
       5.6 um, own grid over the short macros. Highest M6 demand 64%. Hold
       misses on 13 scan inputs in bank 3.
   * - `route-10e369c <route-10e369c.rst>`_
     - 2026-12-23
     - 10e369c
     - detailed route
     - +36.5 ps (global route)
     - 0
     - not timed
     - 32 tracks
     - 318 router markers
     - 51,993 cells synthesized, die 438.05 x 97.2 um
     - The smaller core did not route: markers at the register file's pin
       edge. No GDS.
   * - `signoff-2de652b <signoff-2de652b.rst>`_
     - 2026-12-23
     - 2de652b (RTL 5d6d3f9)
     - whole sign-off, recorded
     - +20.1 ps
     - 0
     - +1.4 ps
     - 0 (routed)
     - 0
     - 71,501 cells, 57.9%
     - Every check's items passed; SIGNOFF FAIL only on four pending rows
       with nothing left under them. IR drop 1.21% and 1.29%. Macro clock
       pins at 367 ps against 350.
   * - `clock-insertion <clock-insertion.rst>`_
     - 2026-12-23
     - 61eb50d
     - GDS, three variants
     - +20.2 ps (clk2, after the tree)
     - 0
     - +7.1 ps (clk2, after the tree)
     - 0 (routed)
     - 0
     - 69,688 cells (clk2)
     - BUFx12f at each macro clock pin: insertion 367.1 to 355.6 ps;
       larger leaf clusters 357.1 and 360.1 ps. Scan stitched by clock
       domain: 891 scan inputs with hold buffers, from 3,184.
   * - `rebuild-33f58a9 <rebuild-33f58a9.rst>`_
     - 2026-12-23
     - 33f58a9 (RTL frozen at 176f300)
     - make signoff from a clean checkout
     - +26.2 ps
     - 0
     - +5.1 ps
     - 0 (routed)
     - 0
     - 70,596 cells, 58.0%
     - Every check passed but record (wire length 2.6% off the old
       record); repeated with --record: SIGNOFF PASS. Clock insertion
       337.3 ps. Power ratio 1.046.
   * - `lay-setup <lay-setup.rst>`_
     - 2026-12-23
     - 37d9859, working tree
     - clock tree (variant lay)
     - +25.0 ps (after the tree)
     - 0
     - +5.0 ps (fast, after the tree)
     - not routed
     - not routed
     - 61,060 cells
     - Timing-driven placement no longer keeps its trial buffering: setup
       and repeater cells 8,885 to 5,231. Request pin registers sat 60 to
       270 um from their pins.
   * - `lay-macro-clock <lay-macro-clock.rst>`_
     - 2026-12-23
     - 37d9859, working tree
     - GDS, six attempts (variant lay)
     - +35.4 ps (sign-off, attempt 5)
     - 0
     - -2.1 ps (sign-off, attempt 5)
     - 0 (routed)
     - 0
     - 60,733 cells (attempt 5)
     - SRAM clocks fed from the trunk through a delay cell, 50 ps before
       the latest register; HB delay cells freed for hold repair. Hold
       cells at the SRAM inputs 4,991 to 849.
   * - `lay-clock-tree <lay-clock-tree.rst>`_
     - 2026-12-23
     - 2437411, e5a7d8e
     - GDS (variants lay and lay2)
     - +22.4 ps (lay)
     - 0
     - +9.5 ps (lay)
     - 33 tracks at global route
     - 0
     - 62,987 and 62,674 cells
     - Tree of BUFx16f and BUFx24: insertion 339.3 and 330.6 ps, skew 59.4
       and 66.6 ps (slow, routed); 236.8 ps of insertion at the fast corner.
   * - `lay-final <lay-final.rst>`_
     - 2026-12-23
     - 2437411, e5a7d8e
     - GDS, sign-off parasitics, slack, clocks, electrical
     - +22.4 ps
     - 0
     - +9.5 ps
     - 33 tracks at global route
     - 0
     - 62,987 cells, 57.2%
     - The four checks passed. 2,863 hold and 1,961 setup cells (6,822 and
       7,789 before). Insertion 339.3 ps, skew 59.4 ps. Request pin
       registers kept by the west edge.
   * - `signoff-d0f6bf6 <signoff-d0f6bf6.rst>`_
     - 2026-12-23
     - d0f6bf6
     - whole sign-off with --record, on the layout of d0f6bf6
     - +22.4 ps
     - 0
     - +9.5 ps
     - 0 (routed)
     - 0
     - 62,987 cells, 57.2%
     - SIGNOFF FAIL on ir alone: VSS 4.29% on one rail segment over the
       QP context's halo, VDD 1.65%. Every other check passed. Power
       ratio 1.035.
   * - `signoff-9658d39 <signoff-9658d39.rst>`_
     - 2026-12-24
     - 9658d39
     - whole sign-off with --record, on the layout of f6a6587
     - +30.7 ps
     - 0
     - +2.4 ps
     - 0 (routed)
     - 0
     - 62,702 cells, 57.2%
     - SIGNOFF FAIL. IR passes (VDD 1.85%, VSS 2.05%) with the rows cut
       clear of the macro grids; ir fails only on its stale pending row.
       Sustained draws fail (0.910), and with them goals and one fault.
       Power ratio 1.212. Clock skew with macro pins 82.2 ps (fail).
   * - `synth-lines <synth-lines.rst>`_
     - 2026-12-24
     - ebd98b5
     - synthesis
     - -1,079 ps
     - -2,627 ns
     - not timed
     - not routed
     - not routed
     - 10,595 um2 of cells and 12,315 um2 of macros
     - 65,483 cells with 128 reorder buffer lines apart from 96 tags,
       against 53,062 before. Estimate meets 943 ps with 4 ps to spare.
       Equivalent to the RTL.
   * - `signoff-fd79271 <signoff-fd79271.rst>`_
     - 2026-12-24
     - fd79271
     - release 1.0: make signoff with --record in a clean clone
     - +52.6 ps
     - 0
     - +8.5 ps
     - 0 (routed)
     - 0
     - 80,725 cells, 63.8%
     - SIGNOFF FAIL on gatesim (final netlist, mbist, seed 2: one wrong
       byte) and on two planted faults of the project's scripts. IR 1.76%
       and 2.06%. Sustained 0.9755. Power ratio 1.186.
   * - `gatesim-fd79271 <gatesim-fd79271.rst>`_
     - 2026-12-24
     - fd79271
     - gate simulation of the final netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - ``+test=mbist`` from random start values (seed 2) sent one wrong
       byte. Line links are now cleared by reset, and the reset run starts
       from random values. The wrong byte was not reproduced on the RTL.
   * - `signoff-d1d290e <signoff-d1d290e.rst>`_
     - 2026-12-24
     - d1d290e
     - make signoff with --record in a clean clone
     - +52.8 ps
     - 0
     - +5.2 ps
     - 0 (routed)
     - 0
     - 79,353 cells, 63.6%
     - SIGNOFF FAIL on three planted faults whose copies lacked the
       scripts' netlist or named the reset run by its old item. gatesim
       24 of 24. IR 1.89% and 1.93%, 2.28% and 2.51% with the nearest bump
       left out (bump-out-d1d290e).
   * - `signoff-3f2c11e <signoff-3f2c11e.rst>`_
     - 2026-12-24
     - 3f2c11e
     - release 1.1: make signoff with --record in a clean clone
     - +52.8 ps
     - 0
     - +5.2 ps
     - 0 (routed)
     - 0
     - 79,353 cells, 63.6%
     - SIGNOFF PASS, 30 checks. The metrics script misses the placed cells
       and the utilization. Clock insertion 338.6 ps, skew 55.0 ps. Power
       ratio 1.184.
   * - `hold-fast-list <hold-fast-list.rst>`_
     - 2026-12-24
     - 9afccb7 and the two tries of the fast-corner hold stage
     - routing ECO and fast-corner hold ECO, layout only
     - not timed
     - not timed
     - +15.0 ps (FF alone, layout tool)
     - 0 (routed)
     - 0
     - 79,411 cells
     - A list before the routing ECO gave 913 delay cells for 1.6 ps (not
       kept). A list after it, timed from the written SPEF, gave 58 delay
       cells and 15.0 ps, and is kept.
   * - `signoff-84dfc51 <signoff-84dfc51.rst>`_
     - 2026-12-24
     - 84dfc51
     - release 1.2: make signoff with --record in a clean clone
     - +52.8 ps
     - 0
     - +11.5 ps
     - 0 (routed)
     - 0
     - 79,411 cells, 63.6%
     - SIGNOFF PASS, 30 checks. The metrics script misses the placed cells
       and the utilization. Hold at FF from +5.2 to +11.5 ps with the
       fast-corner hold stage. IR 1.89% and 1.93%.
   * - `clock-load-tree <clock-load-tree.rst>`_
     - 2026-12-24
     - 6a57b01 with the load tree of flow/clock_tree.tcl
     - finished layout, route check failed
     - +30.7 ps (flow's final report)
     - 0
     - +15.0 ps
     - 0 (routed)
     - 0 markers, 10 loops
     - 1,445 clock buffers (220 um2) against 2,555 (861 um2)
     - Clock power 7.1 against 10.7 mW at the tree. Routed insertion
       368.6 ps, over the limit, so the tree is not kept as it stands.
   * - `line-state <line-state.rst>`_
     - 2026-12-24
     - ff2d9fc (RTL) and 106d8be (macro clock fallback)
     - finished layout, release scripts
     - +13.7 ps (flow's final report)
     - 0
     - -9.7 ps at FF (sign-off slack item alone, bank 3's west macro)
     - 0 (routed)
     - 0
     - 77,171 cells, 61.3%
     - Line state from 8,296 to 6,256 registers, same bench figures.
       57.2% at the floorplan and 58.5% at placement against 59.3% and
       60.7% in release 1.2. M6 demand over bank 2's west macro 50%.
   * - `scan-reorder <scan-reorder.rst>`_
     - 2026-12-24
     - bf3bcfc
     - finished layout (variant reorder)
     - +19.3 ps (flow's final report)
     - 0
     - not timed by sign-off
     - 0 (routed)
     - 0
     - 76,787 cells, 61.2%
     - Hops between leaf nets 6,504 to 3,165, hold cells on scan inputs
       1,843 to 1,305. Scan shift passes.
   * - `clock-load-tree-2 <clock-load-tree-2.rst>`_
     - 2026-12-24
     - 4aa7f54
     - finished layout
     - +1.9 ps (flow's final report)
     - 0
     - +10.2 ps (fast, before the hold ECO)
     - 0 (routed)
     - clean
     - 979 clock buffers (177 um2) against 1,934 (660 um2)
     - Same netlist as the release tree laid out again (263f574). Clock
       power 7.9 against 10.0 mW. Routed insertion 365.3 ps against
       344.8 ps, skew 70.1 against 63.1 ps, so the tree is not kept.
   * - `macro-clock-chain <macro-clock-chain.rst>`_
     - 2026-12-25
     - 93275f1
     - finished layout, partial sign-off run
     - +28.3 ps (sign-off, slack only)
     - 0
     - +12.9 ps (sign-off, fast)
     - 0 (routed)
     - 0 router markers (sign-off DRC not run)
     - 60.7% after routing, 74,117 placed cells
     - Macro clock branches from delay cells and a buffer at each pin;
       the routing ECOs time on extracted wires read back as SPEF. Hold
       cells 5,401 to 2,930, macro clock slew 263 to 24.5 ps, spread of
       late arrivals 38.5 ps (slow) and 52.9 ps (fast).
   * - `clock-sized-buffers <clock-sized-buffers.rst>`_
     - 2026-12-25
     - 93275f1 (settings on the command line)
     - finished layout (``ct1``), clock tree (``ct2``, ``ct3``)
     - +19.1 ps (flow's final report, ``ct1``)
     - 0
     - not timed by sign-off
     - 0 (routed)
     - 0 router markers
     - 60.2% after routing (``ct1``)
     - The tree builder given BUFx8 to BUFx24: 446 against 663 um2 of
       clock buffers, but routed insertion 348.2 against 345.7 ps, so it
       is not kept; BUFx4f and up made the tree 24 ps later.
   * - `signoff-5dc3bef <signoff-5dc3bef.rst>`_
     - 2026-12-25
     - 5dc3bef
     - whole sign-off run of a clean clone (release 1.3)
     - +60.1 ps
     - 0
     - +11.9 ps (fast)
     - 0 (routed)
     - clean
     - 60.7% after routing, 74,161 placed cells
     - SIGNOFF PASS, 30 checks. IR drop 1.79% and 1.84%, virus power
       77.47 mW. Scripts: utilization missed (listed in signoff/pending),
       the rest pass. A first run of 5852c57 failed equiv and rtl on the
       scan reorder's fault, mended in 56e54b7.
   * - `bump-out-5dc3bef <bump-out-5dc3bef.rst>`_
     - 2026-12-25
     - 5dc3bef
     - sign-off ir check alone, on the layout of run signoff-5dc3bef
     - not timed
     - not timed
     - not timed
     - not checked
     - not checked
     - not measured
     - IR drop 2.11% and 2.35% (14.8 and 16.4 mV) with the bump nearest
       each rail's worst pin left out, against 1.79% and 1.84% with all
       bumps, so ir passed. 2.94% on VSS at 1.25 times the virus power.
   * - `register-cut <register-cut.rst>`_
     - 2026-12-25
     - 67c9862
     - finished layout (``cut3``), partial sign-off run
     - +28.8 ps (sign-off, slack only)
     - 0
     - +13.5 ps (sign-off, fast)
     - 0 (routed)
     - 0 router markers
     - 57.4% after routing, 68,250 placed cells
     - Bank write buffers of two beats, intake queue of two requests,
       fill's last slot from the line state. 74,221 standard cells
       against 80,132; clock insertion 342.1 ps at a macro pin.
   * - `signoff-1503d43 <signoff-1503d43.rst>`_
     - 2026-12-25
     - 1503d43
     - whole sign-off run of a clean clone (release 1.4)
     - +28.8 ps
     - 0
     - +13.5 ps (fast)
     - 0 (routed)
     - clean
     - 57.4% after routing, 68,250 placed cells
     - SIGNOFF PASS, 30 checks, and SIGNOFF PASS with ``--release`` (31).
       IR drop 1.83% and 1.92%, virus power 74.70 mW. Every own script
       passes.
   * - `bump-out-1503d43 <bump-out-1503d43.rst>`_
     - 2026-12-25
     - 1503d43
     - sign-off ir check alone, on the layout of run signoff-1503d43
     - not timed
     - not timed
     - not timed
     - not checked
     - not checked
     - not measured
     - IR drop 2.41% and 2.09% with the bump nearest each rail's worst pin
       left out, so ir failed on VDD (a planning figure).
   * - `spares-and-clock <spares-and-clock.rst>`_
     - 2026-12-25
     - 8ad9138 (layouts ``sp1`` and ``base``), a97a59b (ECO dry run)
     - finished layouts, clock tree trials, metal-only ECO dry run with
       a partial sign-off run
     - +33.8 ps (sign-off of the ECO dry run)
     - 0
     - +11.8 ps (sign-off, fast)
     - 0 (routed)
     - clean (ECO dry run)
     - 57.3% after routing, 67,726 placed cells and 1,320 spares
     - 66 spare groups; gates sized and 30 um leaf clusters, then macro
       branches of BUFx2: insertion 342.1 to 322.3 ps. The ECO passed
       frozen, equiv, routing, slack, drc and lvs; the resize probe
       failed frozen.
   * - `signoff-a97a59b <signoff-a97a59b.rst>`_
     - 2026-12-25
     - a97a59b
     - whole sign-off run of a clean clone (release 1.5)
     - +33.8 ps
     - 0
     - +11.8 ps (fast)
     - 0 (routed)
     - clean
     - 57.3% after routing, 67,726 placed cells
     - SIGNOFF PASS, 30 checks. IR drop 2.00% and 1.96%, virus power
       74.78 mW. Every own script passes. A first run of 8ad9138 failed
       rebuilt (old views) and faults (the floorplan check counted the
       spare flops).
   * - `bump-out-a97a59b <bump-out-a97a59b.rst>`_
     - 2026-12-25
     - a97a59b
     - sign-off ir check alone, on the layout of run signoff-a97a59b
     - not timed
     - not timed
     - not timed
     - not checked
     - not checked
     - not measured
     - IR drop 2.41% and 2.48% with the bump nearest each rail's worst pin
       left out, so ir failed on both rails (a planning figure).
   * - `eco-host-error-count <eco-host-error-count.rst>`_
     - 2026-12-25
     - 5c5b48b
     - metal-only ECO of release 1.6 on the release 1.5 layout, flow
       timing
     - +56.0 ps (new paths)
     - 0
     - +32.2 ps (fast, new paths)
     - 0 (routed)
     - none new of the base's kept rules
     - 66 logic spares and 8 flops used, 135 nets rerouted
     - Three placements of the gates: -675.2, -251.4 and +55.8 ps on the
       new paths; the tie-highs on the pair gates were taken out after
       frozen counted them as cells added.
   * - `signoff-fb43588 <signoff-fb43588.rst>`_
     - 2026-12-25
     - fb43588
     - whole sign-off runs of a clean clone: release 1.5 and its ECO
       (release 1.6)
     - +33.8 / +33.7 ps
     - 0
     - +11.8 ps (fast)
     - 0 (routed)
     - clean
     - 57.3% after routing, 67,726 placed cells
     - SIGNOFF PASS, 30 and 31 checks. ECO frozen 11 of 11, 0 cells
       changed, 135 nets rerouted; every own script passes on both.
       --release on the ECO: SIGNOFF PASS, 32 checks, faults 22 of 22.
   * - `mends-1.7 <mends-1.7.rst>`_
     - 2026-12-26
     - fe511fa to de2ebe6
     - bench tests of the four faults of release 1.6 and of the review's
       fault, on the RTL before and after each mend
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 58.0% after routing on the first layout of the mends, 57.7% after
       de2ebe6
     - Each new test failed on the RTL before its mend; the idle
       head-of-line figure went from 119 to 12 cycles.
   * - `signoff-3beb9b5 <signoff-3beb9b5.rst>`_
     - 2026-12-26
     - 3beb9b5
     - whole sign-off run of a clean clone, release 1.7 (new layout)
     - +26.0 ps
     - 0
     - +13.3 ps (fast)
     - 0 (routed)
     - clean
     - 57.7% after routing, 68,973 placed cells
     - SIGNOFF PASS, 30 checks; every own script passes; IR 1.70% and
       1.94%; clock insertion 328.1 ps.
