# Project sign-off scripts with poppy and laypnr

SCRIPTS_BUILD = $(CURDIR)/build/scripts
SCRIPTS_THREADS ?= 3
SCRIPTS_CELLS = $(SCRIPTS_BUILD)/cells
SCRIPTS_ODB ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/5_route.odb) \
  $(LAYOUT_RESULTS)/3_place.odb)
SCRIPTS_PLACE_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
SCRIPTS_FLOORPLAN_ODB ?= $(LAYOUT_RESULTS)/2_1_floorplan.odb
SCRIPTS_LAYOUT_NETLIST = $(SCRIPTS_BUILD)/$(basename $(notdir $(SCRIPTS_ODB))).v
SCRIPTS_NETLIST ?= $(SCRIPTS_LAYOUT_NETLIST)
SCRIPTS_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

export FLOW_HOME SCRIPTS_BUILD SCRIPTS_THREADS

.PHONY: check-scan check-reset check-power-ratio check-metrics check-metrics-place check-metrics-floorplan \
  check-scripts scripts-cells scripts-netlist

# Write the netlist of the latest database, final, routed or placed
$(SCRIPTS_LAYOUT_NETLIST): $(SCRIPTS_ODB)
	@mkdir -p $(SCRIPTS_BUILD)
	@echo "scripts: writing $(notdir $@) from $(SCRIPTS_ODB)"
	@printf '%s\n' "read_db $(SCRIPTS_ODB)" "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@" \
	  > $(SCRIPTS_BUILD)/write_netlist.tcl
	@laypnr -no_splash -threads $(SCRIPTS_THREADS) -exit $(SCRIPTS_BUILD)/write_netlist.tcl \
	  > $(SCRIPTS_BUILD)/write_netlist.log 2>&1 || { tail -20 $(SCRIPTS_BUILD)/write_netlist.log; exit 1; }

# Copy the kit's cell models for poppy
# The kit ships RVT models only, so the LVT and SLVT cells are renamed copies. Poppy
# takes an unnamed primitive instance only after the primitive's declaration, so the
# primitives go into files of their own, which are read first.
$(SCRIPTS_CELLS)/ready: $(wildcard $(SCRIPTS_KIT_MODELS)/asap7sc7p5t_*.v)
	@test -d $(SCRIPTS_KIT_MODELS) || { echo "scripts: no cell models in $(SCRIPTS_KIT_MODELS)"; exit 1; }
	@rm -rf $(SCRIPTS_CELLS)
	@mkdir -p $(SCRIPTS_CELLS)
	@echo "scripts: copying the cell models of $(SCRIPTS_KIT_MODELS)"
	@for model in $(SCRIPTS_KIT_MODELS)/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/altos_/altos_$${vt}_/g" $$model | \
	    awk -v primitives=$(SCRIPTS_CELLS)/primitives_$${vt}_$$name.v -v cells=$(SCRIPTS_CELLS)/cells_$${vt}_$$name.v \
	      '/^`ifdef _udp_def_/ { inside = 1 } { print > (inside ? primitives : cells) } inside && /^`endif/ { inside = 0 }'; \
	  done; \
	done
	@touch $@

scripts-cells: $(SCRIPTS_CELLS)/ready

# Name the netlist in the make that builds it, since a caller that ran
# before the layout existed would pick the placed database
scripts-netlist: $(SCRIPTS_NETLIST)

# Scan shift through every chain
check-scan: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)/ready
	@tools/scan_shift.sh $(SCRIPTS_NETLIST)

# Control outputs after reset from X
check-reset: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)/ready
	@tools/reset_x.sh $(SCRIPTS_NETLIST)

# Virus against sustained standard-cell power
check-power-ratio: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)/ready
	@tools/power_ratio.sh $(SCRIPTS_NETLIST)

# Utilization, Vt mix, size and clock tree of a database
# Arguments: the database, its stage (placed or floorplan) and the log's name.
define run_metrics
@mkdir -p $(SCRIPTS_BUILD)
@echo "metrics: $(1)"
@METRICS_LAYOUT=$(1) METRICS_STAGE=$(2) METRICS_SDC=$(CURDIR)/constraints/func.sdc \
  timeout 600 laypnr -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/metrics.tcl \
  > $(SCRIPTS_BUILD)/$(3).log 2>&1; status=$$?; \
  grep '^metrics:' $(SCRIPTS_BUILD)/$(3).log; \
  test $$status -eq 0 || { grep '^Error' $(SCRIPTS_BUILD)/$(3).log; echo "metrics: FAIL, exit $$status"; exit 1; }
endef

# The latest database, final, routed or placed
check-metrics: $(SCRIPTS_ODB)
	$(call run_metrics,$(SCRIPTS_ODB),placed,metrics)

# The placed database, before the clock tree
check-metrics-place: $(SCRIPTS_PLACE_ODB)
	$(call run_metrics,$(SCRIPTS_PLACE_ODB),placed,metrics_place)

# The floorplan database, with the netlist before taps
check-metrics-floorplan: $(SCRIPTS_FLOORPLAN_ODB)
	$(call run_metrics,$(SCRIPTS_FLOORPLAN_ODB),floorplan,metrics_floorplan)

check-scripts: check-scan check-reset check-power-ratio check-metrics
