# Locket-RXEQ top level with ECO 1 (DAC code window), 113.4375 GBd speed grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8462

# Clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8462
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmp_therm"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["dac_code"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.35]
output_ns = [0.0, 1.35]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Sustained workload

[[goal]]
figure = "bench_symbols_per_cycle"
min = 96

[[goal]]
figure = "bench_capture_to_decision_cycles"
max = 14

# Outline: the frozen outline of the 106.25 GBd grade, so that either grade drops into one place

[[goal]]
figure = "die_area_um2"
max = 145800
