include = "signoff/txffe_pair.limits.toml"
design = "designs/txffe_pair.json"
patience = 3

[files]
synth = "build/pair/synth/txffe_pair.v"
def = "build/pair/final.def"
gds = "build/pair/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txffe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txffe_pair_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# PORT BUDGETS
# The pair's own share of the top's budgets, derived in doc/plan.rst.
[[timing.port]]
name = ["pat_valid"]
modes = ["func"]
input_ns = [0.100, 0.560]

[[timing.port]]
name = ["pat_sym*", "pat_prof*"]
modes = ["func"]
input_ns = [0.0, 0.358]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["dac_code*"]
modes = ["func"]
output_ns = [0.0, 0.529]

[[timing.port]]
name = ["rb_*", "lms_*", "stg_*", "phase_code*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.100, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "pat_sym*", "pat_prof*", "cap_*", "rb_*", "lms_*", "stg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement, after synthesis"

# UNREAD TEST INPUT
# The pair has no clock mux of its own: the top's mux already switches its
# clock in test, and its clock gates take their test enable from scan_en.
# test_mode stays a port so that every pair carries the top's full set of
# test controls, as the plan gives them.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top switches the pair's clock in test mode, so the pair itself reads no test_mode"

# BENCH CONTEXT
# The pair is tested inside the top's bench, which also needs the top's
# memories and the PLL model.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "txffe_pll"
lef = "views/txffe_pll.lef"
lib = { slow = "views/txffe_pll_ss.lib", typical = "views/txffe_pll_tt.lib", fast = "views/txffe_pll_ff.lib" }
model = ["views/txffe_pll_model.sv"]

# BENCH FAULT
# The bench must catch a CAP_STATUS[31:16] that gives the passes completed in
# place of the passes left (tests/cases/bench/README.rst lists the other cases).
[[fault]]
patch = "tests/cases/bench/passes_completed.patch"
fails = "bench"

# POWER
# Release 1.2's power target on the locked workload at the signed-off period:
# at most 37.5 mW a pair, against release 1.1's 41.74 mW (the make signoff at
# 8a3ebf6), with the same function, clock, outline and pins.
[[goal]]
figure = "power_mw"
max = 37.5
