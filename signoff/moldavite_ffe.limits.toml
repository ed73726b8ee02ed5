kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# OUTLINE
# 2:1 rectangle around eight tiles in two columns and the SRAM band.
[[goal]]
figure = "die_area_um2"
min = 80600
max = 82200
