include = "signoff/txffe_pair.limits.toml"
name = "txffe_pair-cap_passes"
design = "designs/txffe_pair_cap_passes.json"
patience = 3

# RELEASE 1.1: CAP_STATUS PASSES LEFT
# The pair of release 1.0 with the gates of eco/cap_passes.patch added by
# eco/cap_passes.tcl (make eco_cap_passes). The RTL and bench are the patched
# copies in build/cap_passes/src; synth is the patched RTL's own synthesis,
# which equivalence compares with the ECO's netlist.
[files]
synth = "build/cap_passes/pair/synth/txffe_pair.v"
def = "build/cap_passes/pair/final.def"
gds = "build/cap_passes/pair/final.gds"

# FROZEN LAYOUT
# Ports, pins, outline, placement and clock tree stay as release 1.0 routed
# them. The ECO takes out only the fill cells where the new gates stand and
# puts the rest of the fill back where it was.
[frozen]
start = "build/pair/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ECO FIGURES
# 40 gates give the read data bits 31:16 their new term, and repair may add
# a few buffers on the new nets.
[[goal]]
figure = "cells_added"
max = 60

# No start cell may move: the gates go into free sites only.
[[goal]]
figure = "cells_moved"
max = 0

# The new nets, the read data inputs that they split and the register
# outputs that gain a load (105), and the few nets beside them that the
# router moves to make room.
[[goal]]
figure = "nets_rerouted"
max = 150

# WRONG PASS STATE
# The patched bench must catch a patch that puts passes completed on the
# field instead of passes left.
[[fault]]
name = "passes_completed"
build = "patch -p1 --fuzz=0 -d build/cap_passes/src < tests/cases/eco/passes_completed.patch"
fails = "bench"

# WRONG GATES
# Equivalence must catch ECO gates that read the other pin's counter, here
# with the counter inputs of the ECO's layout swapped.
[[fault]]
name = "gates_other_pin"
build = "python3 tests/cases/eco/swap_counter_pins.py build/cap_passes/pair/final.def"
fails = "equiv"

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
input_ns = [0.100, 0.600]

[[timing.port]]
name = ["pat_sym*", "pat_prof*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["dac_code*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["rb_*", "lms_*", "stg_*", "phase_code*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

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
