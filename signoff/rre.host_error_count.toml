# Pinios-RRE release 1.6: the host error count, a metal-only ECO on release 1.5

include = ["signoff/rre.limits.toml", "signoff/rre.common.toml", "signoff/rre.host_error_count.faults.toml",
  "signoff/rre.host_error_count.views.toml"]

# make eco writes the patched copy of the RTL and bench and its design.json
design = "build/eco/host_error_count/copy/design.json"

# The ECO's own variant, and the released variant that it starts from
[vars]
variant = "host_error_count"
base = "base"

[files]
synth = "build/eco/host_error_count/synth/rre.v"
def = "build/flow/results/asap7/rre/$variant/6_final.def"
gds = "build/flow/results/asap7/rre/$variant/6_final.gds"

# the base configuration's second random draw, on the patched bench
[[extra_bench]]
top = "rre_tb"
files = ["build/eco/host_error_count/copy/tb/rre_tb_pkg.sv", "build/eco/host_error_count/copy/tb/rre_tb_host.sv",
  "build/eco/host_error_count/copy/tb/rre_tb.sv", "build/eco/host_error_count/copy/tb/rre_tb_rules.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=11"]

# An ECO may change the signal wires and vias, M1 to M7 and V1 to V6. The
# layers named here must stay as they are: V7 to M9 carry only the supply
# grid. The start is the base's final layout as make rebuilds it from the
# release 1.5 commit.
[frozen]
start = "build/flow/results/asap7/rre/$base/6_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_28_flop0", "spare_28_flop1", "spare_04_flop0", "spare_04_flop1",
  "spare_05_flop0", "spare_05_flop1", "spare_17_flop0", "spare_17_flop1"]
reason = "the eight count flip-flops are spares that stood fixed in their groups from placement on; the ECO takes their clock pins off the groups' tie nets onto the nearest ungated register leaves, which adds them to the clock tree's sinks"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch takes 108 nets off their wires: 74 new nets of the change and
# 34 nets of the base that it taps, moves or unties. The router then moves
# some neighbours out of the way (27 on the ECO's routing), so the plan
# expects at most 150 rerouted nets in all.
[[goal]]
figure = "nets_rerouted"
max = 150
