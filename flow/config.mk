# Lathe-RCU flow settings

# Design
export DESIGN_NAME = lathe_rcu
export DESIGN_NICKNAME = lathe_rcu
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR = $(PROJECT_DIR)/flow/constraints
SRAM_DIR = /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the RTL list from design.json, unless the caller names other sources
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(CONSTRAINTS_DIR)/lathe_rcu_flow.sdc

# Threads, the same in every stage and in the back end (BACKEND_THREADS)
export NUM_CORES = 12

# Macros and corners
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
# Map against the slow corner, where the clock is specified
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_lanes.tcl
export LANE_MODULE ?= rcu_lane
# The area script maps for delay (map -B with buffering and sizing) and gives the faster logic on this kit
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Core sized by floorplan_size.tcl from the synthesized netlist
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export FLOORPLAN_UTILIZATION = 50
# Die of the frozen RTL at 50% utilization (width and height in um); the core is the die less the margins
export FROZEN_DIE = 2830.56 1769.04
export DIE_ASPECT_RATIO = 1.6
export CORE_MARGIN_X = 15.36
export CORE_MARGIN_Y = 15.12
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan and pins
# Swap to scan flops before the power grid, since scan_replace fails on IHP once the grid exists
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export STRIP_CHANNEL = 120
export CORRIDOR_WIDTH = 60
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_post.tcl

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven global placement stays off on IHP once the scan flops are in
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_post.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl

# Timing repair after the tree
export HOLD_SLACK_MARGIN = 0.05

# Back end: scan stitching, clock tree, routing and finishing
include $(PROJECT_DIR)/flow/backend.mk
