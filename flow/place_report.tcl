# Placement timing and congestion report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/3_place_paths.rpt
set report [open $report_file w]

# Report slack at both corners
foreach corner $::env(CORNERS) {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  puts $report [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
    $corner $setup $tns $hold]
}

# Count failing endpoints by unit
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
array set unit_count {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  if { ![regexp {^\\?(u_[a-z_]+(?:\.u_[a-z_0-9]+)?)} $pin -> unit] } {
    set unit "(top)"
  }
  incr unit_count($unit)
}
puts $report "\n[llength $ends] failing setup endpoints"
foreach unit [lsort [array names unit_count]] {
  puts $report [format "  %-28s %6d" $unit $unit_count($unit)]
}

# List the worst endpoints with their logic depth
# Depth counts the cells on the path, buffers included.
puts $report "\nworst setup endpoints"
puts $report [format "%9s %5s  %-64s %s" slack depth endpoint startpoint]
set worst [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach end $worst {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      lappend cells [file dirname [get_full_name $pin]]
    }
  }
  puts $report [format "%9.1f %5d  %-64s %s" [get_property $end slack] [llength [lsort -unique $cells]] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
close $report
puts "Place report: slack and paths in $report_file"

# Route globally and count overflow
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt \
  -allow_congestion -verbose
puts "Place report: done"
