# Pinios-RRE hand-off views, committed and rebuilt
# make handoff writes them from the final layout into build/handoff, and make
# signoff runs it before the sign-off run.

[[rebuilt]]
committed = "views/rre.lef"
built = "build/handoff/rre.lef"

[[rebuilt]]
committed = "views/rre_slow.lib"
built = "build/handoff/rre_slow.lib"

[[rebuilt]]
committed = "views/rre_typical.lib"
built = "build/handoff/rre_typical.lib"

[[rebuilt]]
committed = "views/rre_fast.lib"
built = "build/handoff/rre_fast.lib"

[[rebuilt]]
committed = "views/rre_scan.txt"
built = "build/handoff/rre_scan.txt"

[[rebuilt]]
committed = "views/rre_test.txt"
built = "build/handoff/rre_test.txt"

# constraints of each mode and corner with the clock references resolved
[[rebuilt]]
committed = "views/rre_*.sdc"
built = "build/handoff/rre_*.sdc"
