# Pinios-RRE build

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
RTL = rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rre.v
SYNTH_SDC = $(SYNTH_DIR)/rre.sdc

.PHONY: all synth equiv model bench early ci ci-signoff ci-equiv ci-early ci-floorplan signoff handoff ir-report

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
# The hand-off views are built first, so that the sign-off run compares the
# committed views with them. The scripts' netlist is written first too,
# because the planted scan fault works on it. SIGNOFF_ARGS=--record writes the
# run's figures to runs/signoff.csv. The scripts run even when the sign-off run fails,
# and every script runs, so that one verdict does not hide the others.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) synth
	$(MAKE) layout-final
	@status=0; \
	$(MAKE) handoff HANDOFF_LAYOUT= || status=1; \
	$(MAKE) scripts-netlist || status=1; \
	signoff run signoff/rre.toml -D variant=$(LAYOUT_VARIANT) $(SIGNOFF_ARGS) --out $(BUILD)/signoff || status=1; \
	{ cp $(BUILD)/signoff/ir/*.csv $(HANDOFF_DIR)/ir/ && ( $(handoff_sums) ); } || status=1; \
	$(MAKE) -k check-scripts || status=1; \
	exit $$status

# hand-off views of the finished layout
# Each corner's timing model is written in a session of its own with one
# thread, so that a rebuild of the same layout gives the same files. Give
# HANDOFF_LAYOUT= to take the layout as it stands without running the flow.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LAYOUT ?= layout-final
HANDOFF_ODB = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow typical fast
HANDOFF_RUN = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_SDC=$(HANDOFF_DIR)/work/views.sdc HANDOFF_SHIFT_SDC=constraints/shift.sdc \
  $(LAYOUT_TOOL) -no_splash -threads 1 -exit
handoff_sums = cd $(HANDOFF_DIR) && find . -type f ! -path './work/*' ! -name SHA256SUMS | LC_ALL=C sort \
  | xargs sha256sum > SHA256SUMS

handoff: $(HANDOFF_LAYOUT)
	@test -f $(HANDOFF_ODB) || { echo "Hand-off: no finished layout $(HANDOFF_ODB)"; exit 1; }
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/ir
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/rre.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc $(HANDOFF_DIR)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/work/views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "Hand-off: writing the $$corner parasitics and timing model"; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) scripts/handoff_views.tcl > $(HANDOFF_DIR)/work/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/work/$$corner.log; exit 1; }; \
	  grep -q "^Hand-off: $$corner done" $(HANDOFF_DIR)/work/$$corner.log \
	    || { echo "Hand-off: $$corner views incomplete"; exit 1; }; \
	done
	@echo "Hand-off: writing the abstract, netlists and scan chains"
	@$(HANDOFF_RUN) scripts/handoff_layout.tcl > $(HANDOFF_DIR)/work/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/layout.log; exit 1; }
	@grep "^Hand-off:" $(HANDOFF_DIR)/work/layout.log
	@grep -q "^Hand-off: layout views done" $(HANDOFF_DIR)/work/layout.log
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) scripts/handoff_model_check.tcl > $(HANDOFF_DIR)/work/$$corner.check.log 2>&1; \
	  status=$$?; \
	  grep "^Hand-off:" $(HANDOFF_DIR)/work/$$corner.check.log; \
	  test $$status -eq 0 && grep -q "^Hand-off: $$corner model check pass" $(HANDOFF_DIR)/work/$$corner.check.log \
	    || { echo "Hand-off: the $$corner model does not match the layout"; exit 1; }; \
	done
	tclsh scripts/handoff_tap.tcl rtl doc/interface.rst constraints/mbist.sdc $(HANDOFF_DIR)/rre_test.txt
	@if [ -d $(BUILD)/signoff/ir ]; then \
	  cp $(BUILD)/signoff/ir/*.csv $(HANDOFF_DIR)/ir/ && echo "Hand-off: IR maps of the last sign-off run in $(BUILD)/signoff"; \
	else \
	  echo "Hand-off: no IR maps yet; make signoff copies them"; \
	fi
	@$(handoff_sums)
	@echo "Hand-off: views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/SHA256SUMS"
	@echo "Hand-off: to renew the committed views, copy rre.lef, rre_*.lib, rre_scan.txt and rre_test.txt to views/"

# IR drop maps, power by class and the run with one bump a rail left out,
# from the last sign-off run
ir-report:
	LAYOUT_VARIANT=$(LAYOUT_VARIANT) bash scripts/ir_report.sh
