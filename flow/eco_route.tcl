# Routing ECO after detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the nets and boxes of each marker from a router report
proc read_markers { report_file } {
  set markers {}
  set nets {}
  set instances {}
  set file [open $report_file]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets {}
      set instances {}
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        } elseif { [regexp {^inst:(.+)$} $source -> name] } {
          lappend instances $name
        }
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $x0 $y0 $x1 $y1 $layer $nets $instances]
    }
  }
  close $file
  return $markers
}

# Count the markers that the checker finds now
proc count_markers { report_file } {
  drt::check_drc -output_file $report_file
  return [llength [read_markers $report_file]]
}

# Collect the signal nets to route again
# Besides the nets named by a marker, every net on a pin of a marked instance
# within reach of the marker is taken, so that the router can also move the
# neighbours that hem the marked wire in at a macro edge.
proc touched_nets { markers reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer nets instances
    foreach name $nets {
      lappend names $name
    }
    set left [expr { round(($x0 - $reach) * $dbu) }]
    set bottom [expr { round(($y0 - $reach) * $dbu) }]
    set right [expr { round(($x1 + $reach) * $dbu) }]
    set top [expr { round(($y1 + $reach) * $dbu) }]
    foreach inst_name $instances {
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" } {
          continue
        }
        set box [$iterm getBBox]
        if { [$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top } {
          lappend names [$net getName]
        }
      }
    }
  }
  set touched {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend touched $net
    }
  }
  return $touched
}

# Mend thin hold on the extracted wires
# The repair on the global routes keeps 15 ps of hold margin, but a few short
# register paths read up to 13 ps worse once extracted (2.4 ps at sign-off).
# Raising the margin to 25 ps added 7,500 delay cells, so only the endpoints
# under the target on the extracted wires get one delay cell each, and only
# where their setup slack leaves room for it. An HB1xp67 that drives a macro's
# input (5 fF) takes about 85 ps at the slow corner, so a macro pin needs 100
# ps of room: with 40, one on the QP context's write enable turned 69 ps of
# setup slack into -16 ps (layout of commit ff2d9fc's RTL).
# The extraction is written and read back as SPEF, as in the final report:
# the extraction alone leaves the timer without the wires, and the ECO then
# read 244 ps of setup slack at that pin, where the final report read 69 ps
# before the cell.
set hold_target 10.0
set setup_room 40.0
set macro_setup_room 100.0
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
set hold_before [worst_slack -corner fast -min]
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                    -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin direction] != "input" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set room [expr { [[[$iterm getInst] getMaster] isBlock] ? $macro_setup_room : $setup_room }]
  if { [get_property $pin slack_max] < $room } {
    continue
  }
  lappend hold_pins $iterm
}
puts [format "Hold ECO: worst fast-corner hold %.1f ps on the extracted wires, %d endpoints under %.0f ps with setup room" \
  $hold_before [llength $hold_pins] $hold_target]

# Put a delay cell in front of each endpoint
# The cells already placed are locked while the new ones are legalized, so that
# no routed cell moves.
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $status in {PLACED FIRM} } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
global_route -start_incremental
set eco_nets {}
set index 0
foreach iterm $hold_pins {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set delay [odb::dbInst_create $block $delay_master hold_eco_$index]
  set delayed [odb::dbNet_create $block hold_eco_net_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $iterm connect $delayed
  lappend eco_nets $net $delayed
  incr index
}
global_connect
if { $index > 0 } {
  detailed_placement
}
foreach { inst status } $locked {
  $inst setPlacementStatus $status
}

# Route the changed nets again
foreach net $eco_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { $index > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_hold_route.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_eco.spef
}
puts [format "Hold ECO: %d delay cells, fast-corner hold %.1f ps, slow-corner setup %.1f ps on the extracted wires" \
  $index [worst_slack -corner fast -min] [worst_slack -corner slow -max]]

# Check the routed database
set check_file $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set markers [read_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
set before [count_markers $check_file]
puts "Routing ECO: [llength $markers] markers left by the router, $before found by the checker"

# Route the touched nets again, reaching further each round
set round 0
set count $before
foreach reach {0.0 1.0 3.0} {
  if { $count == 0 } {
    break
  }
  incr round
  set markers [read_markers $check_file]
  set nets [touched_nets $markers $reach]
  puts "Routing ECO: round $round, [llength $nets] nets within $reach um of [llength $markers] markers"

  # Remove their wires and update their global routes
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_$round.rpt -droute_end_iter 64 -verbose 1
  set count [count_markers $check_file]
  puts "Routing ECO: round $round left $count markers"
}

# Check the result
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log]
set routed [design_is_routed]
puts "Routing ECO: $before markers before, $count after, $antennas antenna nets, routed $routed"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
if { $count == 0 && $antennas == 0 && $routed } {
  puts "Routing ECO: clean"
}
