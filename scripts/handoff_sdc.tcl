# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] handoff_cells.tcl]
set out $::env(HANDOFF_DIR)
set work [file join $out work]
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_MODE_SDC)
read_db $::env(HANDOFF_ODB)
read_spef [file join $out rre_$corner.spef]

# Find the clock references of the mode constraints
# Every command that names the sign-off tool's SDC procedures must be one of
# these two forms, so that no call of them is left in the written file.
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set source_pattern {^source \S+/sdc\.tcl$}
set reference_pattern {^set (\w+) \[at_mean_arrival (\w+)\]$}
set references {}
set sourced 0
foreach line $lines {
  if { [regexp $source_pattern $line] } {
    incr sourced
  } elseif { [regexp $reference_pattern $line -> variable clock] } {
    dict set references $variable $clock
  } elseif { ![string match "#*" [string trim $line]] && [regexp {sdc\.tcl|mean_arrival|clock_arrival} $line] } {
    error "$source_sdc: cannot resolve '$line'"
  }
}
if { $sourced != 1 || [dict size $references] == 0 } {
  error "$source_sdc sources sdc.tcl $sourced times and takes [dict size $references] clock references"
}

# Time the mode with the port delays on the bare clocks
# Port delays do not move the clock arrival at the registers. The tree is
# built, so the clocks are propagated.
puts "Hand-off: $mode constraints at the $corner corner"
set bare_sdc [file join $work rre_${mode}_$corner.bare.sdc]
set bare [open $bare_sdc w]
foreach line $lines {
  if { [regexp $source_pattern $line] } {
    continue
  }
  if { [regexp $reference_pattern $line -> variable clock] } {
    set line "set $variable \[list -clock $clock\]"
  }
  puts $bare $line
}
close $bare
read_sdc $bare_sdc
set_propagated_clock [all_clocks]

# Choose the register nearest the mean clock arrival
# Each rising-edge register's clock pin counts with its arrival midway
# between early and late, and among equals the first by name is taken, as
# at_mean_arrival does in a session of one corner. Cells marked as macros
# are left out, but the kit's SRAM views carry no such mark, so in this tool
# their clock pins count too.
set chosen {}
foreach clock [lsort -unique [dict values $references]] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set pin_name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late] } {
      error "no rising edge of $clock reaches $pin_name"
    }
    lappend arrivals [list $pin_name [expr { ($early + $late) / 2.0 }]]
  }
  if { ![llength $arrivals] } {
    error "$clock reaches no register"
  }
  set mean [expr { [tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals] }]
  set ranked [lmap item $arrivals { list [lindex $item 0] [expr { abs([lindex $item 1] - $mean) }] }]
  lassign [lindex [lsort -real -index 1 [lsort -index 0 $ranked]] 0] pin offset
  dict set chosen $clock [list $pin $mean $offset]
  puts [format "Hand-off: %s %s %s: %d registers, mean arrival %.2f ps, %s %.3f ps from it" \
    $mode $corner $clock [llength $arrivals] $mean $pin $offset]
}

# Write the constraints with the references resolved
# at_mean_arrival also propagates every clock once the tree is built, so the
# written file does that itself.
set written_sdc [file join $out rre_${mode}_$corner.sdc]
set output [open $written_sdc w]
puts $output [lindex $lines 0]
puts $output "# Written by make handoff (scripts/handoff_sdc.tcl) from $source_sdc and the"
puts $output "# final layout at the $corner corner ($corner_code). Do not edit."
foreach line [lrange $lines 1 end] {
  if { [regexp $source_pattern $line] } {
    puts $output "# Each budget counts from the register clock pin nearest the mean arrival"
    puts $output "# at this corner, with the clocks propagated through the built tree."
    puts $output "set_propagated_clock \[all_clocks\]"
  } elseif { [regexp $reference_pattern $line -> variable clock] } {
    lassign [dict get $chosen $clock] pin mean offset
    puts $output [format "# %s: mean %.1f ps, this pin %.2f ps from it" $clock $mean $offset]
    puts $output "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  } else {
    puts $output $line
  }
}
close $output
puts "Hand-off: $mode $corner constraints in $written_sdc"
