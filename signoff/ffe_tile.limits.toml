kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# OUTLINE
# Square at 58% utilization of the frozen RTL's cells, as the top is floorplanned
# around it.
[[goal]]
figure = "die_area_um2"
min = 4690
max = 4790
