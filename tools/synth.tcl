# Synthesis of the engine

lassign $argv out_dir threads
puts "synthesis: writing to $out_dir with $threads threads"
set_thread_count $threads

# read the libraries in the order given, which sets the units
foreach library [lrange $argv 2 end] {
  read_liberty $library
}

# Bar the cells that the layout flow bars, and DFFHQx4, which has no scan
# twin. The flow swaps every DFFHQN for its scan version after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Keep every register of the source with its own polarity, so that the
# register-level checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources, package first
set sources [lsort [glob rtl/*.sv]]
set package rtl/rre_pkg.sv
set sources [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]
read_rtl -top rre {*}$sources
link_design rre

# Keep the clock gates of the source, also one that the logic holds open.
set clock_gates [get_cells -hierarchical *u_icg*]
puts "synthesis: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# build
synthesize -stages $out_dir/stages

# write
write_netlist $out_dir/rre.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
report_checks -path_count 200 -group_path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 -group_path_count 10 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# report the worst path into each unit
set units {
  u_intake u_rotator u_segmenter u_mbist u_tap
  u_core.u_fetch_issue u_core.u_tag_alloc u_core.u_lists u_core.u_tag_state
  u_core.u_fill u_core.u_rob u_core.u_scheduler u_core.u_drain
}
report_checks -to [get_cells [lindex $units 0].*] > $out_dir/units.txt
foreach unit [lrange $units 1 end] {
  report_checks -to [get_cells $unit.*] >> $out_dir/units.txt
}
puts "synthesis: done"
