Clock tree sized by its load
============================

In release 1.2 the tree builder builds the tree of ``clk`` from BUFx16f
and BUFx24 alone. On the placement of the netlist of commit 6a57b01
(four threads) it placed 2,555 buffers in eight or nine levels, and 1,991
of them are leaf buffers that drive about ten registers each, so most of
the tree's area and power sits in buffers far larger than their load. The
builder also chooses the depth, which moved the routed insertion from
380.2 to 338.6 ps between two placements.

Change
------

``flow/clock_tree.tcl`` now builds the whole tree of ``clk`` before the
tree step, and the builder only builds the tree of ``tck`` (``CTS_ARGS``
with ``-clk_nets tck``). The tree has a fixed depth:

* a root BUFx24 beside the east pin, driving the centre of the strip,
* a one-dimensional H-tree from the centre to the two halves and the four
  regions along the strip, with side-by-side buffers at a node whose load
  is over 50 fF,
* taps and branches, clustered by load (50 fF) within each region,
* leaf clusters of at most 30 fF, each with the smallest buffer that
  drives its load in about 35 ps at the slow corner.

A clock gate whose registers fit one leaf cluster drives them itself, at
the leaf level. The registers of a wider gate get leaf buffers, and the
gate drives them from the branch level, copied where one branch cannot
carry them. Every register is thus the same number of stages from the
pin, gated or not. After the build the leaf drivers are stepped one size
up or down, four rounds, toward the median arrival. The trunk (root,
H-tree and tap nets) gets the double width and spacing rule.
``flow/cts_repair.tcl`` keeps the early macro clock pins and only counts
the trunk nets now.

Result
------

Both layouts come from the same netlist and the same placement scripts at
four threads. Cells, area and clock power are read on the database after
the tree (OpenSTA's ``report_power``, slow corner, default activity,
estimated wires, group Clock). Insertion and skew after routing are from
``make layout-clock-report`` (skew from the early arrival with the early
derate to the late one with the late derate, and the spread of the late
arrivals alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (builder)
     - After (load tree)
   * - clock buffers
     - 2,555, 860.5 um2
     - 1,445, 220.4 um2
   * - clock gates
     - 600, 157.5 um2
     - 725 (125 copies), 257.6 um2
   * - clock power, slow corner
     - 10.7 mW
     - 7.1 mW
   * - latest register at the tree (flow's estimate)
     - 323.3 ps
     - 315.3 ps
   * - setup and fast hold after the tree
     - +26.1 and +14.7 ps
     - +15.2 and +14.9 ps
   * - setup and fast hold at global route
     - +21.8 and +15.0 ps
     - +19.5 and +15.0 ps
   * - routed insertion, slow
     - 338.6 ps
     - 368.6 ps
   * - routed skew, slow
     - 92.2 ps
     - 108.6 ps
   * - late arrivals at the registers, slow
     - 293.5 to 338.6 ps
     - 302.4 to 368.6 ps
   * - routed insertion and skew, fast
     - 232.0 and 62.5 ps
     - 263.7 and 81.4 ps
   * - clock-pin slew at the typical corner
     - 30.5 ps
     - 56.3 ps
   * - delay cells of the hold ECO on the routed wires
     - 242
     - 760
   * - setup and hold in the final report
     - +33.8 and +14.4 ps
     - +30.7 and +15.0 ps
   * - route check
     - clean
     - 10 loops on tap nets

The tree log of the new layout::

   Clock tree: 1297 leaf buffers, 448 clock gates at the leaves, 152 at the branches with 125 copies
   Clock tree: region 2, 222 leaf drivers, 205 branches, 32 taps
   Clock tree: trim round 4, leaf arrivals 269.2 to 314.7 ps, median 295.0 ps, 117 drivers resized
   Clock repair: macro pins from 269.8 ps, latest register 315.3 ps, 45.5 ps apart

and the routed clock report at the slow corner::

   Clock report: slow  registers and macros  insertion  368.6 ps  skew  108.6 ps
   Clock report: slow  late arrivals          from  298.0 to  368.6 ps, spread   70.6 ps (registers  302.4 to  368.6 ps)

What failed
-----------

The load tree saves 1,110 buffers, 540 um2 of clock cells and about a
third of the clock power, but the routed layout misses the insertion
limit by 18.6 ps and the route check fails, so it is not kept as it
stands. Three causes were read off the routed database:

* The root drives the centre of the strip over 219 um. Once routed, that
  wire takes 52 ps, where the estimate in the tree step priced it at
  29 ps, and the tree step judged the latest register 44 ps earlier than a
  new session on the same database does. The trim and the macro branches
  were timed on that estimate.
* The tree is nine stages deep from the pin. The tap level has a fanout
  of about five, and the gates at the branch level (ICGx8DC, in the tag
  state) give the latest registers.
* The tap nets carry the trunk rule and drive the M1 clock pins of the
  gates at the branch level. The router left a loop on 10 of them.

The next attempt should keep the rule off the tap nets, split the feed
with a repeater and time the tree from a fresh estimate, and drop the tap
level by letting the region nodes drive the branches. The gate copies
also cost setup: the worst slack after the tree was -355.7 ps, on the
enable of a copy, before repair closed it.

Not checked: sign-off was not run on either layout, the equivalence of
the copied clock gates was not proved, the clock power was not taken with
the power-virus activity, and the tree was not built on the line-state
RTL with fewer registers.

The scripts of this try are not on the main line, since the tree missed
the insertion limit; they stand in commit d821a7e of the branch
``clocktree`` of this repository.
