# Hand-off abstract, netlists and scan chains

set out $::env(HANDOFF_DIR)
set work [file join $out work]
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Write the abstract with every used layer blocked
puts "Hand-off: abstract"
set raw_lef [file join $work rre.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

# Keep the blockages of the routing layers M1 to M8
# The writer also blocks the implant layers and M9. M9 holds nothing but the
# VDD and VSS straps, which are the power pins, so a blockage there would cover
# the pins that the chip's bumps land on. M8 carries the block's own straps,
# which are no pins, so it stays blocked.
set kept_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set input [open $raw_lef]
set output [open [file join $out rre.lef] w]
puts $output "# Abstract of rre, written by make handoff (scripts/handoff_layout.tcl) from the final layout."
puts $output "# Signal pins lie on M4 and M5 at the edges, power pins on M9. Do not edit."
set in_obstruction 0
set keep 1
while { [gets $input line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  if { $line == "  OBS" } {
    set in_obstruction 1
  } elseif { $in_obstruction && $line == "  END" } {
    set in_obstruction 0
    set keep 1
  } elseif { $in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
    set keep [expr { $layer in $kept_layers }]
  }
  if { $keep } {
    puts $output $line
  }
}
close $input
close $output

# Check the power pins against the M9 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $net == "NULL" || $bterm == "NULL" } {
    error "the supply net or pin $net_name is missing"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        incr straps
      }
    }
  }
  set pins 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M9" } {
        incr pins
      }
    }
  }
  if { $straps == 0 || $pins != $straps } {
    error "$net_name has $straps M9 straps but $pins M9 pin shapes"
  }
  puts "Hand-off: $net_name pin has its $straps M9 straps"
}

# Write the netlists
# The plain netlist leaves out the cells that hold no logic, and the one with
# supplies keeps every cell for layout-versus-schematic checks.
puts "Hand-off: netlists"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out rre.v]
write_verilog -include_pwr_gnd [file join $out rre_pg.v]

# Group the ports into buses
set widths {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
    if { [dict exists $widths $base] } {
      lassign [dict get $widths $base] direction high low
      dict set widths $base [list $direction [expr { max($high, $index) }] [expr { min($low, $index) }]]
    } else {
      dict set widths $base [list $direction $index $index]
    }
  } else {
    dict set widths $name [list $direction -1 -1]
  }
}

# Write a shell around the block for the model check
set names [lsort [dict keys $widths]]
set shell [open [file join $work rre_probe.v] w]
puts $shell "module rre_probe ([join $names {, }]);"
foreach name $names {
  lassign [dict get $widths $name] direction high low
  set range [expr { $high < 0 ? "" : "\[$high:$low\] " }]
  puts $shell "  $direction $range$name;"
}
puts $shell "  rre u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
puts $shell "endmodule"
close $shell

# Follow the scan path from a net to the next flop or scan output
# The path may pass buffers and inverters that repair put in. Every other
# load is functional and is left.
proc next_in_chain { net inverted } {
  set found {}
  set queue [list [list $net $inverted]]
  array set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net inverted
    if { [info exists seen([$net getId])] } {
      continue
    }
    set seen([$net getId]) 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst $inverted]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            set flip [regexp {^(INV|CKINV)} $master]
            lappend queue [list [$output getNet] [expr { $inverted ^ $flip }]]
          }
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    error "scan path from net [$net getName] reaches [llength $found] flops or ports"
  }
  return [lindex $found 0]
}

# Trace each chain from its scan input
puts "Hand-off: scan chains"
set chains {}
array set on_chain {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set members {}
  while { 1 } {
    lassign [next_in_chain $net $inverted] kind object inverted
    if { $kind == "port" } {
      break
    }
    if { [info exists on_chain([$object getName])] } {
      error "flop [$object getName] is reached twice"
    }
    set on_chain([$object getName]) 1
    lappend members [list [string map {\\ ""} [$object getName]] $inverted]
    set inverted [expr { !$inverted }]
    set net [[$object findITerm QN] getNet]
  }
  if { $object != "scan_out\[$chain\]" } {
    error "chain $chain ends at $object"
  }
  lappend chains [list $chain $members $inverted]
  puts "Hand-off: chain $chain has [llength $members] flops"
}

# Count the flops on no chain
set scan_flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # A spare flop that an ECO clocks has left its group's tie net and is scanned.
  set clock_net [expr { [regexp {^(DFF|SDF)} $master] ? [[$inst findITerm CLK] getNet] : "NULL" }]
  set free_spare [expr { $clock_net == "NULL" || [string match spare_* [$clock_net getName]] }]
  if { [string match spare_* [$inst getName]] && [regexp {^(DFF|SDF)} $master] && $free_spare } {
    if { [info exists on_chain([$inst getName])] } {
      error "spare flop [$inst getName] is on a chain"
    }
    lappend unscanned [list [$inst getName] $master]
  } elseif { [string match SDFH* $master] } {
    incr scan_flops
    if { ![info exists on_chain([$inst getName])] } {
      error "scan flop [$inst getName] is on no chain"
    }
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master] } {
    lappend unscanned [list [string map {\\ ""} [$inst getName]] $master]
  }
}

# Take the shift clock and port budget from the shift constraints
set file [open $::env(HANDOFF_SHIFT_SDC)]
set shift_sdc [read $file]
close $file
if { ![regexp -line {^set clk_period ([0-9.]+)} $shift_sdc -> shift_period]
     || ![regexp -line {^set scan_budget \[expr \{([0-9.]+) \* \$clk_period\}\]} $shift_sdc -> budget_share] } {
  error "the shift period or the scan budget is missing from $::env(HANDOFF_SHIFT_SDC)"
}

# Take the worst scan_en setup and hold of the slow and fast corners
set scan_en_setup 0.0
set scan_en_hold 0.0
foreach corner {slow fast} {
  set file [open [file join $work rre_$corner.figures]]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^scan_en (setup|hold) (\S+)$} $line -> check value] } {
      set scan_en_$check [expr { max([set scan_en_$check], $value) }]
    }
  }
  close $file
}

# Write the scan description
set description [open [file join $out rre_scan.txt] w]
puts $description "# Scan chains of rre, written by make handoff (scripts/handoff_layout.tcl) from the final layout."
puts $description "# Position 1 is the flop next to scan_in. A flop marked inverted holds the complement of"
puts $description "# the bit that entered at scan_in, because the scan flop has only an inverted output, and a"
puts $description "# chain whose scan_out is inverted returns each bit complemented. Names are the netlist's"
puts $description "# instance names without their escapes."
puts $description "# scan_en setup and hold are against the rising edge of clk at its port, the worst of the"
puts $description "# slow and fast corners. Do not edit."
puts $description ""
puts $description [format "shift_clock clk rising %.1f MHz" [expr { 1e6 / $shift_period }]]
puts $description "scan_enable scan_en active_high"
puts $description [format "scan_en_setup_ps %.0f" $scan_en_setup]
puts $description [format "scan_en_hold_ps %.0f" $scan_en_hold]
puts $description [format "scan_port_budget_ps %.0f" [expr { $budget_share * $shift_period }]]
puts $description "chains [llength $chains]"
puts $description "scan_flops $scan_flops"
puts $description "unscanned_flops [llength $unscanned]"
foreach flop [lsort -index 0 $unscanned] {
  puts $description "unscanned [join $flop { }]"
}
foreach chain $chains {
  lassign $chain index members out_inverted
  puts $description ""
  puts $description "chain $index"
  puts $description "scan_in scan_in\[$index\]"
  puts $description "scan_out scan_out\[$index\]"
  puts $description "length [llength $members]"
  puts $description "scan_out_inverted [expr { $out_inverted ? "yes" : "no" }]"
  set position 0
  foreach member $members {
    lassign $member name inverted
    puts $description "[incr position] $name [expr { $inverted ? "inverted" : "true" }]"
  }
  puts $description "end"
}
close $description
puts "Hand-off: [llength $chains] chains, $scan_flops scan flops, [llength $unscanned] flops unscanned"
puts "Hand-off: layout views done"
