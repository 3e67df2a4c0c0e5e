# Hand-off views of one corner

set out $::env(HANDOFF_DIR)
set work [file join $out work]
puts "Hand-off: $::env(HANDOFF_CORNER) corner"
source [file join [file dirname [info script]] handoff_cells.tcl]
read_db $::env(HANDOFF_ODB)

# Extract the wires
# The kit's rules hold one RC corner, so the three corners' files differ only
# in the last digits. The via resistances are those stored in the database.
puts "Hand-off: extracting the $corner parasitics"
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $out rre_$corner.spef]
read_spef [file join $out rre_$corner.spef]

# Time the block as built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
puts "Hand-off: timing model at the $corner corner"
set raw_model [file join $work rre_$corner.raw.lib]
write_timing_model -library_name rre_$corner $raw_model

# Title the model
# Comment lines of the writer are dropped, so that a rebuild with another
# version of the writer compares on the figures alone.
set input [open $raw_model]
set output [open [file join $out rre_$corner.lib] w]
puts $output "/* Timing model of rre at the $corner corner ($corner_code), written by make handoff"
puts $output "   (scripts/handoff_views.tcl) from the final layout and constraints/func.sdc without"
puts $output "   its drivers. Arcs leave out OCV, which the top level applies. Setup and hold checks"
puts $output "   include the block's own 5% derate. Do not edit. */"
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*/\*.*\*/\s*$} $line] } {
    continue
  }
  puts $output $line
}
close $input
close $output

# Time the resets against their clock, as the model does
# Their release is synchronized inside, so they keep no hold check.
unset_path_exceptions -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Probe every data port of the layout
# Each port gets a zero delay against its clock, no uncertainty and the
# constraints' output load, and the derates stay. scripts/handoff_model_check.tcl
# times the model under the same probe.
set_clock_uncertainty 0 [all_clocks]
set probe_load 4.0
set tck_ports {tms tdi trst_n tdo tdo_en}
set figures [open [file join $work rre_$corner.figures] w]
foreach clock [all_clocks] {
  puts $figures [format "period %s %.2f" [get_name $clock] [get_property $clock period]]
}
puts $figures "load $probe_load"
set probed_inputs {}
set probed_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if { $name in {clk tck scan_en} } {
    continue
  }
  set clock [expr { $name in $tck_ports ? "tck" : "clk" }]
  set direction [get_property $port direction]
  if { $direction == "input" } {
    set_input_delay 0 -clock $clock $port
    lappend probed_inputs $port
  } else {
    set_output_delay 0 -clock $clock $port
    set_load $probe_load $port
    lappend probed_outputs $port
  }
  puts $figures "port $name $direction $clock"
}

# Record slack from each input and arrival at each output
proc record { figures port kind side value } {
  puts $figures [format "%s %s %s %.2f" [get_name $port] $kind $side $value]
}
foreach port $probed_inputs {
  foreach side {max min} {
    set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
    if { $path != "" } {
      record $figures $port slack $side [get_property $path slack]
    }
  }
}
foreach port $probed_outputs {
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
    if { $path != "" } {
      record $figures $port arrival $side [get_property $path arrival]
    }
  }
}

# Probe scan_en last
# The constraints hold it at 0, so it is freed only once the other ports are
# done. Its setup and hold go into the scan description.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set period [get_property [get_clocks clk] period]
set setup_path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0]
set hold_path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
if { $setup_path == "" || $hold_path == "" } {
  error "scan_en reaches no timed pin"
}
puts $figures [format "scan_en setup %.2f" [expr { $period - [get_property $setup_path slack] }]]
puts $figures [format "scan_en hold %.2f" [expr { -[get_property $hold_path slack] }]]
close $figures
puts "Hand-off: probed [llength $probed_inputs] inputs and [llength $probed_outputs] outputs"
puts "Hand-off: $corner done"
