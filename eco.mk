# ECO: CAP_STATUS PASSES LEFT (RELEASE 1.1)
# Release 1.0's RTL and bench stay as they are. The change is one patch,
# applied to a copy of rtl/ and tb/, and the routed pair of release 1.0 takes
# its gates by script. The top's own layout is release 1.0's; only the pair
# inside it changes. Everything goes under $(ECO_BUILD), in the same shape as
# a level build, so the own checks run there with --build $(ECO_BUILD).
include tools/eco.mk

ECO_NAME := cap_passes
ECO_BUILD := $(BLOCK_BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_LEVEL := $(ECO_BUILD)/$(LEVEL)
ECO_WORK := $(CURDIR)/$(ECO_LEVEL)/orfs
ECO_RESULTS := $(ECO_WORK)/results/$(notdir $(CFG_PLATFORM_DIR))/$(CFG_DESIGN_NAME)/base
ECO_REPORTS := $(subst /results/,/reports/,$(ECO_RESULTS))
ECO_LOGS := $(subst /results/,/logs/,$(ECO_RESULTS))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(ECO_WORK) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(CFG_FLOW_DONT_USE)' $(PNR_FLOW_ARGS)

.PHONY: eco_$(ECO_NAME) eco-src eco-synth eco-pair eco-views eco-top

# Both levels: the pair's gates and views, then the top with the new pair.
eco_$(ECO_NAME):
	$(MAKE) --no-print-directory eco-pair LEVEL=pair
	$(MAKE) --no-print-directory eco-top LEVEL=top
	@echo "eco_$(ECO_NAME): the pair and the top are in $(ECO_BUILD)"

define eco_stamp
$(ECO_BUILD)/.$(1).hash: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(2)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PATCHED SOURCES
# The patch must apply exactly, with no offset or fuzz.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCH)
$(eval $(call eco_stamp,src,$(ECO_SOURCES)))

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_BUILD)/.src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_BUILD)/patch.log
	! grep -i -e offset -e fuzz -e reject $(ECO_BUILD)/patch.log
	touch $@

ifeq ($(LEVEL),pair)
# RESYNTHESIS
# The patched RTL, synthesized as the pair's own level is. Sign-off proves the
# ECO's netlist equal to it.
ECO_SYNTH := $(ECO_BUILD)/pair/synth/txffe_pair.v
$(eval $(call eco_stamp,synth,$(ECO_SRC)/.applied $(wildcard rtl/*.sv) $(ECO_PATCH) $(LEVEL_SDCS) tools/synth.tcl tools/eco.mk $(CONFIG)))

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_BUILD)/.synth.hash
	mkdir -p $(@D)
	$(call run_synth_in,$(CFG_DESIGN_NAME),$(@D),$(subst rtl/,$(ECO_SRC)/rtl/,$(CFG_RTL_FILES)),$(CFG_SDC_FILE),$(SYNTH_LIBS),$(LEFS),$(CFG_FLOW_DONT_USE) $(CFG_SYNTH_EXTRA_DONT_USE),$(CFG_KEEP_MASTERS),$(CFG_SYNTH_PLACED_PORTS),$(CFG_BLACKBOX_MODULES),$(ECO_SRC)/rtl)

# THE PAIR'S GATES
# eco/$(ECO_NAME).tcl adds the gates to release 1.0's routed pair, places them
# with every start cell fixed, routes the changed nets and extracts. The scan
# chains are release 1.0's, since no flop changes.
$(eval $(call eco_stamp,pair,$(BUILD)/final.odb $(BUILD)/final.sdc eco/$(ECO_NAME).tcl $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))

eco-pair: $(ECO_LEVEL)/final.gds eco-views $(ECO_SYNTH)

$(ECO_LEVEL)/final.odb: $(ECO_BUILD)/.pair.hash
	rm -rf $(ECO_WORK) $(ECO_LEVEL)/final.*
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START_ODB=$(CURDIR)/$(BUILD)/final.odb ECO_START_SDC=$(CURDIR)/$(BUILD)/final.sdc \
		ECO_RESULT_ODB=$(ECO_RESULTS)/6_final.odb ECO_DRC_REPORT=$(ECO_REPORTS)/6_eco_drc.rpt \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME).tcl RUN_LOG_NAME_STEM=6_eco \
		> $(ECO_LEVEL)/eco.log 2>&1 || { tail -20 $(ECO_LEVEL)/eco.log; exit 1; }
	cp $(BUILD)/final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/scan_chains.json $(ECO_RESULTS)/scan_chains.json
	cp $(ECO_REPORTS)/6_eco_drc.rpt $(ECO_LEVEL)/eco_drc.rpt
	cp $(BUILD)/config.vars $(ECO_LEVEL)/config.vars
	for kind in def sdc v; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_LEVEL)/final.$$kind; done
	grep '^ECO' $(ECO_LEVEL)/eco.log > $(ECO_LEVEL)/eco_summary.txt
	$(PNR_ENV) ODB_FILE=$(ECO_RESULTS)/6_final.odb SDC_FILE=$(ECO_LEVEL)/final.sdc REPORT_FILE=$(ECO_LEVEL)/final.rpt \
		SPEF_FILE=$(ECO_RESULTS)/6_final.spef $(PNR_BATCH) flow/common/report_timing.tcl > $(ECO_LEVEL)/final.rpt.log 2>&1
	ODB_FILE=$(ECO_RESULTS)/6_final.odb REPORT_FILE=$(ECO_LEVEL)/final_cells.txt \
		$(PNR_BATCH) flow/common/report_cells.tcl > /dev/null 2>&1
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_LEVEL)/final.gds: $(ECO_LEVEL)/final.odb
	$(ECO_ORFS) do-gds > $(ECO_LEVEL)/gds.log 2>&1 || { tail -20 $(ECO_LEVEL)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# The pair's views, from the ECO's database and extraction, one corner a session.
ECO_VIEWS := $(ECO_LEVEL)/views
eco-views: $(ECO_VIEWS)/$(CFG_DESIGN_NAME).lef $(foreach corner,ss tt ff,$(ECO_VIEWS)/$(CFG_DESIGN_NAME)_$(corner).lib)

$(ECO_VIEWS)/$(CFG_DESIGN_NAME).lef: $(ECO_LEVEL)/final.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	LIB_FILES= LIB_FILE= LEF_FILE=$@ ODB_FILE=$< \
		MAX_ROUTING_LAYER=$(CFG_MAX_ROUTING_LAYER) $(PNR_BATCH) flow/common/abstract.tcl > $@.log 2>&1

$(ECO_VIEWS)/$(CFG_DESIGN_NAME)_%.lib: $(ECO_LEVEL)/final.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	$(CFG_VIEW_ENV) LIB_FILES='$(VIEW_LIBS_$*)' LIB_FILE=$@ LIB_NAME=$(CFG_DESIGN_NAME)_$* LEF_FILE= \
		ODB_FILE=$< SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
		VIEW_SDC=$(CFG_SDC_FILE) VIEW_CLOCKS=propagated PLATFORM_DIR=$(CFG_PLATFORM_DIR) \
		$(PNR_BATCH) flow/common/abstract.tcl > $@.log 2>&1

endif

ifeq ($(LEVEL),top)
# THE TOP WITH THE NEW PAIR
# The top's database, parasitics and scan chains are release 1.0's files. Its
# GDS is merged again by the stock flow's step, with the ECO'd pair's GDS.
ECO_PAIR_FILES := $(ECO_BUILD)/pair/final.gds $(ECO_BUILD)/pair/views/txffe_pair.lef
$(eval $(call eco_stamp,top,$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.sdc $(ECO_PAIR_FILES)))

eco-top: $(ECO_LEVEL)/final.gds

$(ECO_LEVEL)/final.gds: $(ECO_BUILD)/.top.hash
	rm -rf $(ECO_WORK) $(ECO_LEVEL)/final.*
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	for kind in odb def sdc spef v; do cp $(RESULTS)/6_final.$$kind $(ECO_RESULTS)/; done
	cp $(RESULTS)/scan_chains.json $(ECO_RESULTS)/scan_chains.json
	for kind in odb def sdc; do cp $(BUILD)/final.$$kind $(ECO_LEVEL)/final.$$kind; done
	cp $(BUILD)/config.vars $(ECO_LEVEL)/config.vars
	$(ECO_ORFS) BLOCK_BUILD=$(ECO_BUILD) do-gds > $(ECO_LEVEL)/gds.log 2>&1 || { tail -20 $(ECO_LEVEL)/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) checks/handoff_gds.py --top $(ECO_RESULTS)/6_final.gds --block $(ECO_BUILD)/pair/final.gds \
		> $(ECO_LEVEL)/gds_check.txt || { cat $(ECO_LEVEL)/gds_check.txt; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@
endif

# SIGN-OFF OF THE ECO
# Both ECO configurations after release 1.0's, one whole run at a time, and
# the project's own checks on the ECO'd design.
.PHONY: signoff-eco signoff-eco-pair signoff-eco-top eco-own eco-flat_timing eco-layout_checks \
	eco-scan_shift eco-reset_check eco-ir_drop

signoff-eco: signoff-eco-pair signoff-eco-top eco-own eco-ir_drop

signoff-eco-pair: signoff-top
	$(MAKE) --no-print-directory eco_$(ECO_NAME)
	signoff run signoff/txffe_pair_$(ECO_NAME).toml --record

signoff-eco-top: signoff-eco-pair
	signoff run signoff/txffe_$(ECO_NAME).toml --record

ECO_LEFS := --lef views/txffe_pll.lef --lef $(ECO_BUILD)/pair/views/txffe_pair.lef

eco-own: eco-flat_timing eco-layout_checks eco-scan_shift eco-reset_check

eco-flat_timing: THREADS = 4
eco-flat_timing:
	python3 checks/flat_timing.py --batch '$(PNR_BATCH)' --build $(ECO_BUILD) --out $(ECO_BUILD)/flat

# The pair's outline and channels are judged against release 1.0's start,
# which the ECO keeps.
eco-layout_checks:
	python3 checks/pll_keepout.py --def $(ECO_BUILD)/top/final.def $(ECO_LEFS)
	python3 checks/vdda_drop.py --def $(ECO_BUILD)/top/final.def --sources signoff/txffe_power.toml \
		$(ECO_LEFS) --out $(ECO_BUILD)/checks/vdda
	python3 checks/layout_targets.py --pair $(ECO_BUILD)/pair/final.def --start-def $(BLOCK_BUILD)/pair/synth.def \
		--top $(ECO_BUILD)/top/final.def $(ECO_LEFS)

eco-scan_shift:
	python3 checks/scan_shift.py --level pair --build $(ECO_BUILD)
	python3 checks/scan_shift.py --level top --build $(ECO_BUILD)

eco-reset_check: eco-src
	$(MAKE) --no-print-directory reset_check RESET_CHECK_RTL=$(ECO_SRC)/rtl RESET_CHECK_TB=$(ECO_SRC)/tb \
		RESET_CHECK_OUT=$(ECO_BUILD)/reset_check

ECO_IR_ARGS = --def $(ECO_BUILD)/top/final.def $(ECO_LEFS) --signoff build/signoff/txffe-$(ECO_NAME) \
	--pair-report build/signoff/txffe_pair-$(ECO_NAME)/report.json --threads $(THREADS)

eco-ir_drop: THREADS = 4
eco-ir_drop: signoff-eco-top
	python3 checks/ir_drop.py $(ECO_IR_ARGS) --out $(ECO_BUILD)/checks/ir
	python3 checks/ir_drop.py $(ECO_IR_ARGS) --pll-power whole --out $(ECO_BUILD)/checks/ir_whole; \
		status=$$?; test $$status -eq 1 || { echo "eco-ir_drop: the whole-load case ended $$status, not 1"; exit 1; }

# PICTURE
# The ECO's gates among the pair's cells.
ifeq ($(LEVEL),pair)
eco-picture: $(ECO_LEVEL)/eco_cells.png

$(ECO_LEVEL)/eco_cells.png: $(ECO_LEVEL)/final.odb eco/picture.tcl
	{ cat eco/picture.tcl; echo exit; } > $(ECO_LEVEL)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEFS)' DEF_FILE=$(ECO_LEVEL)/final.def IMAGE_FILE=$@ \
		CELL_PATTERN='eco_$(ECO_NAME)_gate_*' openroad -gui -no_init -no_splash $(ECO_LEVEL)/picture.tcl > $@.log 2>&1
	test -s $@
endif

# FOUR-STATE SIMULATION OF THE PATCHED BENCH
ECO_SIM_OUT := $(ECO_BUILD)/sim
ECO_DESIGN := designs/txffe_$(ECO_NAME).json

.PHONY: eco-sim
eco-sim: $(addprefix $(ECO_SIM_OUT)/,$(addsuffix .log,$(SIM_TESTS)))
	@echo "eco-sim: every run of the patched bench passed"

$(ECO_SIM_OUT)/files.f: $(ECO_SRC)/.applied $(ECO_DESIGN) $(wildcard sim/*.sv)
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print('\n'.join(d['files']))" > $@
	ls sim/*.sv >> $@
	echo views/txffe_pll_model.sv >> $@
	python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print('\n'.join(d['bench']['files']))" >> $@

$(ECO_SIM_OUT)/%.log: $(ECO_SIM_OUT)/files.f
	$(call run_sim,$(ECO_SIM_OUT)/files.f,txffe_tb,+test=$*,$(SIM_SEED),$@)
	@grep -q "BENCH PASS" $@ || { echo "$@: no BENCH PASS"; exit 1; }
