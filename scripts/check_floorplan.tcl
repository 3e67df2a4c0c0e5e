# Floorplan and scan check

set layout_def [expr { [info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) :
  "build/flow/results/asap7/rre/base/3_place.def" }]
source [file join [file dirname [info script]] read_layout.tcl]

# Read the misses that signoff/pending lists
# A miss listed there under its item's name is reported but lets work land, as
# for sign-off's own checks. An item judged once for each macro is listed as
# item/instance, so that a miss at one macro does not hide a new one at
# another. The list is read from the checkout of this script.
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { ![file exists $pending_file] } {
  error "Floorplan check: no $pending_file"
}
set pending_items {}
set pending [open $pending_file]
while { [gets $pending line] >= 0 } {
  if { [regexp {^(\S+)\s} $line -> key] } {
    lappend pending_items $key
  }
}
close $pending

set failures 0
proc verdict { ok item text { where "" } } {
  set key [expr { $where == "" ? $item : "$item/$where" }]
  if { $ok } {
    puts [format "pass  %-18s %s" $item $text]
  } elseif { $key in $::pending_items } {
    puts [format "miss  %-18s %s (listed in signoff/pending)" $item $text]
  } else {
    puts [format "FAIL  %-18s %s" $item $text]
    incr ::failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Floorplan targets
set target_utilization 54.0
set utilization_band 4.0
set target_aspect 4.5
set aspect_band 0.1
set min_channel 18.0
set chain_count 8
set chain_spread 0.05
set m6_share 0.70
set halo [flow_setting MACRO_ROWS_HALO_X]

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr { $die_width / $die_height }]
verdict [expr { abs($aspect - $target_aspect) <= $aspect_band }] aspect \
  [format "die %.2f x %.2f um, %.2f:1 (target %.1f:1)" $die_width $die_height $aspect $target_aspect]
set margins [list [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]] \
  [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]
set margin_ok 1
foreach margin $margins {
  if { $margin < 0.5 || $margin > 1.5 } {
    set margin_ok 0
  }
}
verdict $margin_ok core_margin "core inset [join [lmap margin $margins { format %.2f $margin }] {, }] um from the die"

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
verdict [expr { $unplaced == 0 }] placed "$unplaced of [llength [$block getInsts]] instances unplaced"
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
verdict [expr { abs($utilization - $target_utilization) <= $utilization_band }] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%%)" \
    $utilization $cell_area $macro_area $core_area $target_utilization]

# Check the macros
set expected {fakeram_256x128 8 fakeregfile_128x64 1 fakeram_256x64 1 fakeram7_256x32 1}
foreach {master_name count} $expected {
  set found 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master_name } {
      incr found
    }
  }
  verdict [expr { $found == $count }] macro_count "$found of $count $master_name"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  verdict [expr { $orientation in {R0 MY} }] orientation "$name is $orientation"
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  verdict $inside inside_core "$name at ([um [$box xMin]], [um [$box yMin]])"
  verdict [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] macro_fixed \
    "$name is [$inst getPlacementStatus]"
}

# Check that no two macros overlap
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if { $first == $second || [$first getId] > [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "      [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
verdict [expr { $overlaps == 0 }] macro_overlap "$overlaps overlapping pairs"

# Check channels between neighbouring macros
# A gap holds rows, so it must take the tap rule, or be too narrow for any row.
set sorted [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $macros]
foreach left $sorted {
  set left_box [$left getBBox]
  set nearest ""
  foreach right $sorted {
    set right_box [$right getBBox]
    if { [$right_box xMin] < [$left_box xMax] || [$right_box yMax] <= [$left_box yMin]
         || [$right_box yMin] >= [$left_box yMax] } {
      continue
    }
    if { $nearest == "" || [$right_box xMin] < [[$nearest getBBox] xMin] } {
      set nearest $right
    }
  }
  if { $nearest == "" } {
    continue
  }
  set gap [um [expr { [[$nearest getBBox] xMin] - [$left_box xMax] }]]
  verdict [expr { $gap >= $min_channel || $gap < 2 * $halo }] channel \
    [format "%.2f um between %s and %s" $gap [$left getName] [$nearest getName]]
}

# Check that each macro's pins face a channel
# The macros have their pins on the west edge, east once mirrored.
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    set probe_left [$box xMax]
    set probe_right [expr { [$box xMax] + round($min_channel * $dbu) }]
  } else {
    set probe_left [expr { [$box xMin] - round($min_channel * $dbu) }]
    set probe_right [$box xMin]
  }
  set blocked [expr { $probe_left < [$core xMin] || $probe_right > [$core xMax] }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMax] > $probe_left && [$other_box xMin] < $probe_right
         && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
      set blocked 1
    }
  }
  verdict [expr { !$blocked }] pins_face_channel "[$inst getName] ([$inst getOrient])"
}

# Check the keep-outs
set halo_dbu [expr { round($halo * $dbu) }]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if { [$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu
         && [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu } {
      incr intruders
      break
    }
  }
}
verdict [expr { $intruders == 0 }] keep_out "$intruders cells within $halo um of a macro"
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if { [$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu
         && [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu } {
      incr bad_rows
      break
    }
  }
}
verdict [expr { $bad_rows == 0 }] row_cut "$bad_rows rows within $halo um of a macro"

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr open_supplies
      }
    }
  }
}
verdict [expr { $open_supplies == 0 }] supplies "$open_supplies supply pins without a supply net of their kind"

# Check pin sides by prefix
set side_errors 0
set side_counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    axi_* { set want north }
    rsp_* { set want south }
    req_* { set want west }
    default { set want east }
  }
  set side none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] >= [$die yMax] } {
        set side north
      } elseif { [$box yMin] <= [$die yMin] } {
        set side south
      } elseif { [$box xMin] <= [$die xMin] } {
        set side west
      } elseif { [$box xMax] >= [$die xMax] } {
        set side east
      }
    }
  }
  if { $side != $want } {
    if { $side_errors < 10 } {
      puts "      $name is on the $side edge, not $want"
    }
    incr side_errors
  } else {
    dict incr side_counts $side
  }
}
verdict [expr { $side_errors == 0 }] pin_sides "$side_errors misplaced; [dict get $side_counts north] north, [dict get $side_counts south] south, [dict get $side_counts west] west, [dict get $side_counts east] east"

# Check the routing layers
set max_layer [flow_setting MAX_ROUTING_LAYER]
verdict [expr { $max_layer == "M7" }] signal_layers "MAX_ROUTING_LAYER is $max_layer"
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$bterm getSigType] == "SIGNAL" && [[$box getTechLayer] getRoutingLevel] > $top_signal } {
        incr high_pins
      }
    }
  }
}
set high_wires 0
set foreign_power 0
foreach net [$block getNets] {
  set power [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_signal && !$power } {
        incr foreign_power
      }
    }
  }
  set wire [$net getWire]
  if { !$power && $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_signal } {
        incr high_wires
      }
    }
  }
}
verdict [expr { $high_pins == 0 && $high_wires == 0 }] signal_above_M7 "$high_pins pins and $high_wires wire shapes"
verdict [expr { $foreign_power == 0 }] M8_M9_power_only "$foreign_power special wires of signal nets above M7"

# Check the scan chains
# Chains are followed through buffers and inverters, which the repair steps may add.
proc loads_beyond_buffers { net } {
  set loads {}
  if { $net == "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name] } {
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] } {
          lappend loads {*}[loads_beyond_buffers [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Count the scan flops
# A free spare flip-flop (spare_*) has its clock pin on its group's tie net
# and is on no chain, so it is counted apart. A spare flip-flop that an ECO
# clocks is a scan flop like any other.
proc free_spare { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  return [expr { $net == "NULL" || [string match spare_* [$net getName]] }]
}

set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { [free_spare $inst] } {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set lengths {}
set chained 0
set chain_faults 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || $out_port == "NULL" } {
    verdict 0 scan_chain "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while { $length <= $scan_flops } {
    set next ""
    foreach load [loads_beyond_buffers $net] {
      if { [string match *dbITerm* $load] && [[$load getMTerm] getName] == "SI" } {
        set next [$load getInst]
      } elseif { [string match *dbBTerm* $load] && $load == $out_port } {
        set ended 1
      }
    }
    if { $ended || $next == "" } {
      break
    }
    if { [free_spare $next] } {
      verdict 0 scan_chain "chain $chain reaches free spare flop [$next getName]"
      incr chain_faults
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
  if { !$ended } {
    verdict 0 scan_chain "chain $chain stops after $length flops short of scan_out\[$chain\]"
    incr chain_faults
    continue
  }

  # A chain must not end on a flop that feeds one other register alone
  set others [lsearch -all -inline -not -exact [loads_beyond_buffers [[$last findITerm QN] getNet]] $out_port]
  set only [lindex $others 0]
  if { [llength $others] == 1 && [string match *dbITerm* $only] && [[$only getMTerm] getName] == "D" } {
    verdict 0 scan_chain_end "chain $chain ends on [$last getName], which feeds one register alone"
    incr chain_faults
  }
}
verdict [expr { $chain_faults == 0 && [llength $lengths] == $chain_count }] scan_chains \
  "[llength $lengths] chains of [join $lengths {, }] flops"
verdict [expr { $chained == $scan_flops }] scan_coverage \
  "$chained of $scan_flops scan flops on a chain, $spare_flops spare flops off the chains"
if { [llength $lengths] > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set mean [expr { double($chained) / [llength $lengths] }]
  verdict [expr { $mean > 0 && ($longest - $shortest) <= $chain_spread * $mean }] scan_balance \
    [format "lengths %d to %d, mean %.1f" $shortest $longest $mean]
}
set enable_faults 0
set enable_port [$block findBTerm scan_en]
set enable_loads [loads_beyond_buffers [$enable_port getNet]]
set enabled 0
set spares_enabled 0
foreach load $enable_loads {
  if { [string match *dbITerm* $load] && [[$load getMTerm] getName] == "SE"
       && [string match SDFH* [[[$load getInst] getMaster] getName]] } {
    if { [free_spare [$load getInst]] } {
      incr spares_enabled
    } else {
      incr enabled
    }
  }
}
verdict [expr { $enabled == $scan_flops && $spares_enabled == 0 }] scan_enable \
  "$enabled of $scan_flops scan flops and $spares_enabled spare flops on scan_en"

# Estimate the M6 demand over each ROB macro column
# Over a macro only M6 runs east-west. Each signal net whose pins lie on both sides of
# the column must cross it, and a macro pin counts where it lies. The router keeps
# back the share of M4 to M7 that the flow settings give, and the M6 power straps
# take their own share.
set m6_reserve [flow_setting UPPER_LAYER_ADJUSTMENT]
set m6 [$tech findLayer M6]
set m6_pitch [um [$m6 getPitch]]
set m6_spacing [um [$m6 getSpacing]]
set crossings {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
    } else {
      lappend xs [[$inst getBBox] xMin]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if { [llength $xs] > 1 } {
    lappend crossings [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
foreach inst [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $macros] {
  if { [[$inst getMaster] getName] != "fakeram_256x128" } {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set tracks [expr { int([um [$box getDY]] / $m6_pitch) }]
  set strap_tracks 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] == $m6 && [$wire xMin] <= $left && [$wire xMax] >= $right
             && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] } {
          incr strap_tracks [expr { int(ceil(([um [$wire getDY]] + $m6_spacing) / $m6_pitch)) }]
        }
      }
    }
  }
  set usable [expr { int(($tracks - $strap_tracks) * (1.0 - $m6_reserve)) }]
  set demand 0
  foreach span $crossings {
    if { [lindex $span 0] < $left && [lindex $span 1] > $right } {
      incr demand
    }
  }
  set share [expr { $usable > 0 ? double($demand) / $usable : 1.0 }]
  verdict [expr { $share <= $m6_share }] m6_demand \
    [format "%s: %d nets cross, %d of %d M6 tracks usable (%.0f%%, limit %.0f%%)" \
      [$inst getName] $demand $usable $tracks [expr { 100 * $share }] [expr { 100 * $m6_share }]] \
    [$inst getName]
}

if { $failures > 0 } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
