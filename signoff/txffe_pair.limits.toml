kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Memory loads of the 1.35 GHz figures, scaled to 1.45 GHz.
macro_mw.fakeram7_64x256 = 4.30
macro_mw.fakeram7_256x32 = 1.62

# CLOCKS
# The 1.45 GHz grade. Setup uncertainty stays at 22 ps, since jitter does not
# shrink with the period.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# OUTLINE
# The pair's outline at its 56% start utilization, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 22100
