# Sign-off of the top level with ECO 1 (DAC code window), 106.25 GBd
include = ["signoff/rxeq_top_eco1.limits.toml", "signoff/rxeq_top_eco1_frozen.toml"]
design = "designs/rxeq_top_eco1.json"

# The top's gate-level runs simulate 16 tiles beside its netlist.
patience = 4

# ECO 1 is a functional ECO of release 1.0's top: the patched top's changed cones copied into that
# final database, routed against the held layout. The tiles are the released ones.
[vars]
final = "6_final"
level = "rxeq_top_eco1"
tile = "rxeq_tile"

[files]
synth = "build/flow/rxeq_top_eco1/results/1_2_yosys.v"
odb = "build/flow/$level/results/$final.odb"
gds = "build/flow/$level/results/$final.gds"

[frozen]
start = "build/flow/rxeq_top/results/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "ECO 1 adds its cells in free sites and routes only the nets it needs against the held layout. The names that signoff/rxeq_top_eco1_frozen.toml excepts are the gates that drove only the changed registers, removed with their nets, the 14 new flops (new clock-tree leaves), and the routed nets: the new ones, those whose pins changed, and those whose M1 or M2 wires lay over a new cell and so covered its pins"

# ECO 1's own targets, on sign-off's figures against the start database
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0066

[[goal]]
figure = "hold_slack_ns"
min = 0.0029

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.sdc"]
vars = { CORE_PERIOD_PS = "903.3" }

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.sdc"]
vars = { CORE_PERIOD_PS = "903.3" }

[[macro]]
name = "rxeq_tile"
lef = "build/flow/$tile/views/rxeq_tile.lef"
gds = "build/flow/$tile/results/6_final.gds"
lib = { slow = "build/flow/$tile/views/rxeq_tile_slow.lib", fast = "build/flow/$tile/views/rxeq_tile_fast.lib", typical = "build/flow/$tile/views/rxeq_tile_typical.lib" }
report = "build/signoff/$tile/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in shift too, the core reset pin reaches only its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and goes through one two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge.core_flag_to_host.q", "u_ahb_slave.bridge.core_reset_flag", "u_ahb_slave.bridge.host_flag_to_core.q", "u_ahb_slave.bridge.host_reset_flag", "u_ahb_slave.bridge.request_toggle", "u_ahb_slave.bridge.response_toggle"]
reason = "the bridge's request and response toggles and the in-reset flags of each side, each through a two-flop rxeq_sync (specification, AHB slave and bridge)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge.hold_write", "u_ahb_slave.bridge.hold_wdata", "u_ahb_slave.bridge.hold_addr"]
to = ["u_ahb_slave.bridge.core_req_write", "u_ahb_slave.bridge.core_req_wdata", "u_ahb_slave.bridge.core_req_addr"]
reason = "the request is held in hclk registers until acknowledged, and the core samples it only on a change of the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge.response_error", "u_ahb_slave.bridge.response_rdata"]
to = ["u_ahb_slave.state", "u_ahb_slave.ahb_hrdata"]
reason = "the response is held in clk_core registers, and the slave takes it only on a change of the synchronised response toggle"

# AHB-Lite inputs that the register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every transfer is a single word, so burst type, protection and the SEQ/NONSEQ difference carry nothing for this slave, and no writable register is wider than 20 bits (interface, register map)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "these read-data bits are 0 in the ID value and in every register that a read can return"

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
