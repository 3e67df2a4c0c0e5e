# Hand-off constraints against the netlist

source [file join [file dirname [info script]] handoff_cells.tcl]
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_CHECK_SDC)
set kind $::env(HANDOFF_CHECK_KIND)
set figures_file [file join $out work rre_${mode}_${corner}_$kind.slack]

# Read the hand-off netlist and parasitics
read_verilog [file join $out rre.v]
link_design rre
read_spef [file join $out rre_$corner.spef]

# Read the constraints, keeping every message
# The sign-off tool's SDC procedures in the project's constraints measure the
# tree only once it is marked as built. No command of the written constraints
# may name them.
puts "Hand-off: $mode $corner $kind constraints $sdc"
set faults {}
if { $kind == "written" } {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if { ![string match "#*" [string trim $line]] && [regexp {sdc\.tcl|mean_arrival|clock_arrival} $line] } {
      lappend faults "names the sign-off procedures: $line"
    }
  }
}
set ::clock_tree_built 1
if { [catch { with_output_to_variable messages { read_sdc $sdc } } result] } {
  append messages $result
}
lappend faults {*}[lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|Error}]
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    lappend faults "[get_name $clock] is not propagated"
  }
}
foreach fault $faults {
  puts "Hand-off: $mode $corner $kind: $fault"
}

# Record the worst slack of all paths and of the port paths
set figures [open $figures_file w]
puts $figures "read faults [llength $faults]"
foreach side {max min} check {setup hold} {
  foreach {group from to} [list all {} {} inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
    set options [list -path_delay $side -sort_by_slack]
    if { $from != "" } {
      lappend options -from $from
    }
    if { $to != "" } {
      lappend options -to $to
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if { $path == "" } {
      puts $figures "$check $group none"
    } else {
      puts $figures [format "%s %s %.3f" $check $group [get_property $path slack]]
    }
  }
}
close $figures
if { $kind != "written" } {
  puts "Hand-off: $mode $corner $kind done"
  exit 0
}

# Compare the written constraints with the project's
# Both name the same reference pin, so the figures agree to the rounding. A
# pin elsewhere in the tree moves port slack by several picoseconds, because
# the common part of its clock path with the register's changes.
set tolerance_ps 0.1
set file [open [file join $out work rre_${mode}_${corner}_project.slack]]
set project [split [string trim [read $file]] "\n"]
close $file
set file [open $figures_file]
set written [split [string trim [read $file]] "\n"]
close $file
if { [llength $project] != [llength $written] } {
  error "the project's and the written figures differ in number"
}
set failures 0
foreach project_line $project written_line $written {
  lassign $project_line check group project_value
  lassign $written_line written_check written_group written_value
  if { $written_check != $check || $written_group != $group } {
    error "figure $check $group of the project's constraints stands against $written_check $written_group"
  }
  if { $check == "read" } {
    if { $project_value != 0 || $written_value != 0 } {
      puts "Hand-off: $mode $corner read with $project_value faults in the project's and $written_value in the written constraints"
      incr failures
    }
    continue
  }
  if { $project_value == "none" || $written_value == "none" } {
    if { $project_value != $written_value } {
      puts "Hand-off: $mode $corner $check $group is timed under one of the two alone"
      incr failures
    }
    continue
  }
  set difference [expr { $written_value - $project_value }]
  set verdict ""
  if { abs($difference) > $tolerance_ps } {
    set verdict " over $tolerance_ps"
    incr failures
  }
  puts [format "Hand-off: %-6s %-7s %-5s %-7s project %8.2f written %8.2f diff %5.2f%s" \
    $mode $corner $check $group $project_value $written_value $difference $verdict]
}
if { $failures } {
  puts "Hand-off: $mode $corner constraints check FAIL"
  exit 1
}
puts "Hand-off: $mode $corner constraints check pass"
