{
  "top": "fulmar_em",
  "files": ["rtl/fulmar_hash_pkg.sv", "rtl/fulmar_pkg.sv", "rtl/fulmar_clock_gate.sv",
            "rtl/fulmar_control.sv", "rtl/fulmar_csr_cfg.sv", "rtl/fulmar_csr_core.sv",
            "rtl/fulmar_egress.sv", "rtl/fulmar_em.sv", "rtl/fulmar_hash.sv", "rtl/fulmar_ingress.sv",
            "rtl/fulmar_landing.sv", "rtl/fulmar_lane_queue.sv", "rtl/fulmar_rebuild.sv",
            "rtl/fulmar_reset_tree.sv", "rtl/fulmar_route.sv", "rtl/fulmar_seed_step.sv",
            "rtl/fulmar_shard.sv", "rtl/fulmar_shard_bank_arbiter.sv", "rtl/fulmar_shard_lane.sv",
            "rtl/fulmar_shard_maint.sv", "rtl/fulmar_sram_256x128.sv", "rtl/fulmar_sram_256x32.sv",
            "rtl/fulmar_sync.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fulmar_em_tb",
    "files": ["model/fulmar_model_pkg.sv", "tb/fulmar_em_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=latency", "+test=insert", "+test=race", "+test=backpressure",
                 "+test=registers", "+test=reset_core", "+test=reset_cfg", "+test=reset_both", "+test=parity",
                 "+test=lane_turn"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fulmar_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fulmar_shard"],
  "platform": "asap7",
  "flow": {"config": "flow/fulmar_em/config.mk", "sdc": ["constraints/fulmar_em.func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
