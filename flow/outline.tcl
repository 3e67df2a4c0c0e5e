# Die outline from the netlist

set utilization 0.54
set aspect 4.5
set core_margin 1.08

# Keep a size that the settings fix
if { [env_var_exists_and_non_empty DIE_AREA] } {
  puts "Outline: DIE_AREA is set, keeping $::env(DIE_AREA)"
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
set site NULL
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
if { $site == "NULL" } {
  utl::error FLW 901 "Outline: site $::env(PLACE_SITE) not found"
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Sum cell and macro area
# Flip-flops count at the area of their scan twin, which scan_swap.tcl puts in after this step.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> suffix] } {
    set twin [$db findMaster SDFH$suffix]
    if { $twin != "NULL" } {
      set master $twin
    }
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    set macro_height [expr { max($macro_height, double([$master getHeight]) / $dbu) }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size the die for the utilization and aspect ratio
# The die is the core plus the margin on each side, so its height h solves
# (h - 2m) (aspect h - 2m) = core area.
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set m $core_margin
set b [expr { -2.0 * $m * ($aspect + 1) }]
set c [expr { 4.0 * $m * $m - $core_area }]
set die_height [expr { (-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
set rows [expr { int(round(($die_height - 2 * $m) / $row_height)) }]
set min_rows [expr { int(ceil(($macro_height + 2 * $::env(MACRO_ROWS_HALO_Y)) / $row_height)) }]
if { $rows < $min_rows } {
  utl::warn FLW 902 "Outline: $rows rows are too few for a [format %.2f $macro_height] um macro, using $min_rows"
  set rows $min_rows
}
set core_height [expr { $rows * $row_height }]
set sites [expr { int(round($core_area / $core_height / $site_width)) }]
set core_width [expr { $sites * $site_width }]

set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
set core_top [expr { $core_margin + $core_height }]
set core_right [expr { $core_margin + $core_width }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top]

puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $rows $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "Outline: cells and macros fill %.1f%% of the core" \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
