Clock tree sized by its load, second layout
==========================================

The first load tree (run clock-load-tree) missed the insertion limit once
routed and left loops on its tap nets. This second layout takes the causes
found there, on the netlist of the line-state RTL with fewer registers
(commit 263f574: 17,798 registers, 62,689 cells in synthesis). The release
tree was laid out again on the same netlist, so that both columns below
come from one netlist and the same placement scripts at four threads.

Change
------

``flow/clock_tree.tcl`` (commit 4aa7f54) differs from the first load tree
in these points:

* The tap level is gone. The region nodes drive the branch buffers and the
  clock gates at the branch level directly, in shares of at most 30 fF.
* The feed from the east pin to the centre gets a repeater every 120 um,
  which is one BUFx24 for the 219 um of this floorplan.
* Every trunk node is a BUFx24, whose input is no larger than that of a
  BUFx12f, and several of them stand side by side where a node carries
  more than 40 fF.
* The trunk keeps the default rule. The estimate prices a net with the
  double-width rule on M6 and M7, but the router took the first trunk mostly
  on M2 to M5 (13 to 16 ohm/um in the extracted wires), so the feed and the
  centre came about 40 ps later than their estimate. On the default rule
  the trunk is priced on M5, as every other clock net.
* A clock gate at the branch level is at least an ICGx4, and it is copied
  only where its leaf buffers load the largest gate by half again: 29
  copies, against 125 in the first load tree.

``flow/cts_repair.tcl`` now takes any net driven by a trunk buffer as a
place to hang a macro clock branch, and where no trunk net reaches a macro
pin within the time window it takes the nearest ones instead of stopping.
The release scripts stopped there on this netlist (FLW-0973 at the QP list
SRAM), so the "before" layout was made with the release scripts plus this
fallback alone.

Result
------

Cells, area and clock power are read on the database after the tree
(OpenSTA's ``report_power``, slow corner, default activity, clock wires
estimated on M5). Insertion and skew after routing are from
``make check-metrics`` (late arrivals at the slow corner) and
``make layout-clock-report`` (skew from the early arrival with the early
derate to the late one with the late derate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release tree)
     - After (load tree, 4aa7f54)
   * - clock buffers
     - 1,934, 659.8 um2
     - 979, 177.4 um2
   * - clock gates
     - 600, 157.5 um2
     - 629 (29 copies), 210.4 um2
   * - clock power, slow corner
     - 10.0 mW
     - 7.9 mW
   * - latest register at the tree (flow's estimate)
     - 329.8 ps
     - 374.0 ps
   * - setup and hold after the tree, slow
     - -0.3 and +33.8 ps
     - +10.4 and +31.7 ps
   * - setup at global route, after repair
     - +10.3 ps
     - +12.3 ps
   * - worst fast hold on the routed wires, delay cells of the hold ECO
     - -25.1 ps, 634
     - +10.2 ps, 25
   * - setup in the final report
     - +13.7 ps
     - +1.9 ps
   * - insertion, slow (metrics script)
     - 344.8 ps
     - 365.3 ps
   * - skew, slow (metrics script, late arrivals)
     - 63.1 ps
     - 70.1 ps
   * - skew, slow (clock report, early to late)
     - 96.9 ps
     - 110.6 ps
   * - insertion and late-arrival spread, fast
     - 260.3 and 56.1 ps
     - 274.1 and 60.8 ps
   * - register clock-pin slew, typical
     - 29.8 ps
     - 63.0 ps
   * - macro clock-pin slew, slow
     - 260.5 ps
     - 84.6 ps
   * - route check
     - clean
     - clean

The tree log and the metrics of the new layout::

   Clock tree: 816 leaf buffers, 468 clock gates at the leaves, 132 at the branches with 29 copies
   Clock tree: trim round 4, leaf arrivals 308.9 to 370.0 ps, median 343.7 ps, 147 drivers resized
   metrics: clock_insertion            365.3 ps (17778 pins)    at most 350 ps             FAIL
   metrics: clock_skew                 70.1 ps                  at most 80 ps              PASS

The estimate now tracks the routed tree: 374.0 ps at the tree against
365.3 ps routed, where the first load tree was judged 315.3 ps and came
out at 368.6 ps.

What failed
-----------

The tree keeps half the clock buffers' count, a quarter of their area and a
fifth of the clock power of the release tree, routes clean and needs far
fewer hold cells, but it misses the insertion limit by 15.3 ps, its clock
pins at the typical corner reach 63.0 ps, and the final setup is 11.8 ps
below the release tree's. It is not kept as the release tree.

The routed clock paths show why. Every stage of the trunk costs 50 to
60 ps, where the tree builder's stages cost 32 to 44 ps. The latest
register, in the tag state, is reached as follows (slow corner, routed)::

   clock_trunk_feed_1/A        49.2 ps
   clock_trunk_centre_0/A     105.6 ps   slew 84.6 ps, fanout 5
   clock_trunk_half_1_2/A     169.1 ps   slew 84.5 ps
   clock_trunk_region_2_20/A  227.4 ps   slew 71.6 ps, fanout 10
   g_tag[13].u_alloc_gate     279.8 ps   ICGx5
   clock_leaf_507/A           327.4 ps   BUFx10
   tag_last_slot[1]/CLK       365.3 ps

The side-by-side buffers at each node multiply the load of the node above,
and each share drives a wire of 55 to 110 um on its own, so the fanout of
the upper nodes rose from 2 to between 5 and 14. Without the tap level the
region nets reach the corners of their region unrepeated. The repeater on
the feed gave its time back at the centre, which the first load tree
reached at 93.5 ps without a repeater (on the older netlist) and this one
at 105.6 ps with it.

Three variants were timed on the estimate alone, on the same placement,
and none was routed:

* The trim stepping up to BUFx12f and ICGx8DC, six rounds: latest
  register 381.5 ps, because the larger inputs slow the neighbours.
* The half nodes driving the branches, without the region level: 398.9 ps.
* Shares of 45 fF at the regions and 60 fF on the trunk: 374.2 ps.

A tree that meets the limit with room needs trunk stages as fast as the
builder's, with one buffer to each branch point and a fanout of about two,
rather than side-by-side shares at one point. The region nets need
repeating, or a level of taps without the trunk rule. The gated registers
of the tag state remain the latest in both trees.

Not checked: sign-off was not run on either layout, the equivalence of the
29 copied clock gates was not proved, and the clock power was not taken
with the power-virus activity.

The scripts of this try are not on the main line; they stand in commit
4aa7f54 of the branch ``clocktree`` of this repository.
