# Lathe-RCU integration reports

INTEGRATION_ODB ?= $(ECO_RESULTS)/6_final.odb
INTEGRATION_SPEF_DIR ?= build/signoff/lathe_rcu/parasitics
INTEGRATION_SDC ?= flow/constraints/lathe_rcu_func.sdc
INTEGRATION_OUT ?= build/lathe_rcu/integration
INTEGRATION_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
INTEGRATION_THREADS = 2

integration_dir = $(abspath $(INTEGRATION_OUT))
INTEGRATION_ORFS = $(MAKE) --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(INTEGRATION_THREADS) WORK_HOME=$(integration_dir) RESULTS_DIR=$(integration_dir) \
	LOG_DIR=$(integration_dir) REPORTS_DIR=$(integration_dir) OBJECTS_DIR=$(integration_dir)/objects

.PHONY: clock-insertion

# Clock insertion delay from clk_core and clk_ring to the registers, one corner a session, on the
# final database with sign-off's extraction
# The target has no file prerequisites so that it never starts a stage of the flow. Run it after
# 'make signoff', whose parasitics it reads.
clock-insertion:
	test -f $(INTEGRATION_ODB) || { echo "clock insertion: no database $(INTEGRATION_ODB)"; exit 1; }
	mkdir -p $(integration_dir)
	for corner in $(INTEGRATION_CORNERS); do \
	  test -f $(INTEGRATION_SPEF_DIR)/$$corner.spef || { echo "clock insertion: no $$corner.spef in $(INTEGRATION_SPEF_DIR)"; exit 1; }; \
	  $(INTEGRATION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_clock_insertion.tcl \
	    RUN_LOG_NAME_STEM=clock_insertion_$${corner%%_*} CORNERS=$${corner%%_*} REPORT_ODB=$(abspath $(INTEGRATION_ODB)) \
	    REPORT_SDC=$(abspath $(INTEGRATION_SDC)) REPORT_SPEF=$(abspath $(INTEGRATION_SPEF_DIR))/$$corner.spef \
	    REPORT_DIR=$(integration_dir) || exit 1; \
	done
	cd $(integration_dir) && grep '^Clock insertion: clk_' $(foreach corner,$(INTEGRATION_CORNERS),clock_insertion_$(firstword $(subst _, ,$(corner))).log)
