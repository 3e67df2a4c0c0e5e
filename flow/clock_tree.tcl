# Clock tree preparation

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Estimate clock wires on M5, which the tree mostly routes on
# The platform's clock value of 51 ohm/um is that of the lowest layers and
# makes the tree look half again as slow as it routes.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers and outside the skew limit. After the tree is built,
# each pin is fed from the trunk at a time that the skew limit allows
# (cts_repair.tcl).
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock"

# Move each clock gate to the middle of its registers
# Synthesis puts a gate beside its enable logic, which for the bank write
# buffers lies in the central column, up to 170 um from the channel that holds
# the registers. The gated tree would then start that far away.
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$load isInputSignal] } {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count > 0 } {
    $inst setLocation [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]
    incr moved
  }
}
puts "Clock tree: $moved clock gates moved to their registers"

# Size each clock gate by its registers
# Synthesis gives every gate an ICGx1_L, and the tree builder balances the
# rest of the clock to the slowest gated branch. With SLVT ICGx4 for a gate
# of over 12 registers and ICGx2 for the rest, the latest register came 13 ps
# earlier in the estimate after the tree on the placement of release 1.4.
set sized 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  set size [expr { $loads > 12 ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL" }]
  $inst swapMaster [[ord::get_db] findMaster $size]
  incr sized
}
puts "Clock tree: $sized clock gates sized by their loads"
