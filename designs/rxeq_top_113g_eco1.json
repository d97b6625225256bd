{
  "top": "rxeq_top",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv", "build/eco1/rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.8462, "target_ns": 0.8462},
             {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "rxeq_top_tb", "files": ["build/eco1/tb/rxeq_top_tb.sv"], "inc": [], "data": ["build/eco1/tests/cases/top_*"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_ahb", "+test=ahb_rules",
                         "+test=settle_short", "+test=settle_long", "+test=close_targets",
                         "+test=reset_at_launch", "+test=stop_mid_pass",
                         "+test=window_codes", "+test=window_rules", "+test=window_resets"]},
  "spec": "doc/spec.rst",
  "model": "build/eco1/model/rxeq_model.py",
  "macros": ["rxeq_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/rxeq_top/config.mk", "sdc": ["constraints/rxeq_top.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
