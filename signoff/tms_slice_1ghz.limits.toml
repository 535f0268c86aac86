kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.35

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# the outline rule of the 850 MHz slice: its outline, or at most one 3:2 step larger
[[goal]]
figure = "die_area_um2"
max = 6500.0
