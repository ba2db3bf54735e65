# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_DERATE ?= 0.10
SYNTH_SETTINGS = $(SYNTH_EXE) $(SYNTH_EFFORT) $(SYNTH_DERATE)

# run_synth: top, output folder, RTL files, SDC, Liberty files, LEF files, dont-use patterns,
# kept masters, ports left to placement, black boxes
define run_synth
	SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(2)' SYNTH_RTL='$(3)' SYNTH_RTL_DIR=rtl \
	SYNTH_SDC='$(4)' SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_DONT_USE='$(7)' \
	SYNTH_KEEP_MASTERS='$(8)' SYNTH_PLACED_PORTS='$(9)' SYNTH_BLACKBOXES='$(10)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DERATE=$(SYNTH_DERATE) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
PNR_EXE ?= /usr/local/bin/laypnr
PNR_BATCH = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Settings the stock flow passes to the router, beside its own variables. The
# level's repair scripts source REPAIR_SETTINGS_TCL before they estimate wires,
# and the clock scripts source NET_LAYERS_TCL to keep nets to given layers.
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) REPAIR_SETTINGS_TCL=tools/hooks/repair_settings.tcl \
	NET_LAYERS_TCL=tools/hooks/net_layers.tcl

# TIMING CHECKS
# Flat timing and the clock balance source this file in their sessions, so
# that the router's timer reads every arc from the Liberty tables alone.
export TIMER_SETTINGS_TCL = tools/timer_settings.tcl

# SIMULATION AND EQUIVALENCE
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# run_sim: file list, top, plusargs, seed, log
define run_sim
	$(SIM_EXE) sim -f $(1) --top $(2) --timescale 1ps/1ps --seed $(4) $(3) > $(5) 2>&1 || { tail -5 $(5); exit 1; }
endef

# EQUIVALENCE
# The checker's steps live apart, since every stage of the flow reruns when
# this file changes.
include tools/equiv.mk
