# Layout flow with laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_THREADS = 8
LAYOUT_WORK ?= $(CURDIR)/build/flow
LAYOUT_NETLIST ?= $(CURDIR)/build/synth/rre.v
LAYOUT_CONFIG ?= $(CURDIR)/flow/config.mk
LAYOUT_FUNC_SDC ?= $(CURDIR)/constraints/func.sdc
LAYOUT_SDC ?= $(LAYOUT_WORK)/flow.sdc
LAYOUT_VARIANT ?= $(or $(FLOW_VARIANT),base)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/rre/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/rre/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/rre/$(LAYOUT_VARIANT)

# Stages in flow order, each with its hook files
LAYOUT_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
LAYOUT_HOOKS_2_1_floorplan = flow/outline.tcl flow/scan_swap.tcl flow/route_layers.tcl scripts/macro_lef.sh
LAYOUT_HOOKS_2_2_floorplan_macro = flow/macros.tcl
LAYOUT_HOOKS_2_3_floorplan_tapcell = flow/tapcell.tcl
LAYOUT_HOOKS_2_4_floorplan_pdn = flow/pdn.tcl
LAYOUT_HOOKS_3_1_place_gp_skip_io = flow/port_registers.tcl flow/scan_stitch.tcl
LAYOUT_HOOKS_3_2_place_iop = flow/pins.tcl
LAYOUT_HOOKS_3_3_place_gp = flow/spares.tcl
LAYOUT_HOOKS_3_5_place_dp = flow/place_repair.tcl
LAYOUT_HOOKS_4_1_cts = flow/clock_tree.tcl flow/cts_repair.tcl flow/scan_reorder.tcl
LAYOUT_HOOKS_5_1_grt = tools/global_route.tcl flow/route_repair.tcl
LAYOUT_HOOKS_5_2_route = flow/eco_route.tcl flow/hold_list.tcl flow/eco_hold.tcl
LAYOUT_HOOKS_6_1_fill = flow/layer_rc.tcl

# Settings of flow/config.mk that each stage is the first to read
# A setting that no stage names here belongs to the floorplan, so a new one redoes everything.
LAYOUT_SETTINGS_3_1_place_gp_skip_io = PLACE_DENSITY GLOBAL_PLACEMENT_ARGS GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_OVERFLOW \
  PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_GLOBAL_PLACE_TCL CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
LAYOUT_SETTINGS_3_2_place_iop = PRE_IO_PLACEMENT_TCL
LAYOUT_SETTINGS_3_3_place_gp = POST_GLOBAL_PLACE_TCL
LAYOUT_SETTINGS_3_5_place_dp = TNS_END_PERCENT POST_DETAIL_PLACE_TCL CELL_PAD_IN_SITES_DETAIL_PLACEMENT
LAYOUT_SETTINGS_4_1_cts = PRE_CTS_TCL POST_CTS_TCL SCAN_REORDER_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS CLOCK_BUFFERS \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_PIN_SWAP
LAYOUT_SETTINGS_5_1_grt = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
  GLOBAL_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_GRT
LAYOUT_SETTINGS_5_2_route = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS \
  DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT
LAYOUT_SETTINGS_6_1_fill = PRE_FINAL_REPORT_TCL USE_FILL GDS_ALLOW_EMPTY
LAYOUT_LATER_SETTINGS = $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_SETTINGS_$(stage)))

# Print the content that a stage depends on
# Settings are one line each. Comments and blank lines are left out, so that
# only a changed value counts.
layout_setting_lines = grep -E '^(export +)?($(subst $(space),|,$(strip $(1)))) *[:?]?=' flow/config.mk
layout_inputs = { \
  $(foreach hook,$(LAYOUT_HOOKS_$(1)),md5sum $(hook);) \
  $(if $(filter 2_1_floorplan,$(1)), \
    grep -vE '^ *(\#|$$)' flow/config.mk | grep -vE '^(export +)?($(subst $(space),|,$(strip $(LAYOUT_LATER_SETTINGS)))) *[:?]?=', \
    $(if $(LAYOUT_SETTINGS_$(1)),$(call layout_setting_lines,$(LAYOUT_SETTINGS_$(1))),true)); }

space := $(subst x,,x x)

# Every hook is taken as old, so that its date alone redoes no stage. The
# content checks below decide instead. The netlist comes from synthesis, so the
# flow's own synthesis steps are passed over as well.
LAYOUT_MAKE = $(MAKE) --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) LAYOUT_CONSTRAINTS=$(LAYOUT_SDC) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(foreach file,$(wildcard $(CURDIR)/flow/*),-o $(file))

.PHONY: layout-inputs layout-floorplan layout-place layout-cts layout-grt layout-route layout-eco layout-final \
  layout-route-check layout-clock-report layout-def layout-check layout-image layout-netlist layout-netlist-cts \
  layout-report layout-clean

# Start from the netlist when it or the constraints change
layout-inputs:
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	@test -f $(LAYOUT_NETLIST) || { echo "Layout: netlist $(LAYOUT_NETLIST) is missing"; exit 1; }
	@sh scripts/flow_sdc.sh $(LAYOUT_FUNC_SDC) $(LAYOUT_SDC)
	@test -f $(LAYOUT_SDC) || { echo "Layout: constraints $(LAYOUT_SDC) are missing"; exit 1; }
	@sh scripts/macro_lef.sh $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(CURDIR)/build/kit/fakeregfile_128x64.lef
	@if ! cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || ! cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; then \
	  echo "Layout: new netlist or constraints, starting from the netlist"; \
	  cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	  cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(LAYOUT_RESULTS)/1_synth.odb; \
	fi
	@stale=""; \
	$(foreach stage,$(LAYOUT_STAGES), \
	  if [ -z "$$stale" ] && [ -f $(LAYOUT_RESULTS)/$(stage).odb ] \
	     && ! $(call layout_inputs,$(stage)) | cmp -s - $(LAYOUT_RESULTS)/$(stage).inputs; then \
	    echo "Layout: inputs of $(stage) changed, redoing it and the stages after it"; stale=1; \
	  fi; \
	  if [ -n "$$stale" ]; then rm -f $(LAYOUT_RESULTS)/$(stage).odb $(LAYOUT_RESULTS)/$(stage).inputs; fi;)

# Record the inputs of every stage that has a result
define LAYOUT_RECORD_INPUTS
	@$(foreach stage,$(LAYOUT_STAGES), \
	  if [ -f $(LAYOUT_RESULTS)/$(stage).odb ] && [ ! -f $(LAYOUT_RESULTS)/$(stage).inputs ]; then \
	    $(call layout_inputs,$(stage)) > $(LAYOUT_RESULTS)/$(stage).inputs; \
	  fi;)
endef

# Write a DEF beside each saved stage
# The checksum of the database that a DEF was written from is kept beside it.
define LAYOUT_WRITE_DEFS
	@for odb in $(LAYOUT_RESULTS)/[2-6]_*.odb; do \
	  def=$${odb%.odb}.def; \
	  sum=$$(md5sum < $$odb); \
	  if [ ! -f $$def ] || [ "$$sum" != "$$(cat $$def.source 2>/dev/null)" ]; then \
	    echo "Layout: writing $$(basename $$def)"; \
	    ODB_FILE=$$odb DEF_FILE=$$def $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_LOGS)/write_def.log 2>&1 \
	      || { tail -20 $(LAYOUT_LOGS)/write_def.log; exit 1; }; \
	    echo "$$sum" > $$def.source; \
	  fi; \
	done
endef

layout-floorplan: layout-inputs
	$(LAYOUT_MAKE) floorplan
	$(LAYOUT_RECORD_INPUTS)
	$(LAYOUT_WRITE_DEFS)

layout-place: layout-inputs
	$(LAYOUT_MAKE) place
	$(LAYOUT_RECORD_INPUTS)
	$(LAYOUT_WRITE_DEFS)

layout-cts: layout-inputs
	$(LAYOUT_MAKE) cts
	$(LAYOUT_RECORD_INPUTS)
	$(LAYOUT_WRITE_DEFS)

layout-grt: layout-inputs
	$(LAYOUT_MAKE) grt
	$(LAYOUT_RECORD_INPUTS)
	$(LAYOUT_WRITE_DEFS)

layout-route: layout-inputs
	$(LAYOUT_MAKE) route
	$(LAYOUT_RECORD_INPUTS)
	$(LAYOUT_WRITE_DEFS)

# Clear the router's last markers before fill
# The ECO replaces 5_2_route.odb, and the router's own result is kept as
# 5_2_route_drt.odb. The checksum of the database that the ECO left is kept in
# 5_2_route.eco, so a database with that checksum is not worked on again.
layout-eco: layout-inputs
	$(LAYOUT_MAKE) $(LAYOUT_RESULTS)/5_2_route.odb
	$(LAYOUT_RECORD_INPUTS)
	@if [ "$$(md5sum < $(LAYOUT_RESULTS)/5_2_route.odb)" = "$$(cat $(LAYOUT_RESULTS)/5_2_route.eco 2>/dev/null)" ]; then \
	  echo "Layout: routing ECO already done on 5_2_route.odb"; \
	else \
	  echo "Layout: routing ECO on 5_2_route.odb"; \
	  rm -f $(LAYOUT_RESULTS)/5_2_eco.odb $(LAYOUT_LOGS)/5_2_eco.log; \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null 2>&1; \
	  grep -E "^(Hold|Routing) ECO:" $(LAYOUT_LOGS)/5_2_eco.log; \
	  grep -q "^Routing ECO: clean" $(LAYOUT_LOGS)/5_2_eco.log || { echo "Layout: the routing ECO left faults"; exit 1; }; \
	  rm -f $(LAYOUT_RESULTS)/5_2_hold_pins.txt $(LAYOUT_RESULTS)/5_2_eco_hold.odb $(LAYOUT_LOGS)/5_2_eco_hold.log; \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_list.tcl RUN_LOG_NAME_STEM=5_2_hold_list > /dev/null 2>&1; \
	  grep "^Hold list:" $(LAYOUT_LOGS)/5_2_hold_list.log || { echo "Layout: the fast-corner hold list failed"; exit 1; }; \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_hold > /dev/null 2>&1; \
	  grep "^Hold ECO:" $(LAYOUT_LOGS)/5_2_eco_hold.log; \
	  grep -q "^Hold ECO: clean" $(LAYOUT_LOGS)/5_2_eco_hold.log || { echo "Layout: the fast-corner hold ECO left faults"; exit 1; }; \
	  cp -p $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_RESULTS)/5_2_route_drt.odb; \
	  mv $(LAYOUT_RESULTS)/5_2_eco_hold.odb $(LAYOUT_RESULTS)/5_2_route.odb; \
	  rm -f $(LAYOUT_RESULTS)/5_2_eco.odb; \
	  md5sum < $(LAYOUT_RESULTS)/5_2_route.odb > $(LAYOUT_RESULTS)/5_2_route.eco; \
	fi

# Final report, fill and GDS
layout-final: layout-eco
	$(LAYOUT_MAKE) finish
	$(LAYOUT_RECORD_INPUTS)
	$(LAYOUT_WRITE_DEFS)
	@test -s $(LAYOUT_RESULTS)/6_final.gds || { echo "Layout: no GDS written"; exit 1; }
	@echo "Layout: GDS in $(LAYOUT_RESULTS)/6_final.gds"
	$(MAKE) --no-print-directory layout-route-check

# Check the finished layout with the router's checker
# Markers, antenna faults and unrouted nets come from flow/eco_check.tcl, and
# opens from laypnr's own wiring check.
layout-route-check:
	@test -f $(LAYOUT_RESULTS)/6_final.odb || { echo "Layout: no finished database to check"; exit 1; }
	@ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb DRC_FILE=$(LAYOUT_REPORTS)/6_route_check_drc.rpt \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(CURDIR)/flow/eco_check.tcl > $(LAYOUT_LOGS)/6_route_check.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/6_route_check.log; exit 1; }
	@printf '%s\n' 'read_db $(LAYOUT_RESULTS)/6_final.odb' 'puts "Route check: [check_wiring] opens"' \
	  > $(LAYOUT_LOGS)/6_route_wiring.tcl
	@$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(LAYOUT_LOGS)/6_route_wiring.tcl > $(LAYOUT_LOGS)/6_route_wiring.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/6_route_wiring.log; exit 1; }
	@grep -h "^Route check:" $(LAYOUT_LOGS)/6_route_check.log $(LAYOUT_LOGS)/6_route_wiring.log
	@grep -q "^Route check: 0 markers, 0 antenna nets, 0 unrouted nets$$" $(LAYOUT_LOGS)/6_route_check.log \
	  && grep -q "^Route check: 0 opens$$" $(LAYOUT_LOGS)/6_route_wiring.log \
	  || { echo "Layout: the finished layout has routing faults"; exit 1; }
	@echo "Layout: routing clean"

layout-def:
	$(LAYOUT_WRITE_DEFS)

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects

# Check the placed floorplan, failing on any target missed
layout-check: layout-place
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def $(LAYOUT_VIEWER) -exit -no_init scripts/check_floorplan.tcl \
	  2>&1 | tee $(LAYOUT_LOGS)/floorplan_check.log
	@grep -q "^Floorplan check: all passed" $(LAYOUT_LOGS)/floorplan_check.log

# Draw the latest layout
LAYOUT_IMAGE_DEF ?= $(lastword $(wildcard $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_RESULTS)/5_route.def $(LAYOUT_RESULTS)/6_final.def))
layout-image:
	@test -n "$(LAYOUT_IMAGE_DEF)" || { echo "Layout: no DEF to draw"; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_IMAGE_DEF) $(LAYOUT_VIEWER) -exit -no_init scripts/layout_image.tcl

# Write the placed netlist with its scan chains for the equivalence check
# Taps and fill have no logic, so they stay out of it.
layout-netlist: layout-place
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb NETLIST_FILE=$(LAYOUT_RESULTS)/3_place.v \
	  $(LAYOUT_TOOL) -exit $(CURDIR)/flow/write_netlist.tcl > $(LAYOUT_LOGS)/3_place_netlist.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/3_place_netlist.log; exit 1; }
	@echo "Layout: placed netlist in $(LAYOUT_RESULTS)/3_place.v; check it with make equiv EQUIV_NETLIST=$(LAYOUT_RESULTS)/3_place.v"

# Write the netlist after the clock tree for the equivalence check
# The scan reorder and the repair after the tree change the netlist there.
layout-netlist-cts: layout-cts
	ODB_FILE=$(LAYOUT_RESULTS)/4_1_cts.odb NETLIST_FILE=$(LAYOUT_RESULTS)/4_1_cts.v \
	  $(LAYOUT_TOOL) -exit $(CURDIR)/flow/write_netlist.tcl > $(LAYOUT_LOGS)/4_1_cts_netlist.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/4_1_cts_netlist.log; exit 1; }
	@echo "Layout: netlist after the clock tree in $(LAYOUT_RESULTS)/4_1_cts.v"

# Report clock arrival and slew of the finished layout at the typical, slow and fast corners
layout-clock-report:
	@test -f $(LAYOUT_RESULTS)/6_final.spef || { echo "Layout: no extracted parasitics to time"; exit 1; }
	@$(foreach corner,typical slow fast, \
	  rm -f $(LAYOUT_LOGS)/6_clock_$(corner).log; \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_$(corner) CLOCK_CORNER=$(corner) \
	    > /dev/null 2>&1; \
	  grep -q "^Clock report: done" $(LAYOUT_LOGS)/6_clock_$(corner).log \
	    || { grep -E "Error|ERROR" $(LAYOUT_LOGS)/6_clock_$(corner).log; echo "Layout: the $(corner) clock report did not finish"; exit 1; }; \
	  grep "^Clock report:" $(LAYOUT_LOGS)/6_clock_$(corner).log | grep -v done;)

# Report paths and congestion of the placed design
layout-report:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	@grep -q "Place report: done" $(LAYOUT_LOGS)/3_place_report.log || { echo "Layout: the placement report did not finish"; exit 1; }
