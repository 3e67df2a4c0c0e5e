# Global route settings of the router

# Set the layer capacities again, since this stage starts a new session
source $::env(FASTROUTE_TCL)

# Keep the clock trunk on M6 and M7
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
    incr trunk_nets
  }
}
puts "Global route: $trunk_nets clock trunk nets on M6 and M7"
