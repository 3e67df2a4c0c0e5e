Clock tree from the builder with smaller buffers
================================================

The release tree gives the tree builder two buffers, BUFx16f and BUFx24,
so every leaf buffer is a BUFx16f, though a leaf of 24 flops within 20 um
loads it with about 20 fF. The two load trees built by script (runs
clock-load-tree and clock-load-tree-2) kept a quarter of the clock buffer
area but missed the insertion limit, because their trunk stages cost 50 to
60 ps each. This try keeps the builder's trunk and levels and only lets it
size its buffers to their loads, by giving it smaller buffers too. It is
made with the settings on the make command line, so that no committed file
changes; the variants are ``ct1``, ``ct2`` and ``ct3``, each on the
placement of variant ``reorder`` (the same placement as the release
layout, byte for byte) with commit 93275f1's scripts, at 4 threads to the
clock tree and at 8 threads after it (``ct1``).

::

   ct1: CLOCK_BUFFERS="BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
   ct2: CTS_ARGS with -sink_clustering_size 32 -sink_clustering_max_diameter 30 (BUFx16f and BUFx24)
   ct3: CLOCK_BUFFERS="BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"

Figures after the tree are from the clock repair's log (latest register,
estimate at the slow corner) and the metrics script on ``4_1_cts.odb``.
The release column is the layout of run macro-clock-chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - release
     - ``ct1``
     - ``ct2``
     - ``ct3``
   * - clock buffers after the tree
     - 1,962 (662.8 um2)
     - 2,071 (446.3 um2)
     - 1,536 (526.8 um2)
     - 2,207 (364.8 um2)
   * - leaf buffers
     - BUFx16f
     - 1,535 BUFx8, 233 BUFx12f
     - BUFx16f
     - 1,630 BUFx4f, 160 BUFx6f
   * - latest register after the tree, estimate
     - 330.9 ps
     - 328.7 ps
     - 336.8 ps
     - 355.2 ps
   * - utilization after the tree
     - 60.6%
     - 60.0%
     - 60.2%
     - 59.8%

``ct2`` and ``ct3`` were judged after the tree and not routed: ``ct3``
is 24 ps later than the release tree on the estimate, and ``ct2`` 6 ps
later with less area saved than ``ct1``. ``ct1`` was routed:

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - release
     - ``ct1``
   * - clock buffers
     - 1,962 (662.8 um2)
     - 2,071 (446.3 um2)
   * - hold cells
     - 2,930 (189.9 um2)
     - 2,177 (143.1 um2)
   * - setup repair
     - 3,391 (253.1 um2)
     - 3,563 (263.4 um2)
   * - repeaters and port buffers
     - 3,241 (319.2 um2)
     - 3,387 (338.3 um2)
   * - utilization after routing
     - 60.7%
     - 60.2%
   * - insertion, slow (metrics script)
     - 345.7 ps
     - 348.2 ps
   * - spread of late arrivals, slow and fast
     - 38.5 and 52.9 ps
     - 49.3 and 44.4 ps
   * - insertion, fast
     - 235.2 ps
     - 231.3 ps
   * - register clock-pin slew, typical
     - 30.0 ps
     - 29.5 ps
   * - setup, flow's final report
     - +21.9 ps
     - +19.1 ps
   * - route check
     - clean
     - clean

``ct1`` saves 216 um2 of clock buffers and 0.5 point of utilization, but
its routed insertion comes 2.5 ps later, 1.8 ps inside the limit of
350 ps, where the release tree leaves 4.3 ps. It is not kept: the
limit is already near on the release tree, and the saving does not bring
the utilization into its band. Clock power was not measured on these
layouts, and sign-off was not run on them.
