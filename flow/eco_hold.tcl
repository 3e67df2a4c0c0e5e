# Hold ECO from the fast corner's own list

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Take the listed endpoints that have setup room
# The routing ECO's own repair judges hold in a session with both corners,
# which misses some of the endpoints that the fast corner alone reads
# thinnest, the write data pins of the reorder buffer macros among them.
# A macro pin needs 100 ps of room, and the extraction is read back as SPEF,
# as in the routing ECO.
set setup_room 40.0
set macro_setup_room 100.0
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
set hold_pins {}
set file [open $::env(RESULTS_DIR)/5_2_hold_pins.txt]
while { [gets $file name] >= 0 } {
  set pin [get_pins $name]
  if { [get_property $pin direction] != "input" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set room [expr { [[[$iterm getInst] getMaster] isBlock] ? $macro_setup_room : $setup_room }]
  if { [get_property $pin slack_max] < $room } {
    continue
  }
  lappend hold_pins $iterm
}
close $file
puts "Hold ECO: [llength $hold_pins] listed endpoints with setup room"

# Put a delay cell in front of each endpoint
# The cells already placed are locked while the new ones are legalized, so that
# no routed cell moves.
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $status in {PLACED FIRM} } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
global_route -start_incremental
set eco_nets {}
set index 0
foreach iterm $hold_pins {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set delay [odb::dbInst_create $block $delay_master hold_fast_$index]
  set delayed [odb::dbNet_create $block hold_fast_net_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $iterm connect $delayed
  lappend eco_nets $net $delayed
  incr index
}
global_connect
if { $index > 0 } {
  detailed_placement
}
foreach { inst status } $locked {
  $inst setPlacementStatus $status
}

# Route the changed nets again
foreach net $eco_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { $index > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_hold_fast_route.rpt -droute_end_iter 64 -verbose 1
}

# Check the result
drt::check_drc -output_file $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt
set markers 0
set report [open $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt]
while { [gets $report line] >= 0 } {
  if { [regexp {bbox = } $line] } {
    incr markers
  }
}
close $report
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_hold_antennas.log]
set routed [design_is_routed]
puts "Hold ECO: $index delay cells, $markers markers, $antennas antenna nets, routed $routed"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_hold.odb
if { $markers == 0 && $antennas == 0 && $routed } {
  puts "Hold ECO: clean"
}
