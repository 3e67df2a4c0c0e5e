# Clock report of the finished layout

# Read one corner with the extracted parasitics
set corner $::env(CLOCK_CORNER)
if { $corner == "typical" } {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} elseif { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
} elseif { $corner == "fast" } {
  set libraries $::env(FAST_LIB_FILES)
} else {
  error "Clock report: unknown corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints as sign-off does, with the tree built
# The written SDC of the flow names the slow library in its driving cells, so the
# project's own constraints are read instead.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Sort the clock pins of clk into registers, macros and clock gates
set groups(registers) {}
set groups(macros) {}
set groups(gates) {}
foreach pin [all_registers -clock_pins] {
  if { [get_name [get_property $pin clocks]] != "clk" } {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match fake* $master] } {
    lappend groups(macros) $pin
  } elseif { [string match ICG* $master] } {
    lappend groups(gates) $pin
  } else {
    lappend groups(registers) $pin
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $master] && [lsearch -exact $groups(gates) $pin] < 0
       && [get_name [get_property $pin clocks]] == "clk" } {
    lappend groups(gates) $pin
  }
}

# Report arrival and slew of each group
# Arrivals carry the late and early derates of the constraints.
foreach group {registers macros gates} {
  set late {}
  set early {}
  set worst_slew 0.0
  set worst_pin ""
  set latest_pin ""
  foreach pin $groups($group) {
    set arrival [get_property $pin arrival_max_rise]
    if { [llength $late] == 0 || $arrival > [tcl::mathfunc::max {*}$late] } {
      set latest_pin [get_full_name $pin]
    }
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { [llength $late] == 0 } {
    error "Clock report: no $group on clk"
  }
  puts [format "Clock report: %-5s %-9s %6d pins  early %6.1f ps  late %6.1f ps  slew %5.1f ps at %s" \
    $corner $group [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $worst_slew $worst_pin]
  puts "Clock report: $corner $group latest at $latest_pin"
  set range($group) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  set late_range($group) [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# Report insertion and skew with and without the clock gates
lassign $range(registers) register_early register_late
lassign $range(macros) macro_early macro_late
lassign $range(gates) gate_early gate_late
set sink_early [expr { min($register_early, $macro_early) }]
set sink_late [expr { max($register_late, $macro_late) }]
puts [format "Clock report: %-5s registers and macros  insertion %6.1f ps  skew %6.1f ps" \
  $corner $sink_late [expr { $sink_late - $sink_early }]]
# Report the spread of the late arrivals alone, as the metrics script does
lassign $late_range(registers) register_least register_most
lassign $late_range(macros) macro_least macro_most
set least [expr { min($register_least, $macro_least) }]
set most [expr { max($register_most, $macro_most) }]
puts [format "Clock report: %-5s late arrivals          from %6.1f to %6.1f ps, spread %6.1f ps (registers %6.1f to %6.1f ps)" \
  $corner $least $most [expr { $most - $least }] $register_least $register_most]
puts [format "Clock report: %-5s with clock gates      insertion %6.1f ps  skew %6.1f ps" \
  $corner [expr { max($sink_late, $gate_late) }] [expr { max($sink_late, $gate_late) - min($sink_early, $gate_early) }]]
puts "Clock report: done"
