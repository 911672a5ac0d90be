# Own sign-off checks

# Netlists and the sign-off run that the checks read
BIST_NETLIST ?= build/lathe_rcu/results/1_2_yosys.v
SCAN_NETLIST ?= build/signoff/lathe_rcu/layout/final.v
SIGNOFF_RUN ?= build/signoff/lathe_rcu

.PHONY: check-four-state check-queue-depth check-scan check-bist-netlist check-current-density check-own-faults

check-four-state:
	scripts/sim_four_state.sh

check-queue-depth:
	scripts/sim_queue_depth.sh

check-scan:
	scripts/sim_scan.sh $(SCAN_NETLIST)

check-bist-netlist:
	scripts/sim_bist_netlist.sh $(BIST_NETLIST)

check-current-density:
	scripts/check_current_density.py $(SIGNOFF_RUN)

# Each check must fail on its own bad input
check-own-faults:
	BIST_NETLIST=$(BIST_NETLIST) SCAN_NETLIST=$(SCAN_NETLIST) tests/faults/own/run_own_faults.sh
