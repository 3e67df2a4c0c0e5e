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
# Spare flip-flops have their clock pin tied low and no clock.
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 && [string match spare_* [get_full_name [get_cells -of_objects $pin]]] } {
    continue
  }
  if { [get_name $clocks] != "clk" } {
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
  set latest($group) $latest_pin
  set range($group) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  set late_range($group) [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# Break the clock path of a pin into trunk, clock gate and local tree
# The walk goes from the pin towards the clock port and stops at the first
# trunk net, which carries the trunk rule and is no macro branch. The trunk
# part is the arrival at the pin that the trunk drives, the gate part is
# the delay through a clock gate, and the local tree (or a macro's branch)
# is the rest.
proc path_parts { pin_name } {
  set pin [get_pins $pin_name]
  set total [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  set load_arrival $total
  set trunk 0.0
  set gate 0.0
  set stages 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "Clock report: $pin_name has an unconnected clock path"
    }
    if { ([$net getNonDefaultRule] != "NULL" && ![string match clock_macro_* [$net getName]])
         || [llength [$net getBTerms]] > 0 } {
      set trunk $load_arrival
      break
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver $net_iterm
      }
    }
    if { $driver == "" } {
      error "Clock report: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input_name [expr { [string match ICG* $master] ? "CLK" : "A" }]
    set input [$inst findITerm $input_name]
    if { $input == "NULL" } {
      error "Clock report: $master on the clock path of $pin_name has no pin $input_name"
    }
    set input_arrival [get_property [get_pins [$inst getName]/$input_name] arrival_max_rise]
    if { [string match ICG* $master] } {
      set output_arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set gate [expr { $gate + $output_arrival - $input_arrival }]
    }
    set load_arrival $input_arrival
    set iterm $input
    incr stages
    if { $stages > 60 } {
      error "Clock report: no trunk within 60 stages of $pin_name"
    }
  }
  return [list $total $trunk $gate [expr { $total - $trunk - $gate }] $stages]
}

foreach group {registers macros} label {{local tree} {macro branch}} {
  lassign [path_parts $latest($group)] total trunk gate local stages
  puts [format "Clock report: %-5s latest %-8s %6.1f ps = trunk %6.1f + clock gate %5.1f + %s %6.1f ps (%d cells below the trunk)" \
    $corner [string range $group 0 end-1] $total $trunk $gate $label $local $stages]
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
