include = "signoff/lathe_rcu.limits.toml"
design = "design.json"

[files]
synth = "build/lathe_rcu/results/1_2_yosys.v"
odb = "build/lathe_rcu/backend/antenna/results/6_final.odb"
gds = "build/lathe_rcu/backend/antenna/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/lathe_rcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lathe_rcu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/lathe_rcu_bist.sdc"]

# The kit's extra DRC rules are left out, as a release run leaves them out for a design of over
# 10,000 cells. On this 5 mm2 block two of their decks had run for over two hours without finishing
# when run 10's sign-off was stopped, while the main decks finished in under an hour.
[decks]
extra_rules = false

# Power at the peak workload. The supply enters only at the ten TopMetal1 taps on the north
# edge, which are the block's only supply pins, so the drop is computed from those.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The power check counts each SRAM access at the square of its rate. The macros' Liberty charges an
# access under MEN and WEN (or REN) together, OpenSTA weights that by the product of the two pins'
# duties, and the wrappers drive each pair from one signal. These values add the part left out, as
# the mean over each macro's instances at the peak workload (scripts/power_sram_access.py on run 12's
# sign-off run, 18.55 mW in all).
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.07
macro_mw.RM_IHPSG13_2P_512x16_c2_bm_bist = 0.99
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.01

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "every flop is swapped for its scan twin at the floorplan and the chains are stitched after placement; the RTL declares the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["ing_data[80]", "ing_data[81]", "ing_data[82]", "ing_data[83]", "ing_data[84]", "ing_data[85]", "ing_data[86]", "ing_data[87]", "ing_data[88]", "ing_data[89]", "ing_data[90]", "ing_data[91]", "ing_data[92]", "ing_data[93]", "ing_data[94]", "ing_data[95]", "ing_data[96]", "ing_data[97]", "ing_data[98]", "ing_data[99]", "ing_data[100]", "ing_data[101]", "ing_data[102]", "ing_data[103]", "ing_data[104]", "ing_data[105]", "ing_data[106]", "ing_data[107]", "ing_data[108]", "ing_data[109]", "ing_data[110]", "ing_data[111]", "ing_data[112]", "ing_data[113]", "ing_data[114]", "ing_data[115]", "ing_data[116]", "ing_data[117]", "ing_data[118]", "ing_data[119]", "ing_data[120]", "ing_data[121]", "ing_data[122]", "ing_data[123]"]
reason = "no beat type uses ing_data[123:80]: headers use bits 10:0, 22:16 and 63:32, data beats bits 79:0 and seed beats bits 40:0, beside the type in bits 127:124 (Lathe-RCU interface, section Ingress beats), so these bits are ignored"

# Crossings between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_req", "u_ring.status_ack"]
reason = "ring-to-core request and acknowledge toggles, each through a two-flop rcu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_ack", "u_ring.cfg_loaded", "u_ring.status_req"]
reason = "core-to-ring acknowledge, loaded flag and request toggle, each through a two-flop rcu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
reason = "the configuration holding register changes only while no transfer is pending; the core copies it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
reason = "the status holding register changes only while no transfer is pending; the ring copies it under the synchronized request"

# Resets and the static test input
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through rcu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it through shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set by the tester before the clocks start and held for the whole test"
