# Pinios-RRE build

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
RTL = rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rre.v
SYNTH_SDC = $(SYNTH_DIR)/rre.sdc

.PHONY: all synth equiv model intake-rate bench early ci ci-signoff ci-equiv ci-equiv-cts ci-early ci-floorplan signoff \
  handoff handoff-sdc-check ir-report spare-inventory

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

# request rate of the intake alone
intake-rate:
	FLOW_HOME=$(FLOW_HOME) sh tests/intake/run.sh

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

# The scan reorder after the clock tree once moved a flop's functional loads
# to another flop, which only the proof of this netlist shows.
ci-equiv-cts: layout-netlist-cts
	$(MAKE) equiv-layout EQUIV_LAYOUT_NETLIST=$(LAYOUT_RESULTS)/4_1_cts.v

ci-early: layout-place
	$(MAKE) early EARLY_INPUT=$(LAYOUT_RESULTS)/3_place.def

ci-floorplan: layout-check

ci: ci-signoff synth ci-floorplan ci-equiv ci-equiv-cts ci-early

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
HANDOFF_RTL ?= rtl
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LAYOUT ?= layout-final
HANDOFF_ODB = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift mbist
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
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/work/$$mode.$$corner.sdc.log; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MODE_SDC=constraints/$$mode.sdc \
	      $(HANDOFF_RUN) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^Hand-off:" $$log | grep -v "constraints at"; \
	    $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_CORNER=$$corner || exit 1; \
	  done; \
	done
	tclsh scripts/handoff_tap.tcl $(HANDOFF_RTL) doc/interface.rst constraints/mbist.sdc $(HANDOFF_DIR)/rre_test.txt
	@if [ -d $(HANDOFF_SIGNOFF)/ir ]; then \
	  cp $(HANDOFF_SIGNOFF)/ir/*.csv $(HANDOFF_DIR)/ir/ && echo "Hand-off: IR maps of the last sign-off run in $(HANDOFF_SIGNOFF)"; \
	else \
	  echo "Hand-off: no IR maps yet; make signoff copies them"; \
	fi
	@$(handoff_sums)
	@echo "Hand-off: views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/SHA256SUMS"
	@echo "Hand-off: to renew the committed views, copy rre.lef, rre_*.lib, rre_*.sdc, rre_scan.txt and rre_test.txt to views/"

# Check one mode's written constraints at one corner against the project's,
# each read with the hand-off netlist in a session of its own
HANDOFF_CHECK_MODE ?= func
HANDOFF_CHECK_CORNER ?= slow
HANDOFF_CHECK_SDC ?= $(HANDOFF_DIR)/rre_$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER).sdc
handoff_check_run = HANDOFF_MODE=$(HANDOFF_CHECK_MODE) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) $(HANDOFF_RUN) \
  scripts/handoff_sdc_check.tcl > $(HANDOFF_DIR)/work/$(HANDOFF_CHECK_MODE).$(HANDOFF_CHECK_CORNER).$(1).log 2>&1

handoff-sdc-check:
	@test -f $(HANDOFF_DIR)/rre.v || { echo "Hand-off: no hand-off netlist in $(HANDOFF_DIR)"; exit 1; }
	@HANDOFF_CHECK_KIND=project HANDOFF_CHECK_SDC=constraints/$(HANDOFF_CHECK_MODE).sdc $(call handoff_check_run,project) \
	  || { grep "^Hand-off:" $(HANDOFF_DIR)/work/$(HANDOFF_CHECK_MODE).$(HANDOFF_CHECK_CORNER).project.log; \
	       echo "Hand-off: the project's $(HANDOFF_CHECK_MODE) constraints could not be timed"; exit 1; }
	@HANDOFF_CHECK_KIND=written HANDOFF_CHECK_SDC=$(HANDOFF_CHECK_SDC) $(call handoff_check_run,written); \
	  status=$$?; \
	  grep "^Hand-off:" $(HANDOFF_DIR)/work/$(HANDOFF_CHECK_MODE).$(HANDOFF_CHECK_CORNER).written.log | grep -v "constraints .*sdc$$"; \
	  test $$status -eq 0 \
	    && grep -q "^Hand-off: $(HANDOFF_CHECK_MODE) $(HANDOFF_CHECK_CORNER) constraints check pass" \
	       $(HANDOFF_DIR)/work/$(HANDOFF_CHECK_MODE).$(HANDOFF_CHECK_CORNER).written.log \
	    || { echo "Hand-off: $(HANDOFF_CHECK_SDC) fails the check against the project's constraints"; exit 1; }

# IR drop maps, power by class and the run with one bump a rail left out,
# from the last sign-off run
ir-report:
	LAYOUT_VARIANT=$(LAYOUT_VARIANT) bash scripts/ir_report.sh

# Free spare cells of the finished layout nearest a point (AT="x y" in um) or an
# instance (NEAR=name), or the summary of every type when neither is given
# NEAR is taken by its value, so that the $ in a flop's name stays as it is.
SPARE_DEF ?= $(LAYOUT_RESULTS)/6_final.def
SPARE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
COUNT ?= 3

spare-inventory:
	@test -f $(SPARE_DEF) || { echo "Spare inventory: no finished layout $(SPARE_DEF)"; exit 1; }
	python3 scripts/spare_inventory.py --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  $(if $(AT),--at $(AT)) $(if $(value NEAR),--near '$(value NEAR)') $(if $(AT)$(value NEAR),,--summary) \
	  $(if $(TYPE),--type $(TYPE)) --count $(COUNT)
