# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the central column between the small macros
set column_left ""
set column_right ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master_name == "fakeram_256x64" } {
    set column_left [expr { double([$box xMax]) / $dbu }]
    set intake_span [format "%.2f-%.2f" [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  } elseif { $master_name == "fakeram7_256x32" || $master_name == "fakeregfile_128x64" } {
    set column_right [expr { double([$box xMin]) / $dbu }]
  }
}
if { $column_left == "" || $column_right == "" } {
  utl::error FLW 931 "Pins: the small macros that bound the central column are missing"
}
# Keep the pins clear of the macro halos
set column [format "%.2f-%.2f" [expr { $column_left + 2.0 }] [expr { $column_right - 2.0 }]]
puts "Pins: AXI and response pins between x = $column um, request pins between y = $intake_span um"

# Constrain each interface to its edge
set north [get_ports axi_*]
set south [get_ports rsp_*]
set west [get_ports req_*]
set east [get_ports {clk rst_n scan_en scan_in* scan_out* tck trst_n tms tdi tdo tdo_en}]
set_io_pin_constraint -pin_names $north -region top:$column
set_io_pin_constraint -pin_names $south -region bottom:$column
# The request pins face the QP context, around which the intake logic gathers, so
# that the request path runs straight east over banks 0 and 1 on M6. Left free,
# the pins gathered at the bottom of the edge and the path bent up onto M6 at the
# bottom corners of bank 1, where global routing overflowed.
set_io_pin_constraint -pin_names $west -region left:$intake_span
set_io_pin_constraint -pin_names $east -region right:*

# Check that every port has an edge
puts "Pins: [llength $north] north, [llength $south] south, [llength $west] west, [llength $east] east"
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" } {
    incr signal_ports
  }
}
set constrained [expr { [llength $north] + [llength $south] + [llength $west] + [llength $east] }]
if { $constrained != $signal_ports } {
  utl::error FLW 932 "Pins: [expr { $signal_ports - $constrained }] ports belong to no edge"
}
