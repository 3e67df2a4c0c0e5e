# Macro clocks and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf nets of the register tree
# A leaf net is driven by a clock buffer and reaches register clock pins. Only
# leaves that reach the clock port through buffers alone count, so that no
# macro is clocked behind a clock gate.
proc ungated { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk" } {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] } {
      if { [regexp {^BUF} $master_name] } {
        set driver [$iterm getInst]
      }
    } elseif { [regexp {^(SDFH|DFFH)} $master_name] && [[$iterm getMTerm] getName] == "CLK" } {
      incr registers
    }
  }
  if { $driver != "" && $registers > 0 && [ungated $net] } {
    lassign [$driver getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 971 "Clock repair: no leaf nets found in the register tree"
}

# Give each macro clock pin a leaf buffer of its own beside it
# The buffer hangs on the input net of the nearest leaf buffer of the register
# tree, so the macro sees the arrival of the registers at that depth. It is a
# BUFx12f whatever the leaf is: a BUFx4 copy took 60 ps into the 25 fF pin at
# the slow corner, against 21 to 27 ps for the tree's other stages, and made
# the macros the latest clock pins.
# Hanging the pin on a leaf net directly put up to 67 um of wire behind it. A macro
# clock pin loads 25 fF, so the tag table's read and write clocks on one shared
# buffer reached 73 ps of slew at the typical corner, over the 60 ps limit.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if { $macro_buffer == "NULL" } {
  utl::error FLW 972 "Clock repair: no BUFx12f_ASAP7_75t_SL"
}
foreach iterm $::macro_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    if { [$leaf_iterm isOutputSignal] } {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set pin_name [[$iterm getMTerm] getName]
  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_$pin_name
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$name]
  set offset [expr { [$inst getOrient] == "MY" ? round(2.5 * $dbu) : -round(2.5 * $dbu) }]
  $buffer setLocation [expr { round($pin_x) + $offset }] [expr { round($pin_y) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clock_macro_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock repair: %s/%s on a buffer beside the leaf %s, %.1f um from it" [$inst getName] $pin_name \
    [$leaf_buffer getName] [expr { double($best_distance) / $dbu }]]
}
global_connect

# Route the upper levels of the tree as a trunk at double width and spacing
# A trunk net drives only buffers of the tree, the leaf nets drive registers.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  set clock_port_net [expr { [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] == "clk" }]
  if { ([$net getSigType] != "CLOCK" && !$clock_port_net) || [llength [$net getITerms]] == 0 } {
    continue
  }
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set buffers_only 0
    }
  }
  if { $buffers_only } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Clock repair: $trunk_nets trunk nets at double width and spacing"

# Read the constraints again with the tree built
# The port budgets then count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
foreach corner $::env(CORNERS) {
  puts [format "Clock repair: corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Report the spread of the port registers about their mean arrival
set registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  lappend registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if { ![catch { get_cells -of_objects $pin } cell] && [llength $cell] == 1 } {
    lappend registers [get_full_name $cell]
  }
}
set arrivals {}
foreach name [lsort -unique $registers] {
  set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  if { [llength $clock_pin] == 1 && [get_name [get_property $clock_pin clocks]] == "clk" } {
    lappend arrivals [get_property $clock_pin arrival_max]
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
puts [format "Clock repair: %d port registers, mean arrival %.1f ps, from %+.1f to %+.1f ps about it" \
  [llength $arrivals] $mean [expr { [tcl::mathfunc::min {*}$arrivals] - $mean }] [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }]]
