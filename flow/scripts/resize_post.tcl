# Setup repair at placement

# Repair setup before detailed placement, so that placed timing shows what the RTL and the
# floorplan leave rather than the first buffering. Hold waits for the clock tree.
repair_timing_helper -setup
