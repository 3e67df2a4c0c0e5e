# Functional ECO in metal on a released base

# The makefile no longer includes this file. It and the metal ECO target
# below run at commit fb43588 (release 1.6), as tools/eco.mk and
# tools/flow.mk there.

# The ECO's RTL and bench stand as patches under eco/NAME and are applied to
# a copy in the build folder, so that rtl/, tb/ and the flow stay those of
# the base release and make rebuilds the base exactly.
ECO_NAME ?= host_error_count
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = $(BUILD)/eco/$(ECO_NAME)
ECO_COPY = $(ECO_BUILD)/copy
ECO_BASE_COMMIT = $(strip $(file < $(ECO_DIR)/base_commit))
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch)
ECO_METAL_PATCH = $(ECO_BUILD)/metal.patch
ECO_BASE_DEF = build/flow/results/asap7/rre/base/6_final.def
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_COPY_FILES = rtl tb tests model constraints design.json
PYTHON_EXE ?= python3

# Everything that the base's synthesis and layout read
ECO_BASE_INPUTS = rtl constraints flow/config.mk tools/synth.mk tools/synth.tcl tools/flow.mk scripts/flow_sdc.sh \
  $(sort $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_HOOKS_$(stage))))

.PHONY: eco eco-base-check eco-copy eco-synth eco-patch eco-layout eco-drc eco-patch-fail

eco: eco-base-check
	$(MAKE) synth
	$(MAKE) layout-final
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	$(MAKE) eco-drc

# Stop when an input of the base differs from the base release's commit
eco-base-check:
	@test -n "$(ECO_BASE_COMMIT)" || { echo "ECO: no base commit in $(ECO_DIR)/base_commit"; exit 1; }
	@git cat-file -e $(ECO_BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "ECO: base commit $(ECO_BASE_COMMIT) is not in this clone's history"; exit 1; }
	@changed=$$(git diff --name-only $(ECO_BASE_COMMIT) -- $(ECO_BASE_INPUTS); \
	    git ls-files --others --exclude-standard -- $(ECO_BASE_INPUTS)); \
	  if [ -n "$$changed" ]; then \
	    echo "ECO: the base's inputs differ from commit $(ECO_BASE_COMMIT):"; echo "$$changed" | sed 's/^/  /'; exit 1; \
	  fi
	@echo "ECO: the base's $(words $(ECO_BASE_INPUTS)) inputs equal those of commit $(ECO_BASE_COMMIT)"

# Copy the design and bench and apply the ECO's patches
# The copy's design.json names its files from the project's root, as the
# sign-off run reads them.
$(ECO_COPY)/applied: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPY_FILES) 2>/dev/null)
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@cp -r $(ECO_COPY_FILES) $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
	  echo "ECO: applying $$patch"; \
	  patch -s -p1 -d $(ECO_COPY) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	  prefix, path = sys.argv[1], sys.argv[2]; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  bench = design["bench"]; bench["files"] = [prefix + name for name in bench["files"]]; \
	  bench["data"] = [prefix + name for name in bench["data"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_COPY)/ $(ECO_COPY)/design.json
	@touch $@

eco-copy: $(ECO_COPY)/applied

# Synthesize the patched RTL, the ECO's reference netlist
$(ECO_SYNTH_DIR)/rre.v: $(ECO_COPY)/applied constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "ECO: synthesizing the patched RTL"
	@cd $(ECO_COPY) && $(SYNTH_TOOL) --run-record $(abspath $(ECO_SYNTH_DIR))/run.json $(CURDIR)/tools/synth.tcl \
	  $(abspath $(ECO_SYNTH_DIR)) $(SYNTH_THREADS) $(SYNTH_LIBS) > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_DIR)/rre.v

# Write the metal patch from the gate description on the base's final DEF
$(ECO_METAL_PATCH): $(ECO_DIR)/gates.txt scripts/eco_patch.py scripts/spare_inventory.py $(ECO_BASE_DEF)
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco_patch.py --def $(ECO_BASE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --description $(ECO_DIR)/gates.txt --output $@ --table $(ECO_BUILD)/spares_used.txt > $(ECO_BUILD)/eco_patch.log \
	  || { cat $(ECO_BUILD)/eco_patch.log; exit 1; }
	@tail -1 $(ECO_BUILD)/eco_patch.log

eco-patch: $(ECO_METAL_PATCH)

# Route the patch on the base's final database
eco-layout: eco-base-check $(ECO_METAL_PATCH)
	$(MAKE) layout-eco-metal FLOW_VARIANT=$(ECO_NAME) ECO_BASE=base ECO_PATCH=$(ECO_METAL_PATCH)

# Run the flow's DRC deck on the windows around the ECO's changed wires
# Sign-off's DRC reads a sample of windows, which need not hold the ECO's.
ECO_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ECO_RESULTS = build/flow/results/asap7/rre/$(ECO_NAME)

eco-drc:
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "ECO: no final GDS in $(ECO_RESULTS)"; exit 1; }
	$(PYTHON_EXE) scripts/eco_drc.py --base-def $(ECO_BASE_DEF) --eco-def $(ECO_RESULTS)/6_final.def \
	  --base-gds build/flow/results/asap7/rre/base/6_final.gds --gds $(ECO_RESULTS)/6_final.gds --deck $(ECO_DRC_DECK) --work $(ECO_BUILD)/drc

# The patch writer must stop on an unknown spare, a spare used twice, a
# wrong kind, and a spare that the ECO's own layout already uses
ECO_FAIL_CASES = eco_unknown_spare:$(ECO_BASE_DEF) eco_spare_twice:$(ECO_BASE_DEF) eco_wrong_kind:$(ECO_BASE_DEF) \
  eco_spare_in_use:build/flow/results/asap7/rre/$(ECO_NAME)/6_final.def

eco-patch-fail:
	@for pair in $(ECO_FAIL_CASES); do \
	  case=tests/scripts_fail/$${pair%%:*}.txt; def=$${pair#*:}; \
	  if python3 scripts/eco_patch.py --def $$def $(addprefix --lef ,$(SPARE_LEFS)) \
	       --description $$case --output $(BUILD)/eco_fail.patch > $(BUILD)/eco_fail.log 2>&1; then \
	    echo "ECO: $$case was taken"; exit 1; \
	  fi; \
	  grep -q "eco patch: FAIL" $(BUILD)/eco_fail.log || { cat $(BUILD)/eco_fail.log; exit 1; }; \
	  grep "eco patch: FAIL" $(BUILD)/eco_fail.log; \
	done
	@echo "ECO: the patch writer stopped on each of $(words $(ECO_FAIL_CASES)) bad descriptions"

.PHONY: layout-eco-metal

# Metal-only ECO on a finished layout
# The base variant's final database is copied in as the start, and the ECO
# writes its own variant's 6_1_fill.odb, which the final report and the GDS
# merge then take. The flow has no metal fill, so that stands for the fill
# step. A variant that holds a routed database of the flow is never cleared.
ECO_BASE ?= base
ECO_PATCH ?=
ECO_BASE_RESULTS = $(LAYOUT_WORK)/results/asap7/rre/$(ECO_BASE)

layout-eco-metal:
	@test -n "$(FLOW_VARIANT)" && [ "$(FLOW_VARIANT)" != "$(ECO_BASE)" ] && [ ! -f $(LAYOUT_RESULTS)/5_route.odb ] \
	  || { echo "Layout: the ECO needs a FLOW_VARIANT of its own"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "Layout: no patch file ECO_PATCH=$(ECO_PATCH)"; exit 1; }
	@test -f $(ECO_BASE_RESULTS)/6_final.odb || { echo "Layout: no finished layout in variant $(ECO_BASE)"; exit 1; }
	@rm -f $(LAYOUT_RESULTS)/eco_base.* $(LAYOUT_RESULTS)/6_* $(LAYOUT_LOGS)/6_*
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	@cp -p $(ECO_BASE_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/eco_base.odb
	@for sdc in eco_base 6_1_fill 6_final; do cp -p $(ECO_BASE_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/$$sdc.sdc; done
	@echo "Layout: metal-only ECO on $(ECO_BASE) with $(ECO_PATCH)"
	@$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_eco_metal \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) > /dev/null 2>&1; \
	grep -E "^Metal ECO:|ERROR" $(LAYOUT_LOGS)/6_eco_metal.log; \
	grep -q "^Metal ECO: clean" $(LAYOUT_LOGS)/6_eco_metal.log || { echo "Layout: the metal-only ECO failed"; exit 1; }
	$(LAYOUT_MAKE) do-6_report do-gds
	$(LAYOUT_WRITE_DEFS)
	@test -s $(LAYOUT_RESULTS)/6_final.gds || { echo "Layout: no GDS written"; exit 1; }
	@echo "Layout: GDS in $(LAYOUT_RESULTS)/6_final.gds"
	$(MAKE) --no-print-directory layout-route-check
