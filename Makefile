LEVEL ?= pair
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

CONFIG := flow/$(LEVEL)/config.mk
BLOCK_BUILD ?= build
BUILD := $(BLOCK_BUILD)/$(LEVEL)
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs

.PHONY: all synth floorplan place image congestion power_sources cts route finish gds abstract clean FORCE
.DELETE_ON_ERROR:

all: image

# LEVEL SETTINGS
# The stock flow resolves the level's config against the platform, and the
# variables below are read back from it once per config change.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(CFG_FLOW_DONT_USE)' $(PNR_FLOW_ARGS)

LEVEL_VARS := DESIGN_NAME SDC_FILE FLOW_SDC RTL_FILES BLACKBOX_MODULES KEEP_MASTERS \
	FLOW_DONT_USE SYNTH_EXTRA_DONT_USE SYNTH_PLACED_PORTS \
	SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS RESULTS_DIR PLATFORM_DIR \
	FAST_LIB_FILES TYP_LIB_FILES MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER \
	VIEW_ENV BLOCK_LEVELS BLOCK_VIEWS

$(BUILD)/config.vars: $(CONFIG) tools/tools.mk Makefile
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
		WORK_HOME=$(ORFS_WORK) $(addprefix print-,$(LEVEL_VARS)) \
		| sed -n 's/^\([A-Z_0-9]*\): /CFG_\1 := /p' > $@

ifneq ($(MAKECMDGOALS),clean)
include $(BUILD)/config.vars
endif

RESULTS := $(CFG_RESULTS_DIR)
SYNTH_LIBS = $(CFG_SLOW_LIB_FILES)
LEFS = $(CFG_TECH_LEF) $(CFG_SC_LEF) $(CFG_ADDITIONAL_LEFS)
PNR_ENV = LIB_FILES='$(CFG_SLOW_LIB_FILES)' PLATFORM_DIR=$(CFG_PLATFORM_DIR)

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes. Each stamp is
# rewritten only when its hash differs, so its date moves with the content.
define stamp
$(BUILD)/.$(1).hash: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(2)' '$(3)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SCRIPTS = $(sort $(wildcard flow/common/* flow/$(LEVEL)/* tools/hooks/*)) tools/tools.mk

# The project's own macro views that a level reads (the PLL's, at the top)
# count as inputs of synthesis and of the floorplan, beside the pair's views.
OWN_VIEWS = $(filter views/%,$(CFG_ADDITIONAL_LEFS) $(CFG_SLOW_LIB_FILES))

# A level's constraints are the files named after it, less those of the
# hardened blocks inside it.
LEVEL_SDCS = $(filter-out $(foreach block,$(CFG_BLACKBOX_MODULES),constraints/$(block)_%), \
	$(filter constraints/$(CFG_DESIGN_NAME)_%,$(wildcard constraints/*.sdc)))

$(eval $(call stamp,synth,$(wildcard rtl/*.sv) $(LEVEL_SDCS) tools/synth.tcl tools/tools.mk $(CONFIG) $(OWN_VIEWS) $(CFG_BLOCK_VIEWS),$(SYNTH_LIBS) $(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v $(FLOW_SCRIPTS) $(LEVEL_SDCS) $(OWN_VIEWS) $(CFG_BLOCK_VIEWS),$(PNR_FLOW_ARGS)))
$(eval $(call stamp,place,$(BUILD)/floorplan.odb $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))
$(eval $(call stamp,cts,$(BUILD)/place.odb $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))
$(eval $(call stamp,route,$(BUILD)/cts.odb $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))
$(eval $(call stamp,finish,$(BUILD)/route.odb $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))

# save: ORFS result name, stage name
define save_stage
	cp $(RESULTS)/$(1).odb $(BUILD)/$(2).odb
	cp $(RESULTS)/$(1).sdc $(BUILD)/$(2).sdc
	ODB_FILE=$(BUILD)/$(2).odb DEF_FILE=$(BUILD)/$(2).def $(PNR_BATCH) flow/common/write_def.tcl \
		> $(BUILD)/$(2).def.log 2>&1
endef

# report: stage name, parasitics file (empty for placement estimates)
define report_stage
	$(PNR_ENV) ODB_FILE=$(BUILD)/$(1).odb SDC_FILE=$(BUILD)/$(1).sdc REPORT_FILE=$(BUILD)/$(1).rpt SPEF_FILE=$(2) \
		$(PNR_BATCH) flow/common/report_timing.tcl > $(BUILD)/$(1).rpt.log 2>&1
	ODB_FILE=$(BUILD)/$(1).odb REPORT_FILE=$(BUILD)/$(1)_cells.txt \
		$(PNR_BATCH) flow/common/report_cells.tcl > /dev/null 2>&1
endef

# VIEWS OF HARDENED BLOCKS
# A level that instantiates hardened blocks synthesizes against their views,
# which each block's own level brings up to date first. BLOCK_BUILD moves every
# level's build folder together, so a trial build leaves build/ alone.
.PHONY: block_views
block_views:
	$(foreach level,$(CFG_BLOCK_LEVELS),$(MAKE) --no-print-directory abstract LEVEL=$(level) &&) true

ifneq ($(CFG_BLOCK_VIEWS),)
$(CFG_BLOCK_VIEWS): block_views
endif

# SYNTHESIS
# The netlist and a wrapper SDC go straight into the flow's results, so the
# stock flow starts from its netlist-to-database step. The wrapper names the
# level's flow SDC where it has one.
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/.synth.hash
	mkdir -p $(BUILD)/synth $(RESULTS)
	$(call run_synth,$(CFG_DESIGN_NAME),$(BUILD)/synth,$(CFG_RTL_FILES),$(CFG_SDC_FILE),$(SYNTH_LIBS),$(LEFS),$(CFG_FLOW_DONT_USE) $(CFG_SYNTH_EXTRA_DONT_USE),$(CFG_KEEP_MASTERS),$(CFG_SYNTH_PLACED_PORTS),$(CFG_BLACKBOX_MODULES))
	cp $(BUILD)/synth/$(CFG_DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
	echo 'source $(or $(CFG_FLOW_SDC),$(CFG_SDC_FILE))' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call save_stage,1_synth,synth)
	ODB_FILE=$(BUILD)/synth.odb REPORT_FILE=$(BUILD)/synth_cells.txt \
		$(PNR_BATCH) flow/common/report_cells.tcl > /dev/null 2>&1
	cp $(BUILD)/synth/$(CFG_DESIGN_NAME).v $@

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/.floorplan.hash
	$(ORFS) do-floorplan
	$(call save_stage,2_floorplan,floorplan)

# PLACEMENT
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/.place.hash
	$(ORFS) do-place
	$(call save_stage,3_place,place)
	$(call report_stage,place)

# IMAGE_STAGE=final draws the finished layout instead.
IMAGE_STAGE ?= place
image: $(BUILD)/$(IMAGE_STAGE).png

$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEFS)' DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -no_init -no_splash -exit flow/common/picture.tcl > $@.log 2>&1

$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/final.def: $(BUILD)/final.odb
$(BUILD)/route.sdc: $(BUILD)/route.odb

# CONGESTION
# A global route of the placed level with the level's own report script.
congestion: $(BUILD)/congestion.rpt

$(BUILD)/congestion.rpt: $(BUILD)/place.odb flow/$(LEVEL)/congestion.tcl
	$(PNR_ENV) ODB_FILE=$< REPORT_FILE=$@ MIN_ROUTING_LAYER=$(CFG_MIN_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(CFG_MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(CFG_MAX_ROUTING_LAYER) \
		$(PNR_BATCH) flow/$(LEVEL)/congestion.tcl > $(BUILD)/congestion.log 2>&1

# POWER SOURCES
# The grid step writes the bump feed points as a [power] table, which the
# sign-off configuration includes from signoff/. The committed copy must equal
# the one that the current floorplan gives.
.PHONY: power_sources
power_sources: $(BUILD)/floorplan.odb
	cmp $(RESULTS)/power_sources.toml signoff/$(CFG_DESIGN_NAME)_power.toml || \
		{ echo "signoff/$(CFG_DESIGN_NAME)_power.toml differs from the floorplan's; copy $(RESULTS)/power_sources.toml"; exit 1; }

# LATER STAGES
# Each saves its database; the router's violations stay in the flow's
# reports, and the finished layout is timed on its extracted parasitics.
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/.cts.hash
	$(ORFS) do-cts
	$(call save_stage,4_cts,cts)
	$(call report_stage,cts)

route: $(BUILD)/route.odb

$(BUILD)/route.odb: $(BUILD)/.route.hash
	$(ORFS) do-route
	$(call save_stage,5_route,route)
	cp $(subst /results/,/reports/,$(RESULTS))/5_route_drc.rpt $(BUILD)/route_drc.rpt

# A level with its own eco.tcl repairs limits, setup and hold on its routed and
# extracted layout, and finish starts from that layout instead of the route's.
ECO_SCRIPT := $(wildcard flow/$(LEVEL)/eco.tcl)
ECO_REPORTS = $(subst /results/,/reports/,$(RESULTS))

$(eval $(call stamp,eco,$(BUILD)/route.odb $(BUILD)/route.sdc $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))

.PHONY: eco
eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(BUILD)/.eco.hash
	test -n "$(ECO_SCRIPT)" || { echo "flow/$(LEVEL) has no eco.tcl"; exit 1; }
	rm -f $(RESULTS)/5_4_eco.odb
	ECO_SOURCE_ODB=$(CURDIR)/$(BUILD)/route.odb ECO_SOURCE_SDC=$(CURDIR)/$(BUILD)/route.sdc \
		ECO_RESULT_ODB=$(RESULTS)/5_4_eco.odb \
		ECO_DRC_REPORT=$(ECO_REPORTS)/5_4_eco_drc.rpt \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco.log 2>&1 \
		|| { tail -20 $(BUILD)/eco.log; exit 1; }
	cp $(ECO_REPORTS)/5_4_eco_drc.rpt $(BUILD)/eco_drc.rpt
	cp $(BUILD)/route.sdc $(RESULTS)/5_4_eco.sdc
	$(call save_stage,5_4_eco,eco)
	$(call report_stage,eco,$(RESULTS)/5_4_eco.spef)

finish: $(BUILD)/final.odb

ifneq ($(ECO_SCRIPT),)
$(BUILD)/final.odb: $(BUILD)/eco.odb
endif

$(BUILD)/final.odb: $(BUILD)/.finish.hash
	$(if $(ECO_SCRIPT),cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb)
	$(if $(ECO_SCRIPT),cp $(BUILD)/eco.sdc $(RESULTS)/5_route.sdc)
	$(ORFS) do-finish
	$(call save_stage,6_final,final)
	$(call report_stage,final,$(RESULTS)/6_final.spef)

# GDS
# The stock flow streams the finished layout with the cells' and macros' GDS.
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

# ABSTRACT
# The LEF and one Liberty view a corner, each in a session of its own, from the
# level's SDC with the level's view settings (no assumed input drivers). The
# views come from the routed block, whose clock pin then drives its own tree;
# ABSTRACT_SOURCE=place gives early views with ideal clocks.
ABSTRACT_SOURCE ?= final
VIEWS := $(BUILD)/views
VIEW_CLOCKS = $(if $(filter place,$(ABSTRACT_SOURCE)),ideal,propagated)
VIEW_SPEF = $(if $(filter final,$(ABSTRACT_SOURCE)),$(RESULTS)/6_final.spef)
VIEW_LIBS_ss = $(CFG_SLOW_LIB_FILES)
VIEW_LIBS_tt = $(CFG_TYP_LIB_FILES)
VIEW_LIBS_ff = $(CFG_FAST_LIB_FILES)

$(eval $(call stamp,abstract,$(BUILD)/$(ABSTRACT_SOURCE).odb flow/common/abstract.tcl $(LEVEL_SDCS),$(ABSTRACT_SOURCE) $(CFG_VIEW_ENV)))

abstract: $(VIEWS)/$(CFG_DESIGN_NAME).lef $(foreach corner,ss tt ff,$(VIEWS)/$(CFG_DESIGN_NAME)_$(corner).lib)

$(VIEWS)/$(CFG_DESIGN_NAME).lef: $(BUILD)/.abstract.hash
	mkdir -p $(@D)
	LIB_FILES= LIB_FILE= LEF_FILE=$@ ODB_FILE=$(BUILD)/$(ABSTRACT_SOURCE).odb \
		MAX_ROUTING_LAYER=$(CFG_MAX_ROUTING_LAYER) $(PNR_BATCH) flow/common/abstract.tcl > $@.log 2>&1

$(VIEWS)/$(CFG_DESIGN_NAME)_%.lib: $(BUILD)/.abstract.hash
	mkdir -p $(@D)
	$(CFG_VIEW_ENV) LIB_FILES='$(VIEW_LIBS_$*)' LIB_FILE=$@ LIB_NAME=$(CFG_DESIGN_NAME)_$* LEF_FILE= \
		ODB_FILE=$(BUILD)/$(ABSTRACT_SOURCE).odb SPEF_FILE=$(VIEW_SPEF) \
		VIEW_SDC=$(CFG_SDC_FILE) VIEW_CLOCKS=$(VIEW_CLOCKS) PLATFORM_DIR=$(CFG_PLATFORM_DIR) \
		$(PNR_BATCH) flow/common/abstract.tcl > $@.log 2>&1

clean:
	rm -rf $(BUILD)

include ci.mk
include signoff.mk

# EQUIVALENCE
# The finished netlist of the level against its RTL in the functional mode,
# with the scan outputs left out of both. The level is checked as built, so
# run finish first. EQUIV_NETLIST may name a Verilog netlist instead of the
# database, and EQUIV_WORK another folder for that run.
EQUIV_CLOCKS_pair := clk
EQUIV_CLOCKS_top := ref_clk reg_clk scan_clk
EQUIV_NETLIST ?= $(BUILD)/final.odb
EQUIV_WORK ?= $(BUILD)/equiv

.PHONY: equiv
equiv:
	$(call run_equiv,$(CFG_DESIGN_NAME),$(EQUIV_WORK),$(EQUIV_NETLIST),$(CFG_RTL_FILES),$(SYNTH_LIBS),$(LEFS),$(CFG_BLACKBOX_MODULES),$(EQUIV_CLOCKS_$(LEVEL)),scan_en=0 test_mode=0,scan_out,$(BUILD)/synth/stages)
include handoff.mk
