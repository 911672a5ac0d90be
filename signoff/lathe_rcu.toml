include = "signoff/lathe_rcu.limits.toml"
design = "design.json"

[files]
synth = "build/lathe_rcu/results/1_2_yosys.v"
odb = "build/lathe_rcu/results/6_final.odb"
gds = "build/lathe_rcu/results/6_final.gds"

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
