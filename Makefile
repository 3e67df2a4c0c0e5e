# Pinios-RRE build

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
RTL = rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rre.v
SYNTH_SDC = $(SYNTH_DIR)/rre.sdc

.PHONY: all synth equiv model bench early ci

all: synth

# tool commands, one make include for each step
include $(sort $(wildcard tools/*.mk))

# netlist and its functional constraints for the layout flow
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_SDC): constraints/func.sdc
	@mkdir -p $(SYNTH_DIR)
	cp constraints/func.sdc $@

# Murphi models of the fetch lists and the drain pipeline
model:
	$(MAKE) -C model/murphi

# design and testbench checks of the sign-off configuration
bench:
	signoff run signoff/rre.toml --only lock,design,bench --out $(BUILD)/signoff-bench

# constraints and taps of the synthesized netlist, in every mode
early: $(SYNTH_NETLIST)
	signoff run signoff/rre.toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early

ci: bench synth equiv early
