# Timing model against the layout

set out $::env(HANDOFF_DIR)
set work [file join $out work]
set corner $::env(HANDOFF_CORNER)
set model [expr { [info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : [file join $out rre_$corner.lib] }]

# Differences up to this much are table interpolation
set tolerance_ps 2.0
set tolerance_share 0.005

# Read the layout's own figures
set file [open [file join $work rre_$corner.figures]]
set lines [split [string trim [read $file]] "\n"]
close $file
set ports {}
set layout {}
foreach line $lines {
  set fields [split $line]
  switch [lindex $fields 0] {
    period { dict set periods [lindex $fields 1] [lindex $fields 2] }
    load { set probe_load [lindex $fields 1] }
    port { lappend ports [lrange $fields 1 3] }
    scan_en { }
    default { dict set layout [lindex $fields 0] [lindex $fields 1],[lindex $fields 2] [lindex $fields 3] }
  }
}

# Put the model in a shell with the block's ports
puts "Hand-off: checking $model against the $corner layout"
read_liberty $model
read_verilog [file join $work rre_probe.v]
link_design rre_probe

# Probe the model as the layout was probed
# The model's arcs leave out OCV, so they get the specification's 5% here, as
# at the top level. Its checks already hold the block's derate.
dict for {name period} $periods {
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
foreach port $ports {
  lassign $port name direction clock
  if { $direction == "input" } {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
    set_load $probe_load [get_ports $name]
  }
}

# Compare every figure
set compared 0
set failures 0
set worst_difference 0.0
set worst_figure ""
set shown {req_valid axi_rvalid axi_rdata[0] rsp_credit tdi axi_arvalid req_ready rsp_valid rsp_data[0] tdo}
puts [format "Hand-off: %-7s %-14s %-16s %9s %9s %7s" $corner port figure model layout diff]
foreach port $ports {
  lassign $port name direction clock
  set period [dict get $periods $clock]
  foreach side {max min} {
    if { $direction == "input" } {
      set kind slack
      set path [lindex [find_timing_paths -from [get_ports $name] -path_delay $side] 0]
    } else {
      set kind arrival
      set path [lindex [find_timing_paths -to [get_ports $name] -path_delay $side] 0]
    }
    set in_layout [dict exists $layout $name $kind,$side]
    if { $path == "" && !$in_layout } {
      continue
    }
    if { $path == "" || !$in_layout } {
      puts "Hand-off: $corner $name $kind $side is timed in [expr { $in_layout ? "the layout" : "the model" }] alone"
      incr failures
      continue
    }
    set model_value [get_property $path $kind]
    set layout_value [dict get $layout $name $kind,$side]
    incr compared

    # Express each figure as the top level reads it
    if { $kind == "slack" } {
      set figure [expr { $side == "max" ? "setup" : "hold" }]
      set model_figure [expr { $side == "max" ? $period - $model_value : -$model_value }]
      set layout_figure [expr { $side == "max" ? $period - $layout_value : -$layout_value }]
    } else {
      set figure "clock-to-out $side"
      set model_figure $model_value
      set layout_figure $layout_value
    }
    set difference [expr { $model_figure - $layout_figure }]
    set limit [expr { max($tolerance_ps, $tolerance_share * abs($layout_figure)) }]
    if { abs($difference) > $limit } {
      incr failures
      puts [format "Hand-off: %-7s %-14s %-16s %9.1f %9.1f %7.1f over %.1f" $corner $name $figure \
        $model_figure $layout_figure $difference $limit]
    } elseif { $name in $shown } {
      puts [format "Hand-off: %-7s %-14s %-16s %9.1f %9.1f %7.1f" $corner $name $figure \
        $model_figure $layout_figure $difference]
    }
    if { abs($difference) > abs($worst_difference) } {
      set worst_difference $difference
      set worst_figure "$name $figure"
    }
  }
}

puts [format "Hand-off: %s model, %d figures compared, worst difference %.2f ps (%s), %d over the limit" \
  $corner $compared $worst_difference $worst_figure $failures]
if { $compared == 0 || $failures > 0 } {
  puts "Hand-off: $corner model check FAIL"
  exit 1
}
puts "Hand-off: $corner model check pass"
