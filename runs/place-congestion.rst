Congestion of the central column at placement
==============================================

The 96-tag netlist of the latest synthesis (62,539 cells) was placed with
the flow of the run place-96 and reported with ``make layout-place
layout-report``. It met the period with ideal clocks (+49.8 ps) but the
global route of the placed design overflowed by 99 tracks, all of them
horizontal (M4 66, M2 17, M6 16).

Cause
-----

The congestion report lists 99 gcells. Most lie in two windows of the
central column, along its north edge (x = 205 to 275 um, y = 78 to 99 um)
and along its south edge (x = 262 to 285 um, y = 0 to 14 um). The north
window holds 6,247 cells: 1,000 tag state registers, 2,082 inverters (the
kit's scan flop has only QN) and 1,216 AO32 and 222 AO33 cells, which are
the 96-way multiplexers that the scheduler, the drain and the fill use to
read the tag state. The south window has the same mix on a smaller scale.
The vertical layers are lightly used (M3 25%, M5 17%, M7 17%) while M4 and
M6 carry 43 and 44% of their capacity, because the strip sends its buses
along its length. The overflow is local: every overflowing edge still had
free tracks in the quarter of each layer that the platform keeps back.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - WNS, slow
     - Result
   * - platform settings (a quarter of every layer kept back)
     - 99 tracks (M4 66, M2 17, M6 16)
     - +49.8 ps
     - starting point
   * - partial blockage of 60% over the central column
     - not reached
     - not reached
     - Global placement pushed logic into the bank channels (wire length
       +35%), and the detailed placer took the blockage as a full one
       (DPL-0038), so it was dropped.
   * - M4 to M7 kept back by 15% instead of 25%, same placement
     - 19 tracks (M2 8, M4 9, M6 2)
     - +49.8 ps
     - kept
   * - as above, and routability-driven placement aiming at 90% of
       capacity instead of 100%
     - 2 tracks (M2 1, M4 1)
     - +58.7 ps
     - kept

The cells' pins are reached on M2 and M3, so the platform's reserve of a
quarter stays on those two layers (``PIN_LAYER_ADJUSTMENT``). M4 to M7
carry no cell pins and lose tracks only to vias, so 15% is kept back there
(``UPPER_LAYER_ADJUSTMENT``, ``flow/route_layers.tcl``). The placer's
routability step swells cells where the routes would use more than 90% of
what the router may fill, which spreads the multiplexer clusters a little
(``GLOBAL_PLACEMENT_ARGS``). Padding every cell had lowered the overflow of
place-96 only to 171 tracks, and a lower target density spread the central
logic into the channels (place-repair), so neither was tried again.

The two remaining gcells lie at the south edge under the west side of
``u_qp_context`` (x = 121 to 138 um, y = 0 to 1.1 um), where horizontal
wires between the intake and the central column squeeze through the 1 um
margin below the macro, which stands on the core's bottom edge. The global
route of the routing stage, after the clock tree and repair, ends with 5
tracks there (M4 4, M2 1), and detailed routing cleared them (see
clock-route). The goal of zero overflow at placement is not met by these 2
tracks.

For the RTL owner
-----------------

The multiplexers are the cause. Each of the scheduler, the drain and the
fill reads per-tag fields of ``u_tag_state`` through its own 96-way
multiplexer, and the fields and their multiplexers sit together in the
central column. Local copies of the fields a reader needs every cycle,
loaded when its tag is picked, as place-first proposed for timing, would
remove most of these wires.

Not checked
-----------

Timing is with ideal clocks and placement parasitics.
