# Pinios-RRE build

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
RTL = rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rre.v
SYNTH_SDC = $(SYNTH_DIR)/rre.sdc

.PHONY: all synth equiv model bench early ci ci-signoff ci-equiv ci-early ci-floorplan signoff handoff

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

# constraints and taps in every mode, on the synthesized netlist unless a
# placed DEF is given
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run signoff/rre.toml --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

# landing checks, each as its own target for CI
ci-signoff:
	signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-equiv: layout-netlist
	$(MAKE) equiv
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(LAYOUT_RESULTS)/3_place.v

ci-early: layout-place
	$(MAKE) early EARLY_INPUT=$(LAYOUT_RESULTS)/3_place.def

ci-floorplan: layout-check

ci: ci-signoff synth ci-floorplan ci-equiv ci-early

# whole sign-off on the finished layout, then the project's own checks
# The scripts run even when the sign-off run fails, and every script runs,
# so that one verdict does not hide the others.
signoff:
	$(MAKE) synth
	$(MAKE) layout-final
	@status=0; \
	signoff run signoff/rre.toml -D variant=$(LAYOUT_VARIANT) --out $(BUILD)/signoff || status=1; \
	$(MAKE) -k check-scripts || status=1; \
	exit $$status

# hand-off views of the finished layout, one timing model a corner
HANDOFF_DIR = $(BUILD)/handoff

handoff: layout-final
	@mkdir -p $(HANDOFF_DIR)/ir
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/rre.gds
	cp $(LAYOUT_RESULTS)/6_final.spef $(HANDOFF_DIR)/rre.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc $(HANDOFF_DIR)/
	grep -v set_driving_cell constraints/func.sdc > $(HANDOFF_DIR)/views.sdc
	@for corner in slow typical fast; do \
	  echo "Hand-off: writing the $$corner views"; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  HANDOFF_SPEF=$(LAYOUT_RESULTS)/6_final.spef HANDOFF_SDC=$(HANDOFF_DIR)/views.sdc \
	  openroad -exit -no_init scripts/handoff_views.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  grep -q "Hand-off: $$corner done" $(HANDOFF_DIR)/$$corner.log || { echo "Hand-off: $$corner views incomplete"; exit 1; }; \
	done
	@test -d $(BUILD)/signoff/ir && cp $(BUILD)/signoff/ir/*.csv $(HANDOFF_DIR)/ir/ \
	  || echo "Hand-off: no IR maps yet; run make signoff first"
