# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set core_height [expr { $core_top - $core_bottom }]

# Find one macro by master and instance name
proc find_macro { master_name pattern } {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [regexp $pattern [$inst getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 921 "Macros: [llength $matches] instances of $master_name match $pattern"
  }
  return [lindex $matches 0]
}

# Find the macros
# Separators in the flat names may be dots, slashes or underscores.
set sep {[./_]}
foreach bank {0 1 2 3} {
  set rob_lo($bank) [find_macro fakeram_256x128 "u_rob_bank${bank}${sep}u_lo${sep}u_macro"]
  set rob_hi($bank) [find_macro fakeram_256x128 "u_rob_bank${bank}${sep}u_hi${sep}u_macro"]
}
set tag_table [find_macro fakeregfile_128x64 "u_tag_table${sep}u_macro"]
set qp_lists [find_macro fakeram7_256x32 "u_qp_lists${sep}u_macro"]
set qp_context [find_macro fakeram_256x64 "u_qp_context${sep}u_macro"]

# Macro sizes in microns
proc width_of { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}
proc height_of { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Sum the cell area of each region
# Each ROB bank's logic goes to its channel, the intake to the west end and the test
# units to the east end. Everything else belongs to the central column. Flat synthesis
# names only the registers by unit, so unnamed logic counts as central.
set area(west) 0.0
set area(east) 0.0
set area(central) 0.0
foreach bank {0 1 2 3} {
  set area(channel$bank) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set name [$inst getName]
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp "u_rob_bank(\[0-3\])${sep}" $name -> bank] } {
    set region channel$bank
  } elseif { [regexp {^\\?u_intake} $name] } {
    set region west
  } elseif { [regexp {^\\?u_(mbist|tap|reset)} $name] } {
    set region east
  } else {
    set region central
  }
  set area($region) [expr { $area($region) + $cell_area }]
}

# Share the free width in proportion to cell area
# Rows under 14 um beside a macro get no taps, and the platform cuts 2 um of rows at
# each macro, so every region holding cells is at least 18 um wide.
set min_region 18.0
set rob_width [width_of $rob_lo(0)]
set small_width [expr { [width_of $qp_context] + max([width_of $qp_lists], [width_of $tag_table]) }]
set free_width [expr { $core_right - $core_left - 8 * $rob_width - $small_width }]
set total_area 0.0
foreach region [array names area] {
  set total_area [expr { $total_area + $area($region) }]
}
foreach region [array names area] {
  set width($region) [expr { max($min_region, $free_width * $area($region) / $total_area) }]
}
set side_width [expr { $width(west) + $width(east) }]
foreach bank {0 1 2 3} {
  set side_width [expr { $side_width + $width(channel$bank) }]
}
set width(central) [expr { $free_width - $side_width }]
if { $width(central) < 40.0 } {
  utl::error FLW 922 "Macros: the central column is only [format %.1f $width(central)] um wide"
}
foreach region {west channel0 channel1 central channel2 channel3 east} {
  puts [format "Macros: %-8s %8.1f um2 of cells, %6.1f um wide" $region $area($region) $width($region)]
}

# Place one macro and return its east edge
proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([[$inst getBBox] xMax]) / $dbu }]
}

# Centre the ROB macros in the height
set rob_y [expr { $core_bottom + ($core_height - [height_of $rob_lo(0)]) / 2 }]

# Place banks 0 and 1 west of the central column
# Each bank's macros face each other across its channel, so the west one is mirrored.
set x [expr { $core_left + $width(west) }]
foreach bank {0 1} {
  set x [place_at $rob_lo($bank) $x $rob_y MY]
  set x [place_at $rob_hi($bank) [expr { $x + $width(channel$bank) }] $rob_y R0]
}

# Place the QP context west of the central column, pins east
# It is centred in the height like the ROB macros. The intake logic then gathers
# at mid-height around its pins, and the request path crosses banks 0 and 1 on
# M6 over the macros. With the macro on the core's bottom edge that path ran along
# the 6 um strip under the banks and the 1 um die margin under the macro, where
# global routing overflowed on M2 and M4.
set context_y [expr { $core_bottom + ($core_height - [height_of $qp_context]) / 2 }]
set x [place_at $qp_context $x $context_y MY]

# Place the fetch lists over the tag table east of the central column, pins west
# A gap of ten M4 tracks (0.48 um) between the two keeps the wires to the lowest
# pins of the fetch lists clear of the register file's M4 obstruction at its
# corner: abutted, one such wire ran at zero spacing to it. The gap is a
# multiple of the M4 pitch, so the pins of both stay on the tracks.
set stack_gap 0.48
set stack_height [expr { [height_of $qp_lists] + $stack_gap + [height_of $tag_table] }]
set stack_y [expr { $core_bottom + ($core_height - $stack_height) / 2 }]
set x [expr { $x + $width(central) }]
set tag_right [place_at $tag_table $x $stack_y R0]
set lists_right [place_at $qp_lists $x [expr { $stack_y + [height_of $tag_table] + $stack_gap }] R0]
set x [expr { max($tag_right, $lists_right) }]

# Place banks 2 and 3 east of the central column
foreach bank {2 3} {
  set x [place_at $rob_lo($bank) $x $rob_y MY]
  set x [place_at $rob_hi($bank) [expr { $x + $width(channel$bank) }] $rob_y R0]
}

if { $x > $core_right - $min_region + 0.01 } {
  utl::error FLW 923 "Macros: the east end is only [format %.1f [expr { $core_right - $x }]] um wide"
}
puts [format "Macros: placed 11 macros, %.1f um left at the east end" [expr { $core_right - $x }]]
