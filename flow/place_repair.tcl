# Setup repair after detailed placement

# Repair setup here, ahead of the clock tree, so that the tree starts from a placement
# that meets the period with ideal clocks. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
