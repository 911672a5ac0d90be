# Lathe-RCU build

ORFS_DIR = /opt/orfs/flow
WORK = $(CURDIR)/build/lathe_rcu
RESULTS = $(WORK)/results
FLOW_CHECKS = $(CURDIR)/build/flow

ORFS = $(MAKE) --no-print-directory -C $(ORFS_DIR) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs \
	REPORTS_DIR=$(WORK)/reports OBJECTS_DIR=$(WORK)/objects
OPENROAD = openroad -no_init -threads 4 -exit

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = $(wildcard flow/constraints/*.sdc)
SYNTH_HOOKS = flow/scripts/synth_lanes.tcl
FLOORPLAN_HOOKS = $(addprefix flow/scripts/,floorplan_size.tcl strips.tcl tracks.tcl routing_layers.tcl \
	floorplan_post.tcl pins.tcl macro_place.tcl rows.tcl pdn.tcl pdn_post.tcl supply_connect.tcl)
PLACE_HOOKS = $(addprefix flow/scripts/,supply_connect.tcl resize_post.tcl place_post.tcl)
EARLY_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: synth floorplan global-place place ci-flow early check-constraints check-floorplan \
	check-floorplan-fault timing picture clean-flow

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# Each stage restarts when its own inputs change
$(RESULTS)/1_synth.odb: $(RTL) design.json flow/config.mk $(CONSTRAINTS) $(SYNTH_HOOKS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scripts/supply_connect.tcl \
	flow/scripts/global_place_post.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(PLACE_HOOKS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Synthesis through global placement from a clean build, then the constraint and floorplan checks
ci-flow:
	rm -rf $(WORK)
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory check-constraints check-floorplan FLOORPLAN_ODB=$(RESULTS)/3_3_place_gp.odb

# Constraints and taps of every mode on the placed database
early: $(EARLY_ODB)
	signoff run signoff/lathe_rcu.toml --early $(EARLY_ODB) --out $(FLOW_CHECKS)/signoff_early

# Every mode's SDC, and the flow's, matches the design and leaves no endpoint unconstrained
check-constraints: $(EARLY_ODB)
	for mode in func shift bist flow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	    RUN_LOG_NAME_STEM=check_constraints_$$mode CHECK_MODE=$$mode CHECK_ODB=$(abspath $(EARLY_ODB)) NUM_CORES=4 || exit 1; \
	done

# Floorplan and scan targets on the placed database and the flow settings
FLOORPLAN_ODB ?= $(RESULTS)/3_place.odb
check-floorplan: $(FLOORPLAN_ODB)
	ODB=$(FLOORPLAN_ODB) FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on each damaged copy
check-floorplan-fault: $(FLOORPLAN_ODB)
	tests/faults/run_faults.sh $(FLOORPLAN_ODB) $(RESULTS)/2_1_floorplan.odb $(FLOW_CHECKS)/faults

# Placed timing of the functional mode, with the SRAM read paths and a breakdown of the worst paths
TIMING_MODE ?= func
timing: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$(TIMING_MODE) \
	  TIMING_ODB=$(RESULTS)/3_place.odb TIMING_MODE=$(TIMING_MODE) TIMING_DIR=$(FLOW_CHECKS)/timing_$(TIMING_MODE) NUM_CORES=4

# Small picture of the placed layout
PICTURE_LEFS = /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,512x32 512x16 256x32,/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_$(m)_c2_bm_bist.lef)
picture: $(RESULTS)/3_place.odb
	mkdir -p $(FLOW_CHECKS)
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_place.odb $(FLOW_CHECKS)/3_place.def > $(FLOW_CHECKS)/write_def.tcl
	$(OPENROAD) $(FLOW_CHECKS)/write_def.tcl
	klayout -b -r flow/scripts/layout_picture.py -rd defpath=$(FLOW_CHECKS)/3_place.def \
	  -rd "lefs=$(PICTURE_LEFS)" -rd png=$(FLOW_CHECKS)/layout.png -rd width=800

clean-flow:
	rm -rf $(WORK)

include scripts/checks.mk
include flow/backend_targets.mk
include flow/integration.mk

# Test command of the README and of CI: sources, bench, mutants and coverage,
# then the flow through global placement and its constraint, tap and floorplan checks
SIGNOFF_CI = $(CURDIR)/build/signoff/ci
test:
	signoff run signoff/lathe_rcu.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_CI)
	$(MAKE) --no-print-directory check-four-state
	$(MAKE) --no-print-directory check-queue-depth
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early EARLY_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan-fault FLOORPLAN_ODB=$(RESULTS)/3_3_place_gp.odb
