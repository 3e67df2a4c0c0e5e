# Planted faults of the host error count ECO and the checks that catch them
# The design faults of the base are patched into the ECO's copy of the RTL
# and bench, since that copy is what this configuration judges. The faults
# in the project's scripts take the ECO's own netlists where it has them.

# Fill and reorder buffer

# Only the sustained run checks that axi_rready stays high with interleaved
# completions.
[[fault]]
name = "write_buffer_one_beat"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/write_buffer_one_beat.patch"
fails = "bench:run/test=sustained"

# tests/faults/rready_one_beat_late.patch has no entry, since no run can
# catch it: the bank back-off keeps every write buffer at two beats or
# fewer, as the buffer model proves, so axi_rready never falls with either
# threshold.

# The bank's read assertion stops the run, and seven other runs as well.
[[fault]]
name = "backoff_one_beat_late"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/backoff_one_beat_late.patch"
fails = "bench:run/test=sustained"

# The head beat then leaves in 11 cycles, one register early.
[[fault]]
name = "valid_at_buffer_entry"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/valid_at_buffer_entry.patch"
fails = "bench:run/test=latency"

# Read order and scheduling

[[fault]]
name = "head_start_not_oldest"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/head_start_not_oldest.patch"
fails = "bench:run/test=random"

# A skipped beat then comes from whatever the rotator last held, a read-back or another QP's packet.
[[fault]]
name = "continued_skips_own_copy"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/continued_skips_own_copy.patch"
fails = "bench:run/test=random"

[[fault]]
name = "chain_waits_for_head"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/chain_waits_for_head.patch"
fails = "bench:run/test=resident"

[[fault]]
name = "oldest_picked_twice"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/oldest_picked_twice.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "head_tag_freed_early"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/head_tag_freed_early.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "error_survives_free"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/error_survives_free.patch"
fails = "bench:run/test=errors"

# Zero-length READs, MTU and host errors

[[fault]]
name = "zero_length_fetch"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/zero_length_fetch.patch"
fails = "bench:run/test=random"

[[fault]]
name = "mtu_from_context"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/mtu_from_context.patch"
fails = "bench:run/test=config"

[[fault]]
name = "host_error_dropped"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/host_error_dropped.patch"
fails = "bench:run/test=errors"

# Memory test

# The test then runs while the builder holds credits, and the engine stalls once they return.
[[fault]]
name = "test_clears_credit_count"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/test_clears_credit_count.patch"
fails = "bench:run/test=mbist"

# Resets

[[fault]]
name = "ready_during_reset"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/ready_during_reset.patch"
fails = "bench:run/test=reset,verilator+rand+reset+2,verilator+seed+2"

[[fault]]
name = "host_keeps_reads_over_reset"
build = "patch -s -p1 -d build/eco/host_error_count/copy < tests/faults/host_keeps_reads_over_reset.patch"
fails = "bench:run/test=reset,verilator+rand+reset+2,verilator+seed+2"

# Floorplan check on the placed layout

[[fault]]
name = "narrow_channel"
build = "python3 tests/faults/move_cells.py build/flow/results/asap7/rre/base/3_place.def --instances 'u_core[.]u_rob[.]u_rob_bank1[.]u_hi[.]u_macro' --by -4 0"
command = "LAYOUT_DEF=build/flow/results/asap7/rre/base/3_place.def openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL  channel"
needs = ["build/flow/results/asap7/rre/base/3_place.def"]

[[fault]]
name = "bank0_merged_centrally"
build = "python3 tests/faults/move_cells.py build/flow/results/asap7/rre/base/3_place.def --loads-of u_core.u_rob.u_rob_bank0.u_lo.u_macro:rd_out --loads-of u_core.u_rob.u_rob_bank0.u_hi.u_macro:rd_out --to 200 40"
command = "LAYOUT_DEF=build/flow/results/asap7/rre/base/3_place.def openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL  m6_demand"
needs = ["build/flow/results/asap7/rre/base/3_place.def"]

# Own scripts of make signoff

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/rewire_pin.py build/scripts-host_error_count/6_final.v 'u_core.u_drain.beat_data[0]' SE 0"
command = "make check-scan SCRIPTS_NETLIST=build/scripts-host_error_count/6_final.v"
says = "SCAN FAIL"
needs = ["build/scripts-host_error_count/6_final.v"]

[[fault]]
name = "ready_register_unreset"
build = "python3 tests/faults/rewire_pin.py build/eco/host_error_count/synth/rre.v u_intake.ready_register D QN"
command = "make check-reset SCRIPTS_NETLIST=build/eco/host_error_count/synth/rre.v"
says = "reset x: FAIL req_ready is x"
needs = ["build/eco/host_error_count/synth/rre.v"]

[[fault]]
name = "slvt_everywhere"
build = "sed -i -e 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/flow/results/asap7/rre/base/3_place.def"
command = "tests/faults/metrics_against_pending.sh build/flow/results/asap7/rre/base/3_place.def"
says = "FAIL slvt_share misses"
needs = ["build/flow/results/asap7/rre/base/3_place.def"]

# The power ratio's four netlist runs take about 12 minutes, so this fault
# is planted only in a release run.
[[fault]]
name = "power_runs_swapped"
build = "cp tests/scripts_fail/power_swapped_runs.txt tests/faults/power_runs.txt"
command = "make scripts-cells && tools/power_ratio.sh build/eco/host_error_count/synth/rre.v tests/faults/power_runs.txt"
says = "power ratio: FAIL ratio"
needs = ["build/eco/host_error_count/synth/rre.v"]
release = true

# DRC of the ECO's changed wires

[[fault]]
name = "eco_wire_sliver"
build = "python3 tests/faults/eco_drc_sliver.py build/flow/results/asap7/rre/host_error_count/6_final.gds build/flow/results/asap7/rre/host_error_count/6_final.def hec_carry4"
command = "make eco-drc"
says = "eco drc: FAIL"
needs = ["build/flow/results/asap7/rre/host_error_count/6_final.gds", "build/flow/results/asap7/rre/base/6_final.gds", "build/flow/results/asap7/rre/host_error_count/6_final.def", "build/flow/results/asap7/rre/base/6_final.def"]
release = true
