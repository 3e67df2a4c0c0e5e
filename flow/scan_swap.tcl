# Scan flop swap

# The kit's SDFH has no reset pin and only QN, like DFFHQN, so the swap keeps every
# functional connection. scan_replace fails on this kit, so the swap is done in odb.
set db [ord::get_db]
set block [ord::get_db_block]

# Find the registers on clk
# The TAP registers run on tck and the port reset synchronizers use flops with an
# asynchronous reset, so neither is a DFFHQN on clk and both stay out of the chains.
set scan_clock [get_clocks clk]
if { [llength $scan_clock] != 1 } {
  utl::error FLW 911 "Scan swap: clock clk is not defined"
}
set flops {}
set others 0
foreach cell [all_registers -clock $scan_clock -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    lappend flops $inst
  } elseif { [[$inst getMaster] getType] != "BLOCK" } {
    incr others
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 912 "Scan swap: no DFFHQN flip-flops on clk"
}

# Replace each flop with its scan twin
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH twin_name
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 913 "Scan swap: no scan twin $twin_name for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# Read the constraints again
# Exceptions that name a swapped flop lost it with the old instance.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

puts "Scan swap: $swapped flip-flops on clk now SDFH, $others other registers on clk left as they are"
