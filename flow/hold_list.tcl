# Thin hold endpoints at the fast corner

# Read the fast corner alone
# A session with the slow corner loaded too gives the fast view slow clock
# delays, and reads hold over 10 ps worse than sign-off at other endpoints
# than sign-off's worst, so the list comes from a session of its own.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_2_eco.odb

# Extract the wires and read them back as the final report does
# Timed straight after extraction, the scan paths read up to 16 ps of hold
# worse than from the written SPEF that sign-off's figures follow.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_hold.spef
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]

# List the endpoints under the target
set hold_target 15.0
set list_file $::env(RESULTS_DIR)/5_2_hold_pins.txt
set file [open $list_file w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target \
                    -group_path_count 20000 -endpoint_path_count 1] {
  puts $file [get_full_name [get_property $path_end endpoint]]
  incr count
}
close $file
puts [format "Hold list: worst fast-corner hold %.1f ps, %d endpoints under %.0f ps" \
  [worst_slack -min] $count $hold_target]
