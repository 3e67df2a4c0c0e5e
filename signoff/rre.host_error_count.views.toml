# Pinios-RRE release 1.6 hand-off views, committed and rebuilt
# make eco-handoff writes them from the ECO's final layout into
# build/handoff-host_error_count.

[[rebuilt]]
committed = "views/release-1.6/rre.lef"
built = "build/handoff-host_error_count/rre.lef"

[[rebuilt]]
committed = "views/release-1.6/rre_slow.lib"
built = "build/handoff-host_error_count/rre_slow.lib"

[[rebuilt]]
committed = "views/release-1.6/rre_typical.lib"
built = "build/handoff-host_error_count/rre_typical.lib"

[[rebuilt]]
committed = "views/release-1.6/rre_fast.lib"
built = "build/handoff-host_error_count/rre_fast.lib"

[[rebuilt]]
committed = "views/release-1.6/rre_scan.txt"
built = "build/handoff-host_error_count/rre_scan.txt"

[[rebuilt]]
committed = "views/release-1.6/rre_test.txt"
built = "build/handoff-host_error_count/rre_test.txt"

# constraints of each mode and corner with the clock references resolved
[[rebuilt]]
committed = "views/release-1.6/rre_*.sdc"
built = "build/handoff-host_error_count/rre_*.sdc"
