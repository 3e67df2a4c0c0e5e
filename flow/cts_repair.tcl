# Macro clocks and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that a clock net reaches the clock port through buffers alone
# No macro is clocked behind a clock gate.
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

# Route the upper levels of the tree as a trunk at double width and spacing
# A trunk net drives only buffers of the tree and reaches the clock port
# through buffers alone, the leaf nets drive registers. The rule is given
# before the macro clocks are timed, because the estimate then prices the
# trunk on M6 and M7. Timed on M5, macro pins fed from the trunk came out up
# to 50 ps earlier once routed. The branches behind clock gates keep the
# default rule: with 600 gates they were 750 nets at double width on M6 and
# M7, where the buses cross the macros, and the router spent most of an hour
# on them.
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
  if { $buffers_only && [ungated $net] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Clock repair: $trunk_nets trunk nets at double width and spacing"

# Time the built tree
# The constraints are read again here, so the port budgets count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the trunk nets and the latest register
# A trunk net reaches the clock port through buffers alone and drives only
# buffers, so a macro clock can branch off it without slowing a leaf. The
# macro branches themselves are left out. Each entry holds the net, the
# arrival at its driver and the driver's location.
proc collect_trunks { } {
  set trunks {}
  set ::latest_register 0.0
  set ::latest_register_fast 0.0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" || [string match clock_macro_* [$net getName]] } {
      continue
    }
    set arrival ""
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if { [get_property $pin direction] == "output" } {
        set arrival [get_property $pin arrival_max_rise]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      } elseif { [get_property $pin is_register_clock] && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
        set ::latest_register [expr { max($::latest_register, [get_property $pin arrival_max_rise]) }]
        set ::latest_register_fast [expr { max($::latest_register_fast, [get_property $pin arrival_min_rise]) }]
      }
    }
    if { $arrival != "" && [$net getNonDefaultRule] != "NULL" && [ungated $net] } {
      lassign [$inst getLocation] x y
      lappend trunks [list $net $arrival $x $y]
    }
  }
  if { [llength $trunks] == 0 } {
    utl::error FLW 971 "Clock repair: no trunk nets found in the register tree"
  }
  return $trunks
}

# Schedule each macro clock pin as early as the skew limit allows
# An early SRAM clock covers most of the 50 ps hold time of its inputs, whose
# registers launch late, and gives the 218 ps read more of the period. Each
# pin aims at the latest register less the skew budget. The budget keeps 38 ps
# of the 80 ps limit, because the registers behind a tag's clock gate came out
# up to 32 ps later once routed, while the macro pins, fed from trunk nets,
# kept their time within 10 ps. With the chains of delay cells below, the
# routed spread came to 73.6 ps at the slow corner and 81.5 ps at the fast
# one for a budget of 42 ps (registers 17 ps later, macro pins 10 ps earlier
# than estimated), so the budget is now 32 ps.
# The same budget holds at the fast corner, measured on the early arrivals
# there (arrival_min_rise), since the delay cells speed up more from the slow
# corner to the fast one than the tree's wires do.
set skew_budget 32.0
set trunks [collect_trunks]
set floor [expr { $::latest_register - $skew_budget }]
set ::fast_floor [expr { $::latest_register_fast - $skew_budget }]
puts [format "Clock repair: latest register %.1f ps, macro pins not before %.1f ps (fast corner %.1f and %.1f ps)" \
  $::latest_register $floor $::latest_register_fast $::fast_floor]

# Find the cells of the macro clock branch
# Each pin gets a BUFx12f beside its trunk's driver, fed from the trunk through
# one delay cell, and a second BUFx12f beside the pin, which drives the pin
# alone. Without the second, the pins at the end of long branches had a slew
# of 95 to 263 ps at the typical corner, against 60 ps (layouts of commit
# ff2d9fc's RTL). The delay cells span about 10 to 60 ps at the slow corner, so the
# pin can meet the floor from a trunk net that passes near it.
set db [ord::get_db]
set pin_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_cells {}
foreach name {BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
              HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  set master [$db findMaster $name]
  if { $master == "NULL" || $pin_buffer == "NULL" } {
    utl::error FLW 972 "Clock repair: no $name or BUFx12f_ASAP7_75t_SL"
  }
  lappend delay_cells $master
}

# List the candidate trunks of a pin
# These are the four nearest trunk nets from which the pin can reach the floor:
# the delay cell and the two BUFx12f take 66 to 130 ps, the wire 0.2 ps a
# micron.
# They are taken within 60 um of the pin where there are any, since a long
# wire tracks the registers poorly from one corner to the other. A trunk that
# is early gets a chain of buffers ahead of the delay cell, so that the time
# is made up in cells beside the trunk's driver and not in wire.
# With four levels in the register tree the trunks near the macros came at
# 153 and 270 ps for a floor of 287 ps, and without the chain the pins were
# hung on wires of 180 to 260 um: bank 3's west macro was timed at 354.9 ps,
# and its write data missed hold at the fast corner by 9.7 ps, with 116 ps of
# wire delay behind its buffer (layout of commit ff2d9fc).
# The chain is made of SLVT BUFx2, about 20 ps each at the slow corner, and
# aims to bring the pin 10 ps before the floor with the fastest delay cell,
# so that the delay cells tried below span the floor. The next shorter chain
# is tried too, since long wires came up to 20 ps slower than their estimate.
# A chain of the kit's HB delay cells keeps 0.51 of its delay at the fast
# corner, where the tree's BUFx16f keep 0.65 and its wires all, so a pin fed
# through one had to come late at the slow corner to stay in time at the
# fast one: bank 3's macros, fed from the root net through 230 ps of HB
# cells, were timed 52 ps after their floor. BUFx2 keep 0.62, and the same
# pins came 28 ps after it. Every delay cell is tried on each chain.
proc pad_chain { deficit } {
  set target [expr { $deficit - 10.0 }]
  set chains {}
  for { set count 0 } { $count <= 12 } { incr count } {
    set total [expr { 20.0 * $count }]
    if { $total <= $deficit + 5.0 } {
      lappend chains [list $total [lrepeat $count BUFx2_ASAP7_75t_SL]]
    }
  }
  set best 0
  for { set i 0 } { $i < [llength $chains] } { incr i } {
    if { abs([lindex $chains $i 0] - $target) < abs([lindex $chains $best 0] - $target) } {
      set best $i
    }
  }
  set result [list [lindex $chains $best 1]]
  if { $best > 0 } {
    lappend result [lindex $chains [expr { $best - 1 }] 1]
  }
  return $result
}

proc trunk_candidates { trunks pin_x pin_y floor delay_cells } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach reach {60 120 500} {
    set near {}
    foreach trunk $trunks {
      lassign $trunk net arrival x y
      set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]
      set deficit [expr { $floor - ($arrival + 66.0 + 0.2 * $distance) }]
      if { $distance <= $reach && $deficit >= -5.0 } {
        lappend near [list $net $distance [pad_chain $deficit]]
      }
    }
    if { [llength $near] > 0 } {
      break
    }
  }
  set candidates {}
  foreach trunk [lrange [lsort -real -index 1 $near] 0 3] {
    lassign $trunk net distance chains
    foreach pads $chains {
      foreach master $delay_cells {
        lappend candidates [list $net $distance $master $pads]
      }
    }
  }
  return $candidates
}

set macros {}
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates [trunk_candidates $trunks $pin_x $pin_y $floor $delay_cells]
  # Fall back on the four nearest trunks
  # Between two levels of the register tree a pin can find no trunk in its
  # window, as the tag table's neighbour did once the line state shrank (153
  # and 270 ps trunks for a floor of 287 ps). The timing below then keeps the
  # candidate that comes in time, or else the latest.
  if { [llength $candidates] == 0 } {
    set near {}
    foreach trunk $trunks {
      lassign $trunk net arrival x y
      lappend near [list $net [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]]
    }
    foreach trunk [lrange [lsort -real -index 1 $near] 0 3] {
      lassign $trunk net distance
      foreach master $delay_cells {
        lappend candidates [list $net $distance $master {}]
      }
    }
    puts "Clock repair: no trunk in the window of [[$iterm getInst] getName], trying the four nearest"
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 973 "Clock repair: no trunk net reaches [[$iterm getInst] getName] in time"
  }

  # Create the branch
  # The delay cell and the BUFx12f will stand beside the driver of their
  # trunk, so that the trunk takes one more input and no wire, and its
  # registers keep their time. Hung from trunks by wires of 100 to 260 um, the
  # branches had made the latest register 37 ps later. The BUFx12f drives the
  # wire to the pin, at double width on M6 and M7, where the estimate prices
  # it as routed. Priced on M5, such wires came out up to 33 ps faster once
  # routed. With the BUFx12f beside the pin instead, the delay cell drove that
  # wire: an HB1xp67 over 51 um brought the QP context's pin to 388.8 ps once
  # routed, 50 ps after its estimate (layout of commit fd79271).
  set inst [$iterm getInst]
  set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_[[$iterm getMTerm] getName]
  set x [expr { round($pin_x) + ([$inst getOrient] == "MY" ? round(2.5 * $dbu) : -round(2.5 * $dbu)) }]
  set y [expr { round($pin_y) }]
  set delay [odb::dbInst_create $block [lindex $delay_cells 0] clock_macro_delay_$name]
  set buffer [odb::dbInst_create $block $pin_buffer clock_macro_$name]
  set pin_driver [odb::dbInst_create $block $pin_buffer clock_macro_pin_$name]
  $delay setLocation $x $y
  $buffer setLocation $x $y
  $pin_driver setLocation $x $y
  $delay setPlacementStatus PLACED
  $buffer setPlacementStatus PLACED
  $pin_driver setPlacementStatus PLACED
  set middle [odb::dbNet_create $block clock_macro_delay_net_$name]
  set net [odb::dbNet_create $block clock_macro_net_$name]
  set pin_net [odb::dbNet_create $block clock_macro_pin_net_$name]
  $middle setSigType CLOCK
  $net setSigType CLOCK
  $pin_net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  [$delay findITerm Y] connect $middle
  [$buffer findITerm A] connect $middle
  [$buffer findITerm Y] connect $net
  [$pin_driver findITerm A] connect $net
  [$pin_driver findITerm Y] connect $pin_net
  $iterm connect $pin_net
  lappend macros [list $iterm $delay $candidates]
}

# Feed a branch from a trunk through a delay cell beside the trunk's driver
# The chain of delay cells that a candidate asks for is made again on each
# trial, from the trunk to the delay cell.
set ::pad_serial 0
proc hang_branch { delay trunk master pads } {
  set block [ord::get_db_block]
  $delay swapMaster $master
  if { [[$delay findITerm A] getNet] != "NULL" } {
    [$delay findITerm A] disconnect
  }
  if { [info exists ::branch_pads($delay)] } {
    foreach {pad net} $::branch_pads($delay) {
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
    }
  }
  set ::branch_pads($delay) {}
  foreach iterm [$trunk getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set feed $trunk
  foreach name $pads {
    set pad_master [[ord::get_db] findMaster $name]
    if { $pad_master == "NULL" } {
      utl::error FLW 974 "Clock repair: no $name"
    }
    incr ::pad_serial
    set pad [odb::dbInst_create $block $pad_master clock_macro_pad_$::pad_serial]
    set net [odb::dbNet_create $block clock_macro_pad_net_$::pad_serial]
    $net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    lappend ::branch_pads($delay) $pad $net
    set feed $net
  }
  [$delay findITerm A] connect $feed
  $delay setLocation $x $y
  foreach iterm [[[$delay findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      [$iterm getInst] setLocation $x $y
    }
  }
}

# Time every candidate and keep the best
# Wire delay grows faster than its length, so each pin is timed on each of its
# candidates in turn rather than predicted. The pins are tried together, one
# candidate each. A second round keeps each pin's trunk and tries the delay
# cells again, since the trunks then carry their final branches.
proc choose_branches { macros floor } {
  set trials 0
  foreach macro $macros {
    set trials [expr { max($trials, [llength [lindex $macro 2]]) }]
  }
  for { set trial 0 } { $trial < $trials } { incr trial } {
    foreach macro $macros {
      lassign $macro iterm delay candidates
      if { $trial < [llength $candidates] } {
        lassign [lindex $candidates $trial] trunk distance master pads
        hang_branch $delay $trunk $master $pads
      }
    }
    estimate_parasitics -placement
    foreach macro $macros {
      lassign $macro iterm delay candidates
      if { $trial < [llength $candidates] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set timed($iterm,$trial) [get_property $pin arrival_max_rise]
        set timed_fast($iterm,$trial) [get_property $pin arrival_min_rise]
      }
    }
  }

  # A pin may come up to 5 ps before the floor at either corner. Of those in
  # time at both, the earliest is kept, by the sum of its lateness at the two
  # corners, each micron of trunk wire counted as 0.3 ps later. Where none is
  # in time, the candidate whose earlier corner is the least early is kept.
  set chosen {}
  foreach macro $macros {
    lassign $macro iterm delay candidates
    set best ""
    set latest ""
    for { set trial 0 } { $trial < [llength $candidates] } { incr trial } {
      lassign [lindex $candidates $trial] trunk distance master pads
      set arrival $timed($iterm,$trial)
      set slow_late [expr { $arrival - $floor }]
      set fast_late [expr { $timed_fast($iterm,$trial) - $::fast_floor }]
      set cost [expr { $slow_late + $fast_late + 0.3 * $distance }]
      set margin [expr { min($slow_late, $fast_late) }]
      if { $margin >= -5.0 && ($best == "" || $cost < [lindex $best 5]) } {
        set best [list $trunk $distance $master $pads $arrival $cost]
      }
      if { $latest == "" || $margin > [lindex $latest 5] } {
        set latest [list $trunk $distance $master $pads $arrival $margin]
      }
    }
    if { $best == "" } {
      set best $latest
    }
    lassign $best trunk distance master pads arrival
    hang_branch $delay $trunk $master $pads
    lappend chosen [list $iterm $delay $trunk $distance $master $pads $arrival]
  }
  return $chosen
}
set chosen [choose_branches $macros $floor]

# Choose again with the branches on the trunk
# The floor follows the latest register, which the branches make later, and
# the trunks are timed with their branches. A third round keeps each pin's
# trunk and tries the delay cells alone.
estimate_parasitics -placement
set trunks [collect_trunks]
set floor [expr { $::latest_register - $skew_budget }]
set ::fast_floor [expr { $::latest_register_fast - $skew_budget }]
puts [format "Clock repair: with the branches, latest register %.1f ps, macro pins not before %.1f ps (fast corner %.1f and %.1f ps)" \
  $::latest_register $floor $::latest_register_fast $::fast_floor]
set macros {}
foreach branch $chosen {
  lassign $branch iterm delay trunk distance master pads
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates [trunk_candidates $trunks $pin_x $pin_y $floor $delay_cells]
  if { [llength $candidates] == 0 } {
    foreach master $delay_cells {
      lappend candidates [list $trunk $distance $master $pads]
    }
  }
  lappend macros [list $iterm $delay $candidates]
}
set chosen [choose_branches $macros $floor]
set macros {}
foreach branch $chosen {
  lassign $branch iterm delay trunk distance master pads
  set candidates {}
  foreach master $delay_cells {
    lappend candidates [list $trunk $distance $master $pads]
  }
  lappend macros [list $iterm $delay $candidates]
}
foreach branch [choose_branches $macros $floor] {
  lassign $branch iterm delay trunk distance master pads arrival
  puts [format "Clock repair: %s/%s on %s through %s, %.1f um away, timed at %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$trunk getName] [join [concat $pads [$master getName]] " and "] \
    $distance $arrival]
}
global_connect
estimate_parasitics -placement
collect_trunks
set earliest ""
foreach macro $macros {
  lassign $macro iterm
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if { $earliest == "" || $arrival < $earliest } {
    set earliest $arrival
  }
}
puts [format "Clock repair: macro pins from %.1f ps, latest register %.1f ps, %.1f ps apart" \
  $earliest $::latest_register [expr { $::latest_register - $earliest }]]

# Report the tree before repair
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Order the scan chains by leaf net before hold repair
source $::env(SCAN_REORDER_TCL)

# Repair setup, then hold, at both corners
# The platform bars the kit's delay cells (HB*xp67) from every repair. Hold
# repair alone gets them here, because one HB4xp67 holds a path as long as two
# or three of the smallest buffers.
repair_timing_helper -setup
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing_helper -hold
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
foreach corner $::env(CORNERS) {
  puts [format "Clock repair: corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Report the spread of the port registers about their mean arrival
# Only the data ports count. Scan enable and the resets reach every register.
set registers {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" {axi_* rsp_* req_*}] -endpoints_only] {
  lappend registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {axi_* rsp_* req_*}] -startpoints_only] {
  if { ![catch { get_cells -of_objects $pin } cell] && [llength $cell] == 1 } {
    lappend registers [get_full_name $cell]
  }
}
set arrivals {}
foreach name [lsort -unique $registers] {
  set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  if { [llength $clock_pin] == 1 && [get_name [get_property $clock_pin clocks]] == "clk" } {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
puts [format "Clock repair: %d port registers, mean arrival %.1f ps, from %+.1f to %+.1f ps about it" \
  [llength $arrivals] $mean [expr { [tcl::mathfunc::min {*}$arrivals] - $mean }] [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }]]
