export DESIGN_NAME = txffe_pair
export DESIGN_NICKNAME = txffe_pair
export PLATFORM = asap7

# SOURCES
# Modules below the top are found in rtl/ by their file names.
export RTL_FILES = rtl/txffe_pkg.sv rtl/txffe_pair.sv
export SDC_FILE = constraints/txffe_pair_func.sdc
# Placement, the tree and routing read the flow SDC, which leaves scan_en free.
export FLOW_SDC = constraints/txffe_pair_flow.sdc

# LIBRARIES
# LVT leads, so flops, ties and clock buffers come from it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops without a scan twin, and latches, are barred everywhere. Synthesis also
# keeps to LVT flops, which the scan swap carries over to SDFH.
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHLx* DLLx*
export SYNTH_EXTRA_DONT_USE = DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
export KEEP_MASTERS = ICG*

# The DAC codes leave straight from their flops, so synthesis leaves those
# paths to placement.
export SYNTH_PLACED_PORTS = dac_code*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/pair/floorplan.tcl
export FOOTPRINT_TCL = flow/pair/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/pair/macros.tcl
export TAPCELL_TCL = flow/common/tapcell.tcl
export PDN_TCL = flow/pair/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAP_DISTANCE = 25

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = flow/pair/place.tcl
# Scan chains are stitched on the final global placement, before the design
# repair buffers the new chain nets.
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# REPAIR MARGINS
# Routed parasitics raised 17 slews 16 ps over the 320 ps limit at SS, after a
# repair that had aimed at the limit itself on estimates; the repairs keep 10%
# in hand.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# CLOCK TREE
# A spine of two SLVT buffers on M5 and M6 takes the clock from the pin to
# the middle of the pair, and the tree hangs from it (flow/pair/clock_spine.tcl).
# On the same placement the registers' mean at SS fell from 287 to 247 ps at
# the tree, and the routed pair's is 237.8 ps.
export PRE_CTS_TCL = flow/pair/clock_spine.tcl
export CLOCK_SPINE_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_SPINE_LAYERS = M5-M6
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_timing.tcl
export LEVEL_SDC = $(FLOW_SDC)
export HOLD_SLACK_MARGIN = 10

# VIEWS
# The timing views are written without the SDC's assumed input drivers, so
# the top's own buffers set the slews at the pair's inputs.
export VIEW_ENV = PAIR_VIEW=1
