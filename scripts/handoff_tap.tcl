# TAP and memory test description
#
# usage: tclsh scripts/handoff_tap.tcl RTL_DIR INTERFACE_RST MBIST_SDC OUT_FILE

lassign $argv rtl_dir interface_file sdc_file out_file

proc slurp { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc find { pattern text what } {
  if { ![regexp -line -- $pattern $text -> value] } {
    error "$what not found"
  }
  return $value
}

# Read the instruction codes and register lengths of the TAP
set tap [slurp [file join $rtl_dir rre_tap.sv]]
set ir_length [expr { [find {logic \[([0-9]+):0\] instruction;} $tap "instruction register"] + 1 }]
foreach name {CAPTURE BYPASS MBIST_CONTROL MBIST_STATUS} {
  set code($name) [find "localparam logic \\\[[expr { $ir_length - 1 }]:0\\\] IR_$name = $ir_length'b(\[01\]+);" \
    $tap "code of $name"]
}
set length(BYPASS) 1
set length(MBIST_CONTROL) 1
if { ![regexp {logic bypass_shift;} $tap] || ![regexp {logic control_shift;} $tap] } {
  error "BYPASS or MBIST_CONTROL is not a single bit"
}
set length(MBIST_STATUS) [expr { [find {logic \[([0-9]+):0\] status_shift;} $tap "status register"] + 1 }]

# Read the memory test's sequence lengths
set mbist [slurp [file join $rtl_dir rre_mbist.sv]]
foreach name {SETTLE_CYCLES DRAIN_CYCLES HOLD_CYCLES LAST_ELEMENT} {
  set value [find "localparam logic \\\[\[0-9\]+:0\\\] $name = \[0-9\]+'d(\[0-9\]+);" $mbist $name]
  set constant($name) [scan $value %d]
}
set words [expr { 2 ** ([find {logic \[([0-9]+):0\] address;} $mbist "address"] + 1) }]
set memories [find {localparam int MEMORY_COUNT = ([0-9]+);} [slurp [file join $rtl_dir rre_pkg.sv]] "MEMORY_COUNT"]
if { $length(MBIST_STATUS) != $memories + 1 } {
  error "MBIST_STATUS has $length(MBIST_STATUS) bits for $memories memories"
}

# Count the March C- accesses
# The first and last elements make one access a word, the four between them
# a read and a write.
set elements [expr { $constant(LAST_ELEMENT) + 1 }]
set march_cycles [expr { $words * (2 * $elements - 2) }]

# Count clk cycles from the start bit to done
# Three edges take the start bit through the two synchronizer stages and
# into the sequencer, one moves from settling to the march, one from the
# drain to the finish, and the hold ends one edge after its count.
set clk_cycles [expr { 3 + $constant(SETTLE_CYCLES) + 1 + $march_cycles + $constant(DRAIN_CYCLES) + 1 \
  + $constant(HOLD_CYCLES) + 1 }]

# Read the periods of the memory test mode
set sdc [slurp $sdc_file]
set clk_period [find {^set clk_period ([0-9.]+)} $sdc "clk period"]
set tck_period [find {^create_clock -name tck -period ([0-9.]+)} $sdc "tck period"]
set wait_tck [expr { int(ceil($clk_cycles * $clk_period / $tck_period)) + 2 }]

# Check the interface document against the RTL
set interface [slurp $interface_file]
if { ![regexp {\nMemory test\n-+\n(.*?)\n[A-Z][^\n]*\n-+\n} $interface -> section] } {
  error "the interface document has no Memory test section"
}
if { [find {has a ([0-9]+)-bit instruction register, which captures 0b([01]+)} $section "instruction register"] != $ir_length
     || ![regexp "captures 0b$code(CAPTURE)\\." $section] } {
  error "the interface document's instruction register differs from the RTL"
}
foreach name {BYPASS MBIST_CONTROL MBIST_STATUS} {
  if { ![regexp "\\* - $name\\n\\s+- 0b$code($name)\[ ,\\n\]\[^*\]*- $length($name) bits?\[ ,:\\n\]" $section] } {
    error "the interface document's row of $name differs from the RTL (code $code($name), $length($name) bits)"
  }
}

# Take the fail bits' memories from the document
set fail_rows {}
set covered 0
foreach {row first last memory} [regexp -all -inline {\* - ([0-9]+)(?: to ([0-9]+))?\n\s+- ([^*]+?)\n(?=\s*(?:\*|\n|$))} $section] {
  if { $last == "" } {
    set last $first
  }
  lappend fail_rows [list $first $last [regsub -all {\s+} [string trim $memory] " "]]
  incr covered [expr { $last - $first + 1 }]
}
if { $covered != $memories } {
  error "the interface document's fail bits cover $covered memories, not $memories"
}

# Shift strings, one TMS or TDI value for each rising edge of tck
proc reversed { bits } {
  return [join [lreverse [split $bits ""]] ""]
}
proc ir_scan { code } {
  set length [string length $code]
  set tms "1100[string repeat 0 [expr { $length - 1 }]]110"
  set tdi "0000[reversed $code]00"
  return [list $tms $tdi]
}
proc dr_scan { length data } {
  set tms "100[string repeat 0 [expr { $length - 1 }]]110"
  set tdi "000[reversed $data]00"
  return [list $tms $tdi]
}

# Write the description
set output [open $out_file w]
puts $output "# TAP and memory test of rre, written by make handoff (scripts/handoff_tap.tcl) from the RTL"
puts $output "# and checked against the interface document's Memory test section. Do not edit."
puts $output "# Codes and data are written most significant bit first and shift in and out least"
puts $output "# significant bit first. Each tms and tdi string gives one value for each rising edge of"
puts $output "# tck, from Run-Test/Idle back to Run-Test/Idle. tdo changes on falling edges."
puts $output ""
puts $output [format "tap_clock tck %.1f MHz" [expr { 1e6 / $tck_period }]]
puts $output "tap_reset trst_n active_low at_least_tck_cycles 2"
puts $output "instruction_length $ir_length"
puts $output "instruction_capture $code(CAPTURE)"
puts $output "instruction_after_reset BYPASS"
foreach name {BYPASS MBIST_CONTROL MBIST_STATUS} {
  puts $output "instruction $name $code($name) data_length $length($name)"
}
puts $output "unused_codes select BYPASS"
puts $output "register MBIST_CONTROL bit 0 start, updated on the falling edge of tck in Update-DR"
puts $output "register MBIST_STATUS bit 0 done"
foreach row $fail_rows {
  lassign $row first last memory
  set bits [expr { $first == $last ? "bit $first" : "bits $first to $last" }]
  puts $output "register MBIST_STATUS $bits fail: $memory"
}
puts $output ""
puts $output "memory_test March C- on all $memories memories at once, over $words addresses"
puts $output "memory_test_clk_cycles $clk_cycles"
puts $output [format "memory_test_time_ns %.0f at clk %.3f ns" [expr { $clk_cycles * $clk_period / 1000.0 }] [expr { $clk_period / 1000.0 }]]
puts $output "memory_test_wait_tck_cycles $wait_tck"
puts $output ""
puts $output "# The clk cycles run from the falling edge of tck that sets the start bit to done, with"
puts $output "# the engine idle, scan_en at 0 and rst_n high. A busy engine first finishes the requests"
puts $output "# that it has taken, so poll done rather than rely on the count. The wait adds two tck"
puts $output "# cycles for the synchronizer that takes done into tck. Start is the rising edge of the"
puts $output "# start bit, so clear it first unless trst_n or Test-Logic-Reset has just done so."
set step 0
proc procedure { output what pair } {
  lassign $pair tms tdi
  puts $output "step [incr ::step] $what"
  puts $output "  tms $tms"
  puts $output "  tdi $tdi"
}
puts $output "step [incr step] reset: trst_n low for 2 tck cycles, or tms 11111, then tms 0 into Run-Test/Idle"
procedure $output "select MBIST_CONTROL" [ir_scan $code(MBIST_CONTROL)]
procedure $output "write start 0" [dr_scan $length(MBIST_CONTROL) 0]
procedure $output "write start 1" [dr_scan $length(MBIST_CONTROL) 1]
puts $output "step [incr step] wait in Run-Test/Idle for $wait_tck tck cycles, tms 0"
procedure $output "select MBIST_STATUS" [ir_scan $code(MBIST_STATUS)]
procedure $output "read MBIST_STATUS, done first on tdo" [dr_scan $length(MBIST_STATUS) [string repeat 0 $length(MBIST_STATUS)]]
puts $output "step [incr step] repeat the read until done is 1, then every fail bit must be 0"
close $output
puts "Hand-off: TAP and memory test description, $clk_cycles clk cycles, wait $wait_tck tck cycles"
