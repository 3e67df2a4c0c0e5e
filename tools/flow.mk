# Layout flow with laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_WORK ?= $(CURDIR)/build/flow
LAYOUT_NETLIST ?= $(CURDIR)/build/synth/rre.v
LAYOUT_SDC ?= $(firstword $(wildcard $(CURDIR)/constraints/func.sdc) $(LAYOUT_WORK)/func.sdc)
LAYOUT_VARIANT ?= base
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/rre/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/rre/$(LAYOUT_VARIANT)

# The netlist comes from synthesis, so the flow's own synthesis steps are passed over
# with -o, and a changed netlist removes 1_synth.odb by hand.
LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Hook files and the first result that each one changes
LAYOUT_HOOKS = \
  flow/config.mk:2_1_floorplan \
  flow/outline.tcl:2_1_floorplan \
  flow/scan_swap.tcl:2_1_floorplan \
  flow/scan_stitch.tcl:3_1_place_gp_skip_io \
  flow/pins.tcl:3_2_place_iop \
  flow/place_repair.tcl:3_5_place_dp

.PHONY: layout-inputs layout-floorplan layout-place layout-def layout-report layout-clean

layout-inputs:
	@mkdir -p $(LAYOUT_RESULTS)
	@test -f $(LAYOUT_NETLIST) || { echo "Layout: netlist $(LAYOUT_NETLIST) is missing"; exit 1; }
	@test -f $(LAYOUT_SDC) || { echo "Layout: constraints $(LAYOUT_SDC) are missing"; exit 1; }
	@if ! cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || ! cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; then \
	  echo "Layout: new netlist or constraints, starting from the netlist"; \
	  cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	  cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(LAYOUT_RESULTS)/1_synth.odb; \
	fi
	@for pair in $(LAYOUT_HOOKS); do \
	  hook=$${pair%%:*}; stage=$(LAYOUT_RESULTS)/$${pair##*:}.odb; \
	  if [ -f $$stage ] && [ $$hook -nt $$stage ]; then echo "Layout: $$hook changed, redoing $${pair##*:}"; rm -f $$stage; fi; \
	done

# Write a DEF beside each saved stage
define LAYOUT_WRITE_DEFS
	@for odb in $(LAYOUT_RESULTS)/[23]_*.odb; do \
	  def=$${odb%.odb}.def; \
	  if [ ! -f $$def ] || [ $$odb -nt $$def ]; then \
	    echo "Layout: writing $$(basename $$def)"; \
	    ODB_FILE=$$odb DEF_FILE=$$def $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_LOGS)/write_def.log 2>&1 \
	      || { tail -20 $(LAYOUT_LOGS)/write_def.log; exit 1; }; \
	  fi; \
	done
endef

layout-floorplan: layout-inputs
	$(LAYOUT_MAKE) floorplan
	$(LAYOUT_WRITE_DEFS)

layout-place: layout-inputs
	$(LAYOUT_MAKE) place
	$(LAYOUT_WRITE_DEFS)

layout-def:
	$(LAYOUT_WRITE_DEFS)

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects

# Report paths and congestion of the placed design
layout-report:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	@grep -q "Place report: done" $(LAYOUT_LOGS)/3_place_report.log || { echo "Layout: the placement report did not finish"; exit 1; }
