# Sign-off of the top level, with the 16 hardened tiles
include = "signoff/rxeq_top.limits.toml"
design = "designs/rxeq_top.json"

# The top's gate-level runs simulate 16 tiles beside its netlist.
patience = 4

[files]
synth = "build/flow/rxeq_top/results/1_2_yosys.v"
odb = "build/flow/rxeq_top/results/6_final.odb"
gds = "build/flow/rxeq_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.sdc"]

[[macro]]
name = "rxeq_tile"
lef = "build/flow/rxeq_tile/views/rxeq_tile.lef"
gds = "build/flow/rxeq_tile/results/6_final.gds"
lib = { slow = "build/flow/rxeq_tile/views/rxeq_tile_slow.lib", fast = "build/flow/rxeq_tile/views/rxeq_tile_fast.lib", typical = "build/flow/rxeq_tile/views/rxeq_tile_typical.lib" }
report = "build/signoff/rxeq_tile/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and goes through one two-flop synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains of the top are put in after synthesis"

# Coverage points that no input of the block reaches
[[coverage.exclude]]
module = "rxeq_ahb_slave"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with the five named states, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "rxeq_access_port"
text = ["request_op == OP_READ_CLEAR && !is_entry"]
reason = "in the block the only read and clear is the one CLEAR_CMD sends, whose counter address has bit 4 low, so this refusal is reached only in the tile bench"

[[coverage.exclude]]
module = "rxeq_level_rf"
text = ["(&top) ? 16'hffff"]
reason = "the engine clears each tile's counters once every 16 visits of at most 305 cycles, so no counter in the block passes about 29,300 hits and the saturation is reached only in the tile bench"
