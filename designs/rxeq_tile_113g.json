{
  "top": "rxeq_tile",
  "files": ["rtl/common/rxeq_clock_gate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.8462, "target_ns": 0.8462}],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "bench": {"top": "rxeq_tile_tb", "files": ["tb/rxeq_tile_tb.sv"], "inc": [], "data": ["tests/cases/tile_*"], "seconds": 20,
            "plusargs": ["+test=basic", "+test=saturate", "+test=reset", "+test=sustained"]},
  "spec": "doc/spec.rst",
  "model": "model/rxeq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rxeq_tile/config.mk", "sdc": ["constraints/rxeq_tile.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
