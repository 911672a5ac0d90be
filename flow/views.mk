# Lathe-RCU hand-off views

# Hand-off views of the final database: GDS, LEF, Liberty at each corner in a session of its own,
# netlist, SPEF and the functional SDC
# The timing views are written without set_driving_cell, because write_timing_model adds the
# driver's delay at clk_core to every arc and so makes the clock-to-output times look later than they are
.PHONY: views

views: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell/d' flow/constraints/lathe_rcu_func.sdc > $(VIEWS_DIR)/lathe_rcu_model.sdc
	for corner in slow typ fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/lathe_rcu_model.sdc || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/lathe_rcu.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS_DIR)/lathe_rcu.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS_DIR)/lathe_rcu.spef
	cp flow/constraints/lathe_rcu_func.sdc $(VIEWS_DIR)/lathe_rcu.sdc
	ls -l $(VIEWS_DIR)
