export DESIGN_NAME = txffe
export DESIGN_NICKNAME = txffe
export PLATFORM = asap7

# SOURCES
# The pairs are hardened, so synthesis sees only their Liberty view and the
# top's own RTL.
export RTL_FILES = rtl/txffe_pkg.sv rtl/txffe.sv
export BLACKBOX_MODULES = txffe_pair
export SDC_FILE = constraints/txffe_func.sdc
# Placement, the tree and routing read the flow SDC, which leaves scan_en free.
export FLOW_SDC = constraints/txffe_flow.sdc

# PAIR VIEWS
# The pair level writes its abstract and one Liberty view a corner, and top
# synthesis waits for them.
BLOCK_BUILD ?= build
PAIR_VIEWS ?= $(BLOCK_BUILD)/pair/views
export PAIR_LEF ?= $(PAIR_VIEWS)/txffe_pair.lef
export PAIR_SLOW_LIB ?= $(PAIR_VIEWS)/txffe_pair_ss.lib
export PAIR_FAST_LIB ?= $(PAIR_VIEWS)/txffe_pair_ff.lib
# The mean clock arrival at the pair's registers behind its clock pin, at SS
# and FF, which the clock balance reads (flow/common/abstract.tcl writes it).
export PAIR_CLOCK_SLOW ?= $(PAIR_VIEWS)/txffe_pair_ss.clock
export PAIR_CLOCK_FAST ?= $(PAIR_VIEWS)/txffe_pair_ff.clock
export BLOCK_LEVELS = pair
export BLOCK_VIEWS = $(PAIR_LEF) $(PAIR_SLOW_LIB) $(PAIR_FAST_LIB) $(PAIR_CLOCK_SLOW) $(PAIR_CLOCK_FAST)

# LIBRARIES
# LVT leads, so flops, ties and clock buffers come from it. The 256x128
# memories have a typical view only, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef views/txffe_pll.lef $(PAIR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib views/txffe_pll_ss.lib $(PAIR_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  views/txffe_pll_ff.lib $(PAIR_FAST_LIB)

export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHLx* DLLx*
export SYNTH_EXTRA_DONT_USE = DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
export KEEP_MASTERS = ICG* INVx1_ASAP7_75t_L AO22x2_ASAP7_75t_L

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/top/floorplan.tcl
export FOOTPRINT_TCL = flow/top/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/top/macros.tcl
export TAPCELL_TCL = flow/common/tapcell.tcl
export PDN_TCL = flow/top/pdn.tcl
export POST_PDN_TCL = flow/top/pdn_finish.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAP_DISTANCE = 25

# ROUTING LAYERS
# Signals use M2 to M7 as in the pair, M1 is left to the cells, and M8 and
# M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's cells are few against its area, so the density is set for short
# wires rather than for the core. Port buffers from the stock flow give each
# pattern, DAC and capture port its one top buffer, which the hook after global
# placement puts back beside its pin. Setup is repaired after legalization.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/top/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/top/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = flow/top/place_done.tcl
export PLACE_DENSITY = 0.60
# The top 40 um of the channels between pairs 0 and 1 and pairs 2 and 3 take
# no cells, for the pins on both sides (flow/top/place.tcl).
export PAIR_CHANNEL_KEEPOUT = 40
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# REPAIR MARGINS
# Placement and the tree keep 20% of the slew and load limits in hand for the
# routed wires. The repair on global routes and the ECO keep none.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# GDS
# The pairs' own GDS goes into the top's; the PLL is a black box with no
# layout, and the memories' abstracts have none either.
export ADDITIONAL_GDS = $(PAIR_VIEWS)/../final.gds
export GDS_ALLOW_EMPTY = fakeram.*|txffe_pll

# CLOCK TREE
# The SDC is read again once the tree exists, so that the port budgets count
# from the registers' mean clock arrival, and setup is repaired after that.
export PRE_CTS_TCL = flow/top/cts_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/top/cts_done.tcl
export LEVEL_SDC = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 10
# The flow times both corners in one session, where the signoff helper picks
# the port reference nearest the mean of both. Sign-off and flat timing time SS
# alone, and their reference fell up to 19 ps earlier, so DAC outputs that the
# flow met by 1.6 ps missed there by 16 ps. On release 1.2's routed top the
# flow's extraction read the far pairs' staging paths up to 25.2 ps better
# than sign-off's (runs/correlation.rst), so setup repair keeps 25 ps in hand.
export SETUP_SLACK_MARGIN = 25

# The tree builder copied the clock mux five times and drove the copies from
# a tree of its own, 170 ps ahead of the real root. The mux stays single.
# The tree, the trunk and the balance buffers are SLVT, like the pair's tree.
# With the top's tree in RVT, the pairs balanced at SS came 31 to 37 ps late
# at FF, where the pattern and capture inputs need hold, because the trunk's
# long wires and the pair's SLVT tree speed up less from SS to FF than RVT
# cells do. All in SLVT, they come 7 to 12 ps late at FF.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_gate_clones \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The pairs take the core clock from a trunk of our own (flow/top/clock_trunk.tcl):
# a root under the PLL with one buffer beside it for each side, one in the
# north strip CLOCK_TRUNK_GAP um outside each side of the centre column, and
# one midway between the clock pins of each side, on CLOCK_TRUNK_LAYERS. The tree
# builder builds the top's tree while the trunk stands undriven, and the
# step after the tree drives it from the clock mux and balances the pairs'
# registers against the top's mean with buffers at the root of the earlier
# side (flow/top/clock_balance.tcl), with the pair's insertion from its
# build (PAIR_CLOCK_SLOW).
export CTS_EDIT_TCL = flow/top/clock_edits.tcl
export CLOCK_MUX = u_clocking.u_clock_mux.u_select
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_GAP = 4
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_STEP = 20
# The balance after the tree aims on placement estimates, and the routed trunk
# then puts the pairs 19 to 34 ps later against the top than estimated. Aimed
# 20 ps early there, the pairs land near level once routed, where the paths
# into and out of them have equal margins (doc/plan.rst). The ECO measures the
# offset again on extracted wires and corrects it by whole buffers towards
# CLOCK_BALANCE_ROUTED_AIM.
export CLOCK_BALANCE_AIM = -20
export CLOCK_BALANCE_ROUTED_AIM = 0
export CLOCK_BALANCE_BAND = 20
# The PLL takes its phase code 80 ps before its own edge, at 637.6 ps at SS
# with the uncertainty, counted as the means are. Clock-to-output and the wire take
# about 65 ps, and 5% OCV on the launch clock 25 ps, so the top's mean may be
# 545 ps at most; the flow stops above 520 ps.
export CLOCK_TOP_MEAN_MAX = 520
# The phase-code and lock registers stand in a region under the PLL's pins
# (flow/top/place.tcl), on the top's tree, and shift as one run in their chain.
export PHASE_REGION_CELLS = u_lock_phase.pll_phase_code* u_lock_phase.lock*
export PHASE_REGION_ROWS = 16
export PHASE_STAGE_CELLS = u_lock_phase.phase_stage*
export PHASE_STAGE_ROWS = 16
export SCAN_GROUP = u_lock_phase.pll_phase_code*
export BUS_REGION_CELLS = u_bus_master.*
export BUS_REGION_ROWS = 60

# ROUTING
# The top repairs on global routes in its own hook instead of the stock step,
# which would take the placement's 20% margins. There, and in the ECO on the
# routed layout, repairs keep no margin, so they mend the nets that miss a
# limit and those that the detailed route's detours would push over.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/top/route_repair.tcl
export ROUTE_SLEW_MARGIN = 0
export ROUTE_CAP_MARGIN = 0
export ECO_ROUNDS = 3
# The ECO repairs slew with no margin. Margins of 5% and 15% had it rebuffer
# and route again 2,200 nets a round, and setup fell to -89 and -104 ps.
export ECO_SLEW_MARGIN = 0
# After its rounds the ECO runs the router's repair on extracted wires, with
# setup aimed 25 ps above zero as in the tree's repair.
export ECO_ROUTED_REPAIR_TCL = tools/hooks/routed_repair.tcl
export ECO_ROUTED_ROUNDS = 3
export ECO_SETUP_MARGIN = 25
# Sign-off reads up to 14.3% more slew than the flow's extraction on the
# top's slowest nets (runs/correlation.rst), so the routed repair aims at
# 320 / 1.143 = 280 ps.
export ECO_ROUTED_MAX_SLEW = 280

# NETS ACROSS THE PLL
# After global placement, setup repair, the tree and every repair on routes,
# nets with pins in the north strip on both sides of the PLL are taken apart
# below it (flow/top/pll_sides.tcl), where a load that must stay on the far
# side gets a buffer of this cell.
export PLL_SIDE_BUFFER = BUFx4_ASAP7_75t_R

# THRESHOLD SHARE
# The last gasp of setup repair closes near misses with threshold swaps on
# thousands of cells: at the tree it swapped 9,830 for 5 ps, and the top
# ended with 32% SLVT cells against the 25% limit. The top's repairs leave it
# out.
export SKIP_LAST_GASP = 1

# SCAN LINKS
# Each pair's link registers extend that pair's own chains between its
# scan_out pins and the top's ports, and those beyond the PLL's middle stay
# on the top's chains (flow/common/scan_stitch.tcl). The pair's chain file
# gives the length of each chain inside the pair.
export SCAN_LINKS = u_pair0:u_link0.* u_pair1:u_link1.* u_pair2:u_link2.* u_pair3:u_link3.*
export SCAN_LINK_DIVIDER = u_pll
export SCAN_BLOCK_CHAINS = $(BLOCK_BUILD)/pair/orfs/results/asap7/txffe_pair/base/scan_chains.json
