include = ["signoff/txffe.limits.toml", "signoff/txffe_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/txffe.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txffe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txffe_shift.sdc"]

# HARDENED PAIRS
[[macro]]
name = "txffe_pair"
lef = "build/pair/views/txffe_pair.lef"
gds = "build/pair/final.gds"
lib = { slow = "build/pair/views/txffe_pair_ss.lib", typical = "build/pair/views/txffe_pair_tt.lib", fast = "build/pair/views/txffe_pair_ff.lib" }
report = "build/signoff/txffe_pair/report.json"

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# PLL
[[macro]]
name = "txffe_pll"
lef = "views/txffe_pll.lef"
lib = { slow = "views/txffe_pll_ss.lib", typical = "views/txffe_pll_tt.lib", fast = "views/txffe_pll_ff.lib" }
model = ["views/txffe_pll_model.sv"]

# PORTS WITHOUT A LOCKED BUDGET
# In shift mode only the scan ports carry the specification's budget; every
# other port gets the same 4 ns, as the shift SDC sets it.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan outputs are read only in shift mode; in func mode the SDC gives
# them half a period and a false path.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.345]

# Clocks, resets and the test controls get the specification's driver and load.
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

# CROSSINGS
# core_clk and reg_clk are asynchronous (doc/plan.rst, Clocks and resets).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both pin resets are asynchronous and enter two-flop reset synchronizers in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.core_reset_n", "u_clocking.u_reg_pin_sync.q", "u_reg_port.req_toggle", "u_reg_bridge.ack_toggle"]
reason = "each domain's reset state, and the request and acknowledge toggles of the register handshake, enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_we", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata"]
to = ["u_reg_bridge.bus_we", "u_reg_bridge.bus_addr", "u_reg_bridge.bus_wdata"]
reason = "the transfer registers hold still from the request toggle until the acknowledge, and the bridge loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data hold still from before the acknowledge toggle, and the port loads them only on the synchronized acknowledge"

# POWER
# Release 1.2's power target on the locked workload at the signed-off period:
# at most 178.0 mW for the die, against release 1.1's 195.5 mW (the make
# signoff at 8a3ebf6), with the same function, clock, outline, pins and top
# floorplan.
[[goal]]
figure = "power_mw"
max = 178.0
