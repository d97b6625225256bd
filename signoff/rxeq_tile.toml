# Sign-off of the hardened tile
include = "signoff/rxeq_tile.limits.toml"
design = "designs/rxeq_tile.json"

# The layout under sign-off is 6_final, the ECO stage's result. The ECO stage first times the
# routed layout itself with -D final=6_finish.
[vars]
final = "6_final"

[files]
synth = "build/flow/rxeq_tile/results/1_2_yosys.v"
odb = "build/flow/rxeq_tile/results/$final.odb"
gds = "build/flow/rxeq_tile/results/$final.gds"

# The tile's power runs on the ports of one tile (tile 7) in the top's sustained workload, from
# reset through its first threshold turn and its first LMS turn.
[power]
workload = "test=sustained"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_tile.sdc"]
vars = { CORE_PERIOD_PS = "903.3" }

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_tile.sdc"]
vars = { CORE_PERIOD_PS = "903.3" }

# Port budgets of the tile, derived from the top's in the floorplan chapter
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmp_therm"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["core_reset", "cnt_enable", "lms_enable"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["acc_req_*", "nbr_post_in", "nbr_pre_in", "scan_en", "scan_in"]
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["acc_rsp_*", "dec_sym", "nbr_post_out", "nbr_pre_out", "nbr_pre_early_out", "scan_out"]
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"
