# Spare cells for metal-only fixes
#
# After global placement, one group of spare cells is placed at each point of
# a grid over the standard-cell area (specification, Floorplan, Spare cells).
# Each group is fixed in two rows before detailed placement, so that the
# legalizer moves the logic round it and no later step moves it. Every input
# is tied low through the group's own tie cells and every output is left open.
# The gates, buffers and tie cells are set dont_touch, and so are the tie
# nets; the flip-flops are not, because a dont_touch flip-flop stops the tree
# builder. They are left off the clock: their clock pin is tied low like
# every other input, and they are made after the scan chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Contents of one group: kind, cell and count, in the order they are laid out
set spare_contents {
  flop  SDFHx1_ASAP7_75t_R    2
  nand  NAND2xp5_ASAP7_75t_R  2
  nor   NOR2xp33_ASAP7_75t_R  2
  xor   XOR2xp5_ASAP7_75t_R   1
  xnor  XNOR2xp5_ASAP7_75t_R  1
  inv   INVx1_ASAP7_75t_R     2
  invx2 INVx2_ASAP7_75t_R     1
  aoi   AOI21xp33_ASAP7_75t_R 1
  oai   OAI21xp33_ASAP7_75t_R 1
  oai22 OAI22xp33_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R    1
  buf   BUFx2_ASAP7_75t_R     1
  bufx4 BUFx4_ASAP7_75t_R     1
  tiehi TIEHIx1_ASAP7_75t_R   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if { $tie_master == "NULL" } {
  utl::error FLW 990 "Spares: no TIELOx1_ASAP7_75t_R"
}

# Grid: four levels across the height, and along each level a pitch of at
# most 30 um within every stretch of standard-cell rows that it crosses. A
# level through a macro channel of 18 um gets one group there.
set levels 4
set pitch 30.0
# A macro keeps its placement halo and the cut rows beside it clear.
set clearance 3.0
# Points are shifted within these steps to the spot of least placed area.
set shifts_x {0 -4 4 -8 8}
set shifts_y {0 -3 3 -6 6}

set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr { double([$box xMin]) / $dbu - $clearance }] [expr { double([$box yMin]) / $dbu - $clearance }] \
      [expr { double([$box xMax]) / $dbu + $clearance }] [expr { double([$box yMax]) / $dbu + $clearance }]]
  }
}

# Free stretches of a horizontal line through the core
proc free_stretches { y x0 x1 boxes } {
  set cuts {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $y >= $by0 && $y <= $by1 } {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set stretches {}
  set start $x0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut c0 c1
    if { $c0 > $start } {
      lappend stretches [list $start [expr { min($c0, $x1) }]]
    }
    set start [expr { max($start, $c1) }]
  }
  if { $start < $x1 } {
    lappend stretches [list $start $x1]
  }
  return $stretches
}

# Placed area of the global placement in bins of 2 um
set ::spare_bin 2.0
array set ::spare_binned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr { int(double($x) / $dbu / $::spare_bin) }],[expr { int(double($y) / $dbu / $::spare_bin) }]"
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [info exists ::spare_binned($key)] } {
    set ::spare_binned($key) [expr { $::spare_binned($key) + $area }]
  } else {
    set ::spare_binned($key) $area
  }
}
proc density_at { x y } {
  set bin $::spare_bin
  set sum 0.0
  for { set i -2 } { $i <= 2 } { incr i } {
    for { set j -2 } { $j <= 2 } { incr j } {
      set key "[expr { int($x / $bin) + $i }],[expr { int($y / $bin) + $j }]"
      if { [info exists ::spare_binned($key)] } {
        set sum [expr { $sum + $::spare_binned($key) }]
      }
    }
  }
  return [expr { $sum / (25.0 * $bin * $bin) }]
}

# Grid points
set points {}
for { set level 0 } { $level < $levels } { incr level } {
  set y [expr { $core_y0 + ($core_y1 - $core_y0) * ($level + 0.5) / $levels }]
  foreach stretch [free_stretches $y $core_x0 $core_x1 $macro_boxes] {
    lassign $stretch a b
    set width [expr { $b - $a }]
    if { $width < 6.0 } {
      continue
    }
    set count [expr { max(1, int(ceil($width / $pitch))) }]
    for { set k 0 } { $k < $count } { incr k } {
      lappend points [list [expr { $a + ($k + 0.5) * $width / $count }] $y $a $b]
    }
  }
}

# Grid points in the rows above and below the macros
# The lowest and highest levels pass through the macros there, so the rows
# between a macro and the edge of the core get points of their own along
# the same pitch. Without them a cell under bank 2 lay 38 um from the
# nearest group.
foreach level [list 0 [expr { $levels - 1 }]] edge [list [expr { $core_y0 + 1.0 }] [expr { $core_y1 - 1.0 }]] {
  set y [expr { $core_y0 + ($core_y1 - $core_y0) * ($level + 0.5) / $levels }]
  set start $core_x0
  foreach stretch [concat [free_stretches $y $core_x0 $core_x1 $macro_boxes] [list [list $core_x1 $core_x1]]] {
    lassign $stretch a b
    set width [expr { $a - $start }]
    if { $width >= 6.0 } {
      set count [expr { max(1, int(ceil($width / $pitch))) }]
      for { set k 0 } { $k < $count } { incr k } {
        lappend points [list [expr { $start + ($k + 0.5) * $width / $count }] $edge $start $a edge]
      }
    }
    set start $b
  }
}

# Rows and the fixed cells in each
set ::spare_rows {}
foreach row [$block getRows] {
  lappend ::spare_rows $row
}
set rows $::spare_rows
array set ::spare_fixed_in_row {}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set rbox [$row getBBox]
    if { [$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin] } {
      lappend ::spare_fixed_in_row($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# Does a stretch of cells fit in a row from x, clear of fixed cells
proc fits { row x width } {
  set rbox [$row getBBox]
  if { $x < [$rbox xMin] || $x + $width > [$rbox xMax] } {
    return 0
  }
  if { [info exists ::spare_fixed_in_row($row)] } {
    foreach span $::spare_fixed_in_row($row) {
      lassign $span f0 f1
      if { $x < $f1 && $x + $width > $f0 } {
        return 0
      }
    }
  }
  return 1
}

# Split the group into two rows of about equal width
set cells {}
foreach {kind name count} $spare_contents {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 991 "Spares: no $name"
  }
  for { set k 0 } { $k < $count } { incr k } {
    lappend cells [list $kind$k $master]
  }
}
lappend cells [list tielo0 $tie_master] [list tielo1 $tie_master]
set total 0
foreach cell $cells {
  incr total [[lindex $cell 1] getWidth]
}
set halves {{} {}}
set width0 0
foreach cell $cells {
  if { $width0 < $total / 2 } {
    lset halves 0 [concat [lindex $halves 0] [list $cell]]
    incr width0 [[lindex $cell 1] getWidth]
  } else {
    lset halves 1 [concat [lindex $halves 1] [list $cell]]
  }
}
set ::spare_row_widths [list $width0 [expr { $total - $width0 }]]

# Find two neighbouring rows that take the group near a point
# Rows are cut round the macros, so a row and the one above it are looked up
# by both coordinates.
proc group_place { x y } {
  set row_widths $::spare_row_widths
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site_width [[[lindex $::spare_rows 0] getSite] getWidth]
  set xd [expr { round($x * $dbu) }]
  set yd [expr { round($y * $dbu) }]
  set nearest {}
  foreach row $::spare_rows {
    set rbox [$row getBBox]
    set distance [expr { abs(([$rbox yMin] + [$rbox yMax]) / 2 - $yd) }]
    if { $distance < 8 * $dbu && [$rbox xMin] < $xd + 10 * $dbu && [$rbox xMax] > $xd - 10 * $dbu } {
      lappend nearest [list $row $distance]
    }
  }
  foreach entry [lsort -integer -index 1 $nearest] {
    set row [lindex $entry 0]
    set aboves {}
    foreach other $::spare_rows {
      if { [[$other getBBox] yMin] == [[$row getBBox] yMax] } {
        lappend aboves $other
      }
    }
    set origin [[$row getBBox] xMin]
    for { set step 0 } { $step < 200 } { incr step } {
      foreach sign {1 -1} {
        set x0 [expr { $xd - [lindex $row_widths 0] / 2 + $sign * $step * $site_width }]
        set x0 [expr { $origin + (($x0 - $origin) / $site_width) * $site_width }]
        if { ![fits $row $x0 [lindex $row_widths 0]] } {
          continue
        }
        foreach above $aboves {
          if { [fits $above $x0 [lindex $row_widths 1]] } {
            return [list $row $above $x0]
          }
        }
      }
    }
  }
  return ""
}

# Place the groups
set group 0
set placed_cells 0
set area 0.0
set densities {}
foreach point $points {
  lassign $point x y a b kind
  set best ""
  foreach dx $shifts_x {
    foreach dy [expr { $kind == "edge" ? 0 : $shifts_y }] {
      set px [expr { $x + $dx }]
      set py [expr { $y + $dy }]
      if { $px < $a + 3.0 || $px > $b - 3.0 || $py < $core_y0 + 1.0 || $py > $core_y1 - 1.0 } {
        continue
      }
      set density [density_at $px $py]
      if { $best == "" || $density < [lindex $best 2] - 0.02 } {
        set best [list $px $py $density]
      }
    }
  }
  if { $best == "" } {
    continue
  }
  lassign $best px py density
  set spot [group_place $px $py]
  if { $spot == "" } {
    utl::warn FLW 992 [format "Spares: no room for a group near (%.1f, %.1f)" $px $py]
    continue
  }
  lassign $spot row above x0
  set prefix [format "spare_%02d" $group]
  set lo0 [odb::dbNet_create $block ${prefix}_lo0]
  set lo1 [odb::dbNet_create $block ${prefix}_lo1]
  foreach net [list $lo0 $lo1] {
    $net setSigType SIGNAL
  }
  foreach half [list 0 1] target [list $row $above] {
    set x $x0
    foreach cell [lindex $halves $half] {
      lassign $cell kind master
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [$target getOrient]
      $inst setLocation $x [[$target getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      set tie [expr { [string match flop* $kind] ? $lo0 : $lo1 }]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie
        } elseif { $kind == "tielo0" && [$iterm isOutputSignal] } {
          $iterm connect $lo0
        } elseif { $kind == "tielo1" && [$iterm isOutputSignal] } {
          $iterm connect $lo1
        }
      }
      if { ![string match flop* $kind] } {
        $inst setDoNotTouch 1
      }
      incr placed_cells
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
    lappend ::spare_fixed_in_row($target) [list $x0 $x]
  }
  $lo0 setDoNotTouch 1
  $lo1 setDoNotTouch 1
  lappend densities $density
  incr group
}
if { $group == 0 } {
  utl::error FLW 993 "Spares: no group placed"
}
global_connect
puts [format "Spares: %d groups, %d cells, %.1f um2, placed area around them %.2f to %.2f of the window" \
  $group $placed_cells $area [tcl::mathfunc::min {*}$densities] [tcl::mathfunc::max {*}$densities]]
