# Lathe-RCU back end: scan, clock tree, routing, ECO, views and sign-off

ORFS_DIR ?= /opt/orfs/flow
BACKEND_CONFIG ?= $(CURDIR)/flow/config.mk
BACKEND_PLACED ?= $(CURDIR)/build/lathe_rcu/results/3_place.odb
BACKEND_WORK ?= $(CURDIR)/build/lathe_rcu/backend
BACKEND_RESULTS = $(BACKEND_WORK)/results
FINAL_WORK = $(BACKEND_WORK)/antenna
ECO_RESULTS = $(FINAL_WORK)/results
VIEWS_DIR = $(BACKEND_WORK)/views
SIGNOFF_CONFIG ?= signoff/lathe_rcu.toml
SIGNOFF_OUT ?= build/signoff/lathe_rcu
# --record writes the run's figures to runs/signoff.csv, which the record check holds later runs to
SIGNOFF_ARGS ?=
BACKEND_THREADS = 12

orfs_in = $(MAKE) --no-print-directory -C $(ORFS_DIR) DESIGN_CONFIG=$(BACKEND_CONFIG) NUM_CORES=$(BACKEND_THREADS) \
	WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects
BACKEND_ORFS = $(call orfs_in,$(BACKEND_WORK))
ECO_ORFS = $(call orfs_in,$(FINAL_WORK))

.PHONY: stitch check-scan-stitch cts grt route finish gds eco scan-enable routed-picture sram-clock antenna-probe ir-pictures signoff

# Each stage reruns when its database or its own scripts change. A change of flow/backend.mk alone
# reruns nothing: restart the stage it concerns with 'make backend-do-STEP' (ORFS step names, such
# as 4_1_cts or 5_1_grt).
backend-do-%:
	$(BACKEND_ORFS) do-$*

stitch: $(BACKEND_RESULTS)/3_place.odb
cts: $(BACKEND_RESULTS)/4_cts.odb
grt: $(BACKEND_RESULTS)/5_1_grt.odb
route: $(BACKEND_RESULTS)/5_route.odb
finish gds: $(BACKEND_RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

# Stitch the chains on the placed database; the result is the back end's own 3_place.odb
$(BACKEND_RESULTS)/3_place.odb: $(BACKEND_PLACED) flow/scripts/scan_stitch.tcl
	mkdir -p $(BACKEND_RESULTS)
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan \
	  SCAN_INPUT_ODB=$(abspath $(BACKEND_PLACED)) SCAN_INPUT_SDC=$(abspath $(BACKEND_PLACED:.odb=.sdc)) \
	  SCAN_OUTPUT_ODB=$(BACKEND_RESULTS)/3_6_scan.odb SCAN_OUTPUT_SDC=$(BACKEND_RESULTS)/3_6_scan.sdc \
	  SCAN_OUTPUT_NETLIST=$(BACKEND_RESULTS)/3_6_scan.v
	cp $(BACKEND_RESULTS)/3_6_scan.sdc $(BACKEND_RESULTS)/3_place.sdc
	cp $(BACKEND_RESULTS)/3_6_scan.odb $@

# Shift every chain in the stitched netlist
check-scan-stitch: $(BACKEND_RESULTS)/3_place.odb
	OUT=$(BACKEND_WORK)/checks/scan scripts/sim_scan.sh $(BACKEND_RESULTS)/3_6_scan.v

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(wildcard flow/scripts/cts_*.tcl) flow/scripts/wire_rc.tcl
	$(BACKEND_ORFS) do-4_1_cts do-4_cts

# Global routing by a script of our own; detailed routing then goes on in the stock flow
$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb flow/scripts/route_global.tcl flow/scripts/wire_rc.tcl \
	flow/antenna_sram_pins.txt
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-finish do-gds

# Sign-off's own extraction of a database, for an ECO round on it: a copy of the sign-off
# configuration pointed at that database, run for its parasitics alone. The stock final report
# extracts nominal wires, and sign-off then read 0.7 ns more setup miss (run 10).
# $(1): the folder of the copy, $(2): the database it points at, an absolute path
FINAL_ODB = build/lathe_rcu/backend/antenna/results/6_final.odb
define signoff_parasitics
$(1)/parasitics.done: $(2) $(SIGNOFF_CONFIG)
	mkdir -p $(1)
	sed -e 's#$(FINAL_ODB)#$(2)#' $(SIGNOFF_CONFIG) > $(1)/lathe_rcu_$(notdir $(1)).toml
	signoff run $(1)/lathe_rcu_$(notdir $(1)).toml --only parasitics -j $(BACKEND_THREADS) --out $(1)/run
	touch $$@
endef

# An ECO round writes the fill stage of a variant of its own, which the next round or the final
# report reads. $(1): the round's folder, $(2): the database it starts from, $(3): the folder of
# sign-off's parasitics of that database, $(4): the router's marker report of that database
ECO_OPTIONS = ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=0.15 ECO_WEAK_DRIVER_CAP=0.06 ECO_WEAK_DRIVER_SLACK=0.5 \
	ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_ELECTRICAL_MARGIN=10 ECO_ELECTRICAL_SCREEN=0.15 ECO_ELECTRICAL_FAR=100
define eco_round
$(1)/results/6_1_fill.odb: $(3)/parasitics.done flow/scripts/eco.tcl
	mkdir -p $(1)/results
	$(call orfs_in,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT=$(2) ECO_INPUT_SDC=$(basename $(2)).sdc ECO_SPEF_DIR=$(3)/run/parasitics \
	  ECO_DRC_REPORT=$(4) $(ECO_OPTIONS)
endef

# Three rounds of eco.tcl on sign-off's extraction of the database before each: the first mends the
# routed block, the second what the first round's reroute moved, the third what is left of that
# (run 13's second round started from 0.134 ns of hold miss at slow after the first round's reroute
# of 1,681 nets). A round with nothing to mend writes its database unchanged, at the cost of its
# extraction and a load.
ROUTED_SIGNOFF = $(BACKEND_WORK)/signoff_routed
ECO1_WORK = $(BACKEND_WORK)/eco
ECO1_SIGNOFF = $(BACKEND_WORK)/signoff_eco
ECO2_WORK = $(BACKEND_WORK)/eco_2
ECO2_SIGNOFF = $(BACKEND_WORK)/signoff_eco_2
$(eval $(call signoff_parasitics,$(ROUTED_SIGNOFF),$(BACKEND_RESULTS)/5_route.odb))
$(eval $(call eco_round,$(ECO1_WORK),$(BACKEND_RESULTS)/5_route.odb,$(ROUTED_SIGNOFF),$(BACKEND_WORK)/reports/5_route_drc.rpt))
$(eval $(call signoff_parasitics,$(ECO1_SIGNOFF),$(ECO1_WORK)/results/6_1_fill.odb))
$(eval $(call eco_round,$(ECO2_WORK),$(ECO1_WORK)/results/6_1_fill.odb,$(ECO1_SIGNOFF),$(ECO1_WORK)/reports/6_0_eco_drc.rpt))
$(eval $(call signoff_parasitics,$(ECO2_SIGNOFF),$(ECO2_WORK)/results/6_1_fill.odb))
ECO3_WORK = $(BACKEND_WORK)/eco_3
$(eval $(call eco_round,$(ECO3_WORK),$(ECO2_WORK)/results/6_1_fill.odb,$(ECO2_SIGNOFF),$(ECO2_WORK)/reports/6_0_eco_drc.rpt))

# Antenna round: the strict antenna probe on the third round's GDS, then a diode on the net of each
# pin that its gate markers lead to. OpenROAD's check leaves out the metal inside the SRAM pins, and
# in run 14 the strict deck found 16 SRAM inputs and 4 cell inputs at ratios of 200.2 to 219.0 that
# OpenROAD's check had passed (128.8 to 198.3 on the SRAM nets). Which nets they are moves from run
# to run with the routes. A probe that finds no marker leaves an empty list, and the round then
# writes its database unchanged. The probe exits 1 when it found markers and listed their pins.
ANTENNA_ROUND_PROBE = $(BACKEND_WORK)/antenna_probe_eco_3
$(ECO3_WORK)/results/6_final.gds: $(ECO3_WORK)/results/6_1_fill.odb
	$(call orfs_in,$(ECO3_WORK)) do-6_report do-gds
$(ANTENNA_ROUND_PROBE)/antenna_pins.txt: $(ECO3_WORK)/results/6_final.gds scripts/antenna_probe.sh flow/scripts/antenna_pins.tcl
	rm -f $@
	scripts/antenna_probe.sh $(ECO3_WORK)/results/6_final.gds $(ECO3_WORK)/results/6_final.odb $(ANTENNA_ROUND_PROBE) || test $$? -eq 1
	test -f $@
$(ECO_RESULTS)/6_1_fill.odb: $(ANTENNA_ROUND_PROBE)/antenna_pins.txt flow/scripts/antenna_round.tcl
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_round.tcl RUN_LOG_NAME_STEM=6_0_antenna \
	  ANTENNA_INPUT=$(ECO3_WORK)/results/6_1_fill.odb ANTENNA_INPUT_SDC=$(ECO3_WORK)/results/6_1_fill.sdc \
	  ANTENNA_PINS=$(ANTENNA_ROUND_PROBE)/antenna_pins.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

include flow/views.mk

# Clock lead of the SRAM clock pins on the registers' mean, on the final database with sign-off's
# extraction at the slow and fast corners
sram-clock: $(ECO_RESULTS)/6_final.gds
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_sram_clock.tcl RUN_LOG_NAME_STEM=sram_clock_$${corner%%_*} \
	    CORNERS=$${corner%%_*} REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_SDC=$(CURDIR)/flow/constraints/lathe_rcu_func.sdc \
	    REPORT_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/$$corner.spef || exit 1; \
	done

# Strict antenna probe of the final GDS: the kit's antenna deck in the stricter form of sign-off's
# notes, which also reads the wires inside the SRAMs. It fails when any gate is over the ratio and
# then writes the SRAM pins next to those gates for flow/antenna_sram_pins.txt. About 30 minutes.
# ANTENNA_GDS and ANTENNA_ODB name another database, such as the third round's, and ANTENNA_OUT its folder.
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_ODB ?= $(ECO_RESULTS)/6_final.odb
ANTENNA_OUT ?= $(BACKEND_WORK)/antenna_probe
antenna-probe: $(ECO_RESULTS)/6_final.gds
	scripts/antenna_probe.sh $(ANTENNA_GDS) $(ANTENNA_ODB) $(ANTENNA_OUT)

# The whole sign-off run, then the project's own checks on its outputs
# Both parts always run, and the target fails if either does
# Picture of the final layout without the supply wires, for the run records
routed-picture: $(ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/runs/lathe_rcu_routed.png \
	  openroad -no_init -exit flow/scripts/views_pictures.tcl

# Static drop on Metal1 from the node voltages of the last sign-off run, for the run records
ir-pictures:
	tclsh flow/scripts/views_ir_picture.tcl $(SIGNOFF_OUT)/ir/VDD.voltage.csv 1.2 Metal1 runs/lathe_rcu_ir_vdd.png
	tclsh flow/scripts/views_ir_picture.tcl $(SIGNOFF_OUT)/ir/VSS.voltage.csv 0.0 Metal1 runs/lathe_rcu_ir_vss.png

# The strict antenna probe runs beside sign-off, since it takes about as long on one thread. The
# checks are called through CHECKS_MAKE, because make runs a line that names MAKE even under -n,
# and 'make -n signoff' would then start the whole sign-off run.
CHECKS_MAKE = $(MAKE)
signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	mkdir -p $(ANTENNA_OUT); \
	scripts/antenna_probe.sh $(ANTENNA_GDS) $(ANTENNA_ODB) $(ANTENNA_OUT) > $(ANTENNA_OUT).log 2>&1 & probe=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$probe || status=1; \
	cat $(ANTENNA_OUT).log; \
	$(CHECKS_MAKE) --no-print-directory -k -f scripts/checks.mk check-four-state check-queue-depth check-scan check-bist-netlist check-current-density \
	  check-own-faults SCAN_NETLIST=$(SIGNOFF_OUT)/layout/final.v BIST_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	  SIGNOFF_RUN=$(SIGNOFF_OUT) || status=1; \
	$(CHECKS_MAKE) --no-print-directory scan-enable sram-clock || status=1; \
	exit $$status

# scan_en slack and insertion delay in shift, on the final database with sign-off's extraction
scan-enable: $(ECO_RESULTS)/6_final.gds
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable_$${corner%%_*} \
	    CORNERS=$${corner%%_*} REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_SDC=$(CURDIR)/flow/constraints/lathe_rcu_shift.sdc \
	    REPORT_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/$$corner.spef || exit 1; \
	done
