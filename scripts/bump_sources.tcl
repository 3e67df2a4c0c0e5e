# Bump source points for the IR check

set layout_def [expr { [info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) :
  "build/flow/results/asap7/rre/base/6_final.def" }]
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { double([$die xMin]) / $dbu }]
set die_right [expr { double([$die xMax]) / $dbu }]
set die_middle [expr { double([$die yMin] + [$die yMax]) / 2 / $dbu }]

# Bump array of the chip
# The grid starts 25 um in from the west edge, and its two rows sit 50 um
# apart about the middle of the height. The bump at the west end of the lower
# row is VDD, and the nets alternate along rows and columns.
set pitch 50.0
set first_x [expr { $die_left + 25.0 }]
set rows [list [expr { $die_middle - $pitch / 2 }] [expr { $die_middle + $pitch / 2 }]]
set pad_half 8.0
set point_step 4.0
set layer_name M9

# Collect the M9 straps of each supply net
set layer [[ord::get_db_tech] findLayer $layer_name]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "supply net $net_name is missing"
  }
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $layer } {
        continue
      }
      lappend straps($net_name) [list [expr { double([$wire xMin]) / $dbu }] [expr { double([$wire yMin]) / $dbu }] \
        [expr { double([$wire xMax]) / $dbu }] [expr { double([$wire yMax]) / $dbu }]]
    }
  }
  puts stderr "Bump sources: $net_name has [llength $straps($net_name)] $layer_name straps"
}

# Put points along each strap of the bump's net under its pad
# Points are spaced point_step apart along the strap, inside the pad.
set points(VDD) {}
set points(VSS) {}
set bumps 0
set empty 0
for { set column 0 } { $first_x + $column * $pitch + $pad_half <= $die_right } { incr column } {
  set x [expr { $first_x + $column * $pitch }]
  for { set row 0 } { $row < 2 } { incr row } {
    set y [lindex $rows $row]
    set net_name [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    set pad [list [expr { $x - $pad_half }] [expr { $y - $pad_half }] [expr { $x + $pad_half }] [expr { $y + $pad_half }]]
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap left bottom right top
      set low_x [expr { max($left, [lindex $pad 0]) }]
      set high_x [expr { min($right, [lindex $pad 2]) }]
      set low_y [expr { max($bottom, [lindex $pad 1]) }]
      set high_y [expr { min($top, [lindex $pad 3]) }]
      if { $low_x >= $high_x || $low_y >= $high_y } {
        continue
      }
      set vertical [expr { ($top - $bottom) > ($right - $left) }]
      set center [expr { $vertical ? ($left + $right) / 2 : ($bottom + $top) / 2 }]
      set from [expr { $vertical ? $low_y : $low_x }]
      set to [expr { $vertical ? $high_y : $high_x }]
      for { set along [expr { $from + $point_step / 2 }] } { $along < $to } { set along [expr { $along + $point_step }] } {
        if { $vertical } {
          lappend points($net_name) [list $center $along]
        } else {
          lappend points($net_name) [list $along $center]
        }
      }
      incr found
    }
    incr bumps
    if { $found == 0 } {
      puts stderr [format "Bump sources: no %s strap under the %s bump at (%.1f, %.1f)" $layer_name $net_name $x $y]
      incr empty
    } else {
      puts stderr [format "Bump sources: %s bump at (%.1f, %.1f) over %d straps" $net_name $x $y $found]
    }
  }
}
if { $empty > 0 } {
  error "$empty of $bumps bumps have no strap of their net under the pad"
}

# Print the points for the sign-off configuration
foreach net_name {VDD VSS} {
  set entries [lmap point $points($net_name) { format {["%s", %.3f, %.3f]} $layer_name {*}$point }]
  puts "sources.$net_name = \[[join $entries {, }]\]"
}
puts stderr "Bump sources: $bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
