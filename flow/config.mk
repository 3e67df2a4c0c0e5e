# Pinios-RRE layout settings

export DESIGN_NAME = rre
export DESIGN_NICKNAME = rre
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rre.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# Cell libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Macros
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
# The register file's LEF is a run-time copy with M4 obstructed in full, as
# in the other three macros, so that the router keeps off the ends of its
# supply rails beside the signal pins (scripts/macro_lef.sh).
REGFILE_LEF = $(PROJECT_DIR)/build/kit/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(foreach macro,$(filter-out fakeregfile_128x64,$(MACRO_MASTERS)),$(PLATFORM_DIR)/lef/$(macro).lef) $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
# The SRAMs have a typical view only, so the same view serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline was sized from the netlist of the frozen RTL (176f300) by
# outline.tcl and is fixed from then on, so a later netlist keeps it.
export DIE_AREA = 0 0 437.994 97.470
export CORE_AREA = 1.080 1.080 436.914 96.390
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Cells keep 2 um off every macro, by cut rows and by the placement halo.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export PIN_LAYER_ADJUSTMENT = 0.25
export UPPER_LAYER_ADJUSTMENT = 0.15

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare cell groups, fixed before detailed placement (specification,
# Floorplan, Spare cells)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement weighs nets by slack but keeps none of its trial
# repairs. Kept, its buffering on the rough placement left 7,765 buffers and
# inverters, a fifth of them on nets of one or two loads.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.68
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
# The tree builder balances the gated branches against the rest, with SLVT
# buffers to keep the insertion from the east edge under 350 ps.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Only the two largest buffers are given. With BUFx8 in the list the builder
# drove 100 um trunk hops with it, and the latest register moved from 353 to
# 379 ps between two placements. Without BUFx4 and BUFx8 it came at 340 ps,
# and without BUFx12f as well at 322 ps where BUFx12f had given 331.5 ps
# (estimates after the tree).
export CLOCK_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Leaf clusters span up to 30 um. At 20 um the gated registers of a bank
# entry, along their 84 um channel, took 14 leaves behind one BUFx24 that
# drove them over 56 fF.
export CTS_ARGS = -max_skew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 30 -buf_list "$(CLOCK_BUFFERS)" -root_buf BUFx24_ASAP7_75t_SL -apply_ndr none

# Repair after the tree
# The constraints are read again once the tree is built, so repair runs here
# rather than inside the tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SCAN_REORDER_TCL = $(FLOW_DIR)/scan_reorder.tcl
# Extracted wires read hold about 5 ps worse at the fast corner than the
# estimate, so a margin of 15 ps leaves about 10 ps at sign-off.
export HOLD_SLACK_MARGIN = 15
export SKIP_PIN_SWAP = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
