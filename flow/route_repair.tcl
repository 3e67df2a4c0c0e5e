# Repair on the global routes

# Read the constraints again on the global routes
# The port budgets count from the mean clock arrival, which the routes move by
# about 10 ps. Kept from the tree, it left a west input register 11 ps short
# of the hold margin at sign-off.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair slew, capacitance and fanout
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup, then hold with the kit's delay cells
# The stock repair of this stage runs after the platform's dont-use list is set
# again, so its hold repair strung chains of the smallest buffers. It is
# skipped (SKIP_INCREMENTAL_REPAIR) and done here as after the tree.
estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing_helper -hold
set_dont_use {HB*xp67_ASAP7_75t_*}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Report the result
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "Route repair: corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
