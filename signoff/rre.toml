# Pinios-RRE sign-off configuration

include = ["signoff/rre.limits.toml", "signoff/rre.common.toml", "signoff/rre.faults.toml", "signoff/rre.views.toml"]
design = "design.json"

# layout flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/synth/rre.v"
def = "build/flow/results/asap7/rre/$variant/6_final.def"
gds = "build/flow/results/asap7/rre/$variant/6_final.gds"

# A second random draw for coverage and mutants. It was chosen, as one of
# three seeds of 2 to 22, to catch the mutant of the drain's written_same
# through the idle status read-back before the latency run timed the late
# second beat; the latency run now catches that mutant on every run, and
# the draw stays.
[[extra_bench]]
top = "rre_tb"
files = ["tb/rre_tb_pkg.sv", "tb/rre_tb_host.sv", "tb/rre_tb.sv", "tb/rre_tb_rules.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=11"]
