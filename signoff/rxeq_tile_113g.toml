# Sign-off of the hardened tile at 113.4375 GBd
include = "signoff/rxeq_tile_113g.limits.toml"
design = "designs/rxeq_tile_113g.json"

# The grade is an ECO of the 106.25 GBd tile: threshold-voltage swaps on its final database, with
# no wire, via or cell place changed. Its synthesis is that of the 106.25 GBd tile. The layout is
# read from build/flow/$level (-D level=rxeq_tile times the 106.25 GBd layout at this grade).
[vars]
final = "6_final"
level = "rxeq_tile_113g"

[files]
synth = "build/flow/rxeq_tile/results/1_2_yosys.v"
odb = "build/flow/$level/results/$final.odb"
gds = "build/flow/$level/results/$final.gds"

[frozen]
start = "build/flow/rxeq_tile/results/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the grade changes only the threshold-voltage flavour of cells of the 106.25 GBd tile, so that either grade drops into the same place with the same pins"

# The tile's power runs on the ports of one tile (tile 7) in the top's sustained workload, from
# reset through its first threshold turn and its first LMS turn.
[power]
workload = "test=sustained"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_tile.sdc"]
vars = { CORE_PERIOD_PS = "846.2" }

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_tile.sdc"]
vars = { CORE_PERIOD_PS = "846.2" }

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
