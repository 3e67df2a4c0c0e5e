Scan order by clock leaf
========================

Of the hold cells on the first layout of commit ff2d9fc, 1,843 sat on scan
inputs. The scan chains are stitched at placement, by band, clock gate and
x, before the clock tree exists, so a shift hop often joins two flops on
different leaf nets of the tree. Counted on that layout, 1,636 of the 6,505
hops between leaves had hold cells, and 9 of the 11,717 hops within a leaf.

``flow/scan_reorder.tcl`` now runs after the clock tree, before setup and
hold repair. Each chain keeps its flops and its ports. Its flops are
grouped by leaf net, the leaves taken in the order in which the chain
first reaches them, and a run of flops that feed each other's D pin (such
as a synchronizer's two stages) moves as one. An SI pin behind the
placement repair's buffers of its predecessor's output is joined to that
output itself, and buffers left without loads are removed.

::

   Scan reorder: chain 7 has 2219 flops in 2104 runs on 229 leaf nets
   Scan reorder: 6504 hops between leaf nets before, 3165 after
   Scan reorder: 45 buffers left without loads removed

Both layouts below are of commit ff2d9fc's netlist from the same scripts
but for the reorder, each run from the floorplan at 8 threads (variants
``base`` and ``reorder``). Areas are in um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without reorder
     - With reorder
   * - hold cells on scan inputs
     - 1,843
     - 1,305
   * - hold cells in all
     - 6,399 (459.9)
     - 5,401 (400.9)
   * - setup repair
     - 2,935 (220.3)
     - 3,495 (249.2)
   * - placed cells
     - 77,171
     - 76,787
   * - utilization after routing
     - 61.3%
     - 61.2%
   * - worst setup, layout's final report
     - +13.7 ps
     - +19.3 ps
   * - clock insertion and skew (metrics script)
     - 344.8 and 63.1 ps
     - 344.9 and 62.1 ps

The reorder halves the hops between leaves, and the hold cells on scan
inputs fall by 538. About 380 leaves in each chain set the floor of 3,165
hops, since a chain keeps its flops. Hold cells elsewhere moved too
(macro write data 1,674 to 1,712, behind logic 2,115 to 1,645), as they do
between any two layouts, so the gain is within the spread between runs.
The utilization moved by 0.1 point.

The project's scan shift script flushes every chain of the reordered
layout's netlist and passes (``scan shift: PASS, 17759 flops in 8
chains``). Not checked: the sign-off command was not run on the layout
with the reorder.

Fault found later
-----------------

The reorder as recorded here broke the design's function. When a chain's
last flop changed, the loads of the old last flop's output that lead to
the scan output were moved to the new one, and placement repair can
share a buffer between that path and the flop's functional loads. In
chain 3 of the layout of commit 5852c57 the buffer ``load_slew40855``
drove both, so the seven loads of tag 41's next-link bit 1 were fed from
another flop. The scan shift script passed, because the chain was whole;
the fault was found by the sign-off command's equiv and rtl checks in the
whole run of a clean clone of commit 5852c57 (7 and 6 registers' next
states differ), and placed in the clock tree stage by proving the netlist
of each stage against the synthesized one. Commit 56e54b7 keeps each
chain's last run at its end, so the scan output's path is not touched;
the netlist after the clock tree is then proved equal again, with 3,170
hops between leaf nets instead of 3,165. The figures above are of the
faulty reorder.
