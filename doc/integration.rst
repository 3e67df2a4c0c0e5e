Integrating Pinios-RRE
======================

You place two copies of ``rre`` on the chip, one for each port. Each copy
sits between the host DMA to its north and its port's transmit builder to
its south, with the receive parser to the west and the clock, scan and
test access ports to the east. This document lists what the top level must
do around the block. The ports themselves are in the interface document.

Views
-----

``make handoff`` builds these views of the block from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``build/handoff/rre.gds``
   * - abstract
     - ``build/handoff/rre.lef``
   * - netlist
     - ``build/handoff/rre.v``
   * - timing models
     - ``build/handoff/rre_slow.lib``, ``rre_typical.lib``, ``rre_fast.lib``
   * - parasitics
     - ``build/handoff/rre.spef``
   * - constraints
     - ``build/handoff/func.sdc``, ``shift.sdc``, ``mbist.sdc``
   * - IR drop maps of the virus run (voltage and current of every
       segment and pin)
     - ``build/handoff/ir/``, copied from the last ``make signoff``

The timing models are written one corner to a session and from
constraints without the drivers on the ports, so that the top level sees
the block's own clock-to-output at each corner.

Connections
-----------

* Tie ARSIZE of the AXI read channel to 5 (32 bytes) and ARBURST to 1
  (INCR). The block has no ports for them.
* ``rst_n`` is the reset of the block's ``clk`` domain and also of the
  request stream, the AXI read channel (as its ARESETn) and the response
  and credit link. Drive the receive parser's stream reset, the host DMA's
  ARESETn and the transmit builder's link reset from the same signal, so
  that no request, fetch or credit is in flight when it ends. Hold it low
  for at least 16 ``clk`` cycles with ``clk`` running.
* After ``rst_n`` the block holds 64 beat credits. If the transmit
  builder's buffer is a different size, write the credit limit register
  before the first READ.
* ``trst_n`` resets only the TAP. Hold it low for at least two ``tck``
  cycles.
* ``scan_en`` must be 0 in functional use and during the memory test.
* The response stream has no ready. The transmit builder must take a beat
  in every cycle in which ``rsp_valid`` is high and return one
  ``rsp_credit`` pulse for each beat that it frees.
* On ``rsp_error`` the transmit builder discards the packet and every
  later packet of the same READ, up to its LAST, and sends the NAK.

Clock and timing
----------------

Clock insertion delay is at most 350 ps and skew at most 80 ps, macro
clock pins included. Balance the neighbors' trees to the block's
insertion delay. The port budgets are 420 ps on the north edge, 380 ps on
the south edge and 470 ps on the west edge, counted from the mean clock
arrival at the block's port registers. The scan and TAP ports have 30% of
their clock's period outside the block.

Power
-----

The block is fed from the chip's bump array over it, at 50 um pitch with
VDD and VSS alternating, onto its M9 straps. M8 and M9 inside the block
carry power only. The block's static IR drop is held to 2.4% of the
supply at the virus power, which is 3% at 1.25 times that power. The top
level must budget the drop in its own bump and package network on top of
that, because the drops add.

Test
----

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at
100 MHz. The chains invert, because the kit's scan flip-flop has only an
inverted output. The memory test and its status are reached through the
TAP, as the interface document's Memory test section describes. Chain the
TAP with the other TAPs of the chip through ``tdi`` and ``tdo``.
