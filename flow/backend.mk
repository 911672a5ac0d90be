# Lathe-RCU back-end settings

# Scan
export SCAN_BAND_HEIGHT = 20
export SCAN_PORT_BUFFER = sg13g2_buf_4

# Clock tree
# The kit's fanout limit of 8 holds on the clock nets too, so leaf clusters stay at 8 sinks
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# The flow clears SDC_FILE before the tree step, so the hooks read the constraints by this name
export BACKEND_SDC = $(SDC_FILE)
# SRAM clock pins lead the registers beside them by this much at the slow corner (ns)
export SRAM_CLOCK_LEAD = 0.3
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
# Setup margin of the repairs after the tree and after global routing (ns), and the slew and
# capacitance margins of the repair on the global routes (%). The routed wires of run 10 came out
# longer than their estimates, and sign-off read 1.78 ns of setup where global routing read 0.09.
export REPAIR_SETUP_MARGIN = 0.1
# Hold margin of the repair on the global routes (ns). Between the global routes and sign-off's
# extraction of the routed block, hold at the SRAM data inputs moved by up to 0.08 ns (run 12).
export REPAIR_HOLD_MARGIN = 0.1
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20

# Global routing
# flow/scripts/route_global.tcl stands in for the stock step, and these settings are for it
export ANTENNA_RATIO_MARGIN = 20
# SRAM input pins that get an antenna diode before routing, written by 'make antenna-probe'
export ANTENNA_SRAM_PINS = $(PROJECT_DIR)/flow/antenna_sram_pins.txt

# Detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
export USE_FILL = 0
