# Lathe-RCU hand-off views

# Hand-off views of the final database: GDS, LEF, Liberty at each corner in a session of its own,
# netlist, sign-off's SPEF at each corner and a stand-alone SDC for each mode
# The timing views are written without set_driving_cell, because write_timing_model adds the
# driver's delay at clk_core to every arc and so makes the clock-to-output times look later than they are
.PHONY: views views-check views-check-fault views-arcs views-lef-check

VIEWS_MODES = func shift bist
VIEWS_CORNERS = slow typ fast
VIEWS_THREADS ?= 2
VIEWS_WORK ?= $(VIEWS_DIR)-work
views_orfs = $(MAKE) --no-print-directory -C $(ORFS_DIR) DESIGN_CONFIG=$(BACKEND_CONFIG) NUM_CORES=$(VIEWS_THREADS) \
	WORK_HOME=$(VIEWS_WORK) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(VIEWS_WORK)/logs REPORTS_DIR=$(VIEWS_WORK)/reports \
	OBJECTS_DIR=$(VIEWS_WORK)/objects

# Sign-off's extraction of the final database, which the models, the SDCs' reference pins and the
# hand-off SPEFs come from. VIEWS_PARASITICS names another sign-off extraction of the same database.
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

# The mode SDCs source sign-off's port budget helper, which the chip level does not have. Each is
# rewritten on the final database with the reference pins that at_mean_arrival picks at all three corners.
views: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell/d' flow/constraints/lathe_rcu_func.sdc > $(VIEWS_DIR)/lathe_rcu_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(views_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEWS_DIR)/lathe_rcu_model.sdc \
	    VIEW_SPEF_DIR=$(abspath $(VIEWS_PARASITICS)) || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(views_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    CORNERS="$(VIEWS_CORNERS)" VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) VIEW_SPEF_DIR=$(abspath $(VIEWS_PARASITICS)) || exit 1; \
	done
	rm -f $(VIEWS_DIR)/lathe_rcu.sdc
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/lathe_rcu.gds
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_PARASITICS)/$${corner}_*.spef $(VIEWS_DIR)/lathe_rcu_$$corner.spef || exit 1; done
	ls -l $(VIEWS_DIR)

# Kit files that the chip level has besides the views
VIEWS_PLATFORM = $(ORFS_DIR)/platforms/ihp-sg13g2
VIEWS_SRAM_DIR = /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lef/$(sram).lef)
views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lib/$(sram)_$(2).lib)
VIEWS_SLOW_LIBS = $(call views_libs,slow_1p08V_125C,slow_1p08V_125C)
VIEWS_TYP_LIBS = $(call views_libs,typ_1p20V_25C,typ_1p20V_25C)
VIEWS_FAST_LIBS = $(call views_libs,fast_1p32V_m40C,fast_1p32V_m55C)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Read each mode's SDC back on the views alone at the slow corner. The check fails on a name that
# matches nothing, a SPEF that leaves a net out, or an unconstrained endpoint. VIEWS_SDC_DIR names
# other SDCs.
VIEWS_SDC_DIR ?= $(VIEWS_DIR)
views-check:
	mkdir -p $(VIEWS_WORK)/check
	for mode in $(VIEWS_MODES); do \
	  VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_SDC_DIR)/lathe_rcu_$$mode.sdc VIEWS_NETLIST=$(VIEWS_DIR)/lathe_rcu.v \
	  VIEWS_SPEF=$(VIEWS_DIR)/lathe_rcu_slow.spef VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(VIEWS_SLOW_LIBS)" \
	    $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/check/$$mode.log flow/scripts/check_views_sdc.tcl || exit 1; \
	done

# Damaged copies of the SDCs and of the LEF, each of which its check must fail
views-check-fault:
	scripts/check_views_faults.sh $(VIEWS_DIR) $(VIEWS_WORK)/faults

# Port arcs of each Liberty model against the block's own timing on sign-off's extraction of that
# corner. A second session times the block as write_timing_model sees it (no driving cell, no
# derates), which must give the model's values.
views-arcs:
	mkdir -p $(VIEWS_WORK)/arcs
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $(VIEWS_DIR)/lathe_rcu_func.sdc > $(VIEWS_WORK)/arcs/lathe_rcu_modelled.sdc
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in \
	    slow) extraction=slow_1p08V_125C; libs="$(VIEWS_SLOW_LIBS)";; \
	    typ) extraction=typ_1p20V_25C; libs="$(VIEWS_TYP_LIBS)";; \
	    fast) extraction=fast_1p32V_m40C; libs="$(VIEWS_FAST_LIBS)";; \
	  esac; \
	  for session in block:$(VIEWS_PARASITICS)/$$extraction.spef:$(VIEWS_DIR)/lathe_rcu_func.sdc \
	      modelled:$(VIEWS_DIR)/lathe_rcu_$$corner.spef:$(VIEWS_WORK)/arcs/lathe_rcu_modelled.sdc; do \
	    name=$${session%%:*}; files=$${session#*:}; \
	    VIEWS_CORNER=$$corner VIEWS_SPEF=$${files%%:*} VIEWS_SDC=$${files#*:} VIEWS_NETLIST=$(VIEWS_DIR)/lathe_rcu.v \
	    VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$$libs" VIEWS_OUT=$(VIEWS_WORK)/arcs/$${name}_$$corner.tsv \
	      $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/arcs/$${name}_$$corner.log flow/scripts/views_arcs_block.tcl || exit 1; \
	  done; \
	  VIEWS_CORNER=$$corner VIEWS_LIB=$(VIEWS_DIR)/lathe_rcu_$$corner.lib VIEWS_PINS=$(VIEWS_WORK)/arcs/block_$$corner.tsv \
	  VIEWS_OUT=$(VIEWS_WORK)/arcs/model_$$corner.tsv VIEWS_WRAPPER=$(VIEWS_WORK)/arcs/model_top.v \
	    sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_arcs_model.tcl \
	    > $(VIEWS_WORK)/arcs/model_$$corner.log 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/arcs/model_$$corner.log; test $$status -eq 0 || exit 1; \
	done
	python3 scripts/views_arcs_table.py $(VIEWS_WORK)/arcs $(VIEWS_CORNERS) > $(VIEWS_WORK)/arcs/arcs.txt
	cat $(VIEWS_WORK)/arcs/arcs.txt

# Supply taps, pin order and top layer of the abstract. VIEWS_LEF names another LEF.
VIEWS_LEF ?= $(VIEWS_DIR)/lathe_rcu.lef
views-lef-check:
	python3 scripts/check_views_lef.py $(VIEWS_LEF) doc/interface.rst
