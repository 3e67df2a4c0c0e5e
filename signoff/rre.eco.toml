# Pinios-RRE sign-off of a metal-only ECO

include = ["signoff/rre.toml"]

# released variant that the ECO starts from
# The ECO's own variant is given with -D variant=NAME.
[vars]
base = "base"

# An ECO may change the signal wires and vias, M1 to M7 and V1 to V6. On M1
# only the landings of the vias onto the cells' pins change, because signals
# are routed from M2 up. The layers named here must stay as they are: V7 to M9
# carry only the supply grid.
[frozen]
start = "build/flow/results/asap7/rre/$base/6_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# An ECO that clocks a spare flip-flop adds it to the clock tree's sinks.
# Only such an ECO lists the flip-flops, because a name that matches no
# change fails the check:
# except = ["spare_*_flop*"]
# reason = "the spare flip-flops stand fixed in their groups from placement on, and an ECO takes their clock pin off the tie net"
