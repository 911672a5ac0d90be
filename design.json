{
  "top": "lathe_rcu",
  "files": [
    "rtl/rcu_clock_gate.sv",
    "rtl/rcu_sync.sv",
    "rtl/rcu_reset_sync.sv",
    "rtl/rcu_sram_2p_512x32.sv",
    "rtl/rcu_sram_2p_512x16.sv",
    "rtl/rcu_sram_2p_256x32.sv",
    "rtl/rcu_mask_gen.sv",
    "rtl/rcu_lane.sv",
    "rtl/rcu_fail_arbiter.sv",
    "rtl/rcu_egress.sv",
    "rtl/rcu_ingress.sv",
    "rtl/rcu_sequencer.sv",
    "rtl/rcu_mbist.sv",
    "rtl/rcu_ring.sv",
    "rtl/lathe_rcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lathe_rcu_tb",
    "files": ["model/rcu_model_pkg.sv", "tb/lathe_rcu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mixed +delay=1", "+test=mixed +delay=16", "+test=seeds", "+test=bist",
                 "+test=core_reset", "+test=ring_reset", "+test=backpressure",
                 "+test=lone_site", "+test=bist_after_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/lathe_rcu_func.sdc"]},
  "goal": {"figure": "bench_pattern_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Test Compression Bandwidth Management in SoC Designs (thesis), Chapter 2, Section 2.2"]}
}
