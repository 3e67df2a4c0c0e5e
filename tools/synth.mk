# Synthesis with gatesyn and equivalence with eqcheck

SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
SYNTH_THREADS ?= 4
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner cells, LVT first because the first library sets the units and
# the flops' Vt, then the macros last.
SYNTH_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64, \
  $(SYNTH_LIB_DIR)/$(macro).lib)
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

comma := ,
space := $(subst x,,x x)

$(SYNTH_NETLIST): $(RTL) constraints/func.sdc tools/synth.tcl tools/synth.mk
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL)) sources, $(words $(SYNTH_LIBS)) libraries"
	@$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_LIBS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Where the
# reference holds x, such as a read past the last of TAG_COUNT entries, the
# netlist may give any value there, so the job takes x as don't care.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(abspath $(realpath $(BUILD))/synth/equiv)
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_NETLIST)
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence: no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: writing the reference from the RTL"
	@$(SYNTH_TOOL) ref --top rre $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@unknown=$$(grep -cE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.found); \
	  if [ $$unknown -gt 0 ]; then echo dont_care; else echo free; fi > $(EQUIV_DIR)/golden_x; \
	  echo "equivalence: $$unknown unknown values in the RTL, golden_x $$(cat $(EQUIV_DIR)/golden_x)"
	@echo "equivalence: copying $(EQUIV_NETLIST) without scan_out"
	@perl -0777 -pe 's/(module\s+rre\s*\([^;]*?)(\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\)))/$$1/s; s/\boutput\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rre'"; \
	  echo "verilog_design2_top: 'rre'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQUIV_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, tck]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving $(EQUIV_NETLIST) against the RTL"
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equivalence: exit $$status"; test $$status -eq 0

# The layout's netlist is proved against the synthesized one, which equiv
# proves against the RTL, so the two proofs together take it to the RTL. A
# direct proof of the scan-stitched netlist against the RTL had not ended
# after 15 minutes, where each step takes under one.
EQUIV_LAYOUT_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
EQUIV_LAYOUT_DIR = $(abspath $(realpath $(BUILD))/synth/equiv-layout)

equiv-layout: $(EQUIV_LAYOUT_NETLIST)
	@test -f $(EQUIV_DIR)/in/ref.v.boxes || { echo "equivalence: run make equiv first, for the macros' boxes"; exit 1; }
	@rm -rf $(EQUIV_LAYOUT_DIR)
	@mkdir -p $(EQUIV_LAYOUT_DIR)/in
	@echo "equivalence: copying $(SYNTH_NETLIST) and $(EQUIV_LAYOUT_NETLIST) without scan_out"
	@for pair in $(SYNTH_NETLIST):synth.v $(EQUIV_LAYOUT_NETLIST):net.v; do \
	  perl -0777 -pe 's/(module\s+rre\s*\([^;]*?)(\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\)))/$$1/s; s/\boutput\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/' \
	    $${pair%%:*} > $(EQUIV_LAYOUT_DIR)/in/$${pair##*:}; \
	done
	@cp $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_LAYOUT_DIR)/in/boxes
	@{ echo "input_paths:"; \
	  echo "  - ['in/synth.v', 'in/boxes']"; \
	  echo "  - ['in/net.v', 'in/boxes']"; \
	  echo "verilog_design1_top: 'rre'"; \
	  echo "verilog_design2_top: 'rre'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, tck]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_LAYOUT_DIR)/job.yaml
	@echo "equivalence: proving $(EQUIV_LAYOUT_NETLIST) against the synthesized netlist"
	@cd $(EQUIV_LAYOUT_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equivalence: exit $$status"; test $$status -eq 0

# Cells and area of one unit synthesized alone: make unit-synth UNIT=rre_rob
UNIT ?= rre_rob
UNIT_DIR = $(BUILD)/unit/$(UNIT)

unit-synth: $(RTL) tools/unit_synth.tcl
	@mkdir -p $(UNIT_DIR)
	@$(SYNTH_TOOL) tools/unit_synth.tcl $(UNIT_DIR) $(SYNTH_THREADS) $(UNIT) $(SYNTH_LIBS) > $(UNIT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@awk '$$3 == "cells" && !all { all = 1; next } NF == 3 && $$3 ~ /_ASAP7_/ { n += $$1; a += $$2 } \
	  END { printf "unit $(UNIT): %d standard cells, %.1f um2 (macros left out)\n", n, a }' $(UNIT_DIR)/$(UNIT).cells.txt
	@echo "unit $(UNIT): $$(grep -cE '^ +[A-Za-z0-9_]+ +\\?[^ ]*\$$_(S?DFF|DLATCH)' $(UNIT_DIR)/$(UNIT).v) registers"
.PHONY: unit-synth
