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
