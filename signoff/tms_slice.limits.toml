kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# outline at RTL freeze: a 3:2 rectangle at 54% starting utilization of the synthesized slice,
# for a tracker of up to 24 entries (97.2 x 64.8 um at 16 entries)
[[goal]]
figure = "die_area_um2"
max = 6500.0
