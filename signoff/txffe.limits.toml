kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Memory loads of the 1.35 GHz figures, scaled to 1.45 GHz.
macro_mw.fakeram_256x128 = 5.38

# CLOCKS
# The 1.45 GHz grade. Setup uncertainty stays at 22 ps, since jitter does not
# shrink with the period.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 5.5168
uncertainty_ns = [0.008, 0.022]
optional = true

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# DAC AND CAPTURE, OUTPUT EDGE
# Port budgets keep the 1.35 GHz grade's share of the period, rounded up.
[[timing.port]]
name = "dac_code*"
modes = ["func"]
output_ns = [0.0, 0.449]
load_ff = 5

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"

# PATTERN, INPUT EDGE
[[timing.port]]
name = "pat_*"
modes = ["func"]
input_ns = [0.0, 0.308]
driver = "BUFx2_ASAP7_75t_R"

# REGISTER PORT
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5

# SCAN SHIFT
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

# OUTLINE
# Four pairs at their 56% start utilization, the channels and the centre
# column, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 124000

# BENCH FIGURES
[[goal]]
figure = "bench_dac_codes_per_cycle"
min = 128

[[goal]]
figure = "bench_pattern_latency_cycles"
max = 8

[[goal]]
figure = "bench_lms_latency_cycles"
max = 14
