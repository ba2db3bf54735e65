# ECO: CAP_STATUS PASSES LEFT (RELEASE 1.1)
# Release 1.0's RTL and bench stay as they are. The change is one patch,
# applied to a copy of rtl/ and tb/, and the routed pair of release 1.0 takes
# its gates by script. The top's own layout is release 1.0's; only the pair
# inside it changes. Everything goes under $(CAP_ECO_BUILD), in the same shape as
# a level build, so the own checks run there with --build $(CAP_ECO_BUILD).
include tools/eco.mk

CAP_ECO_NAME := cap_passes
CAP_ECO_BUILD := $(BLOCK_BUILD)/$(CAP_ECO_NAME)
CAP_ECO_SRC := $(CAP_ECO_BUILD)/src
CAP_ECO_PATCH := eco/$(CAP_ECO_NAME).patch
CAP_ECO_LEVEL := $(CAP_ECO_BUILD)/$(LEVEL)
CAP_ECO_WORK := $(CURDIR)/$(CAP_ECO_LEVEL)/orfs
CAP_ECO_RESULTS := $(CAP_ECO_WORK)/results/$(notdir $(CFG_PLATFORM_DIR))/$(CFG_DESIGN_NAME)/base
CAP_ECO_REPORTS := $(subst /results/,/reports/,$(CAP_ECO_RESULTS))
CAP_ECO_LOGS := $(subst /results/,/logs/,$(CAP_ECO_RESULTS))
CAP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CAP_ECO_WORK) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(CFG_FLOW_DONT_USE)' $(PNR_FLOW_ARGS)

.PHONY: eco_$(CAP_ECO_NAME) eco-src eco-synth eco-pair eco-views eco-top

# Both levels: the pair's gates and views, then the top with the new pair.
eco_$(CAP_ECO_NAME):
	$(MAKE) --no-print-directory eco-pair LEVEL=pair
	$(MAKE) --no-print-directory eco-top LEVEL=top
	@echo "eco_$(CAP_ECO_NAME): the pair and the top are in $(CAP_ECO_BUILD)"

define eco_stamp
$(CAP_ECO_BUILD)/.$(1).hash: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(2)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PATCHED SOURCES
# The patch must apply exactly, with no offset or fuzz.
CAP_ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) $(CAP_ECO_PATCH)
$(eval $(call eco_stamp,src,$(CAP_ECO_SOURCES)))

eco-src: $(CAP_ECO_SRC)/.applied

$(CAP_ECO_SRC)/.applied: $(CAP_ECO_BUILD)/.src.hash
	rm -rf $(CAP_ECO_SRC)
	mkdir -p $(CAP_ECO_SRC)
	cp -r rtl tb $(CAP_ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(CAP_ECO_SRC) < $(CAP_ECO_PATCH) > $(CAP_ECO_BUILD)/patch.log
	! grep -i -e offset -e fuzz -e reject $(CAP_ECO_BUILD)/patch.log
	touch $@

# RELEASE 1.0'S LAYOUTS
# The ECO starts only from release 1.0's own layouts. eco/release_1_0.sha256
# holds the checksums of both levels' DEF from the release run, so a change to
# any input of the release flow stops the ECO instead of moving its start.
CAP_ECO_RELEASE := eco/release_1_0.sha256
CAP_ECO_START ?= $(BLOCK_BUILD)
check_release = cd $(CAP_ECO_START) && grep ' $(1)/final.def$$' $(CURDIR)/$(CAP_ECO_RELEASE) | sha256sum --check --strict \
	|| { echo "$(CAP_ECO_START)/$(1)/final.def is not release 1.0's"; exit 1; }

# Both levels at once, for a check before a run. CI gives it a folder that
# is not release 1.0's, where it must fail.
.PHONY: eco-release-check
eco-release-check:
	$(call check_release,pair)
	$(call check_release,top)

ifeq ($(LEVEL),pair)
# RESYNTHESIS
# The patched RTL, synthesized as the pair's own level is. Sign-off proves the
# ECO's netlist equal to it.
CAP_ECO_SYNTH := $(CAP_ECO_BUILD)/pair/synth/txffe_pair.v
$(eval $(call eco_stamp,synth,$(CAP_ECO_SRC)/.applied $(wildcard rtl/*.sv) $(CAP_ECO_PATCH) $(LEVEL_SDCS) tools/synth.tcl tools/eco.mk $(CONFIG)))

eco-synth: $(CAP_ECO_SYNTH)

$(CAP_ECO_SYNTH): $(CAP_ECO_BUILD)/.synth.hash
	mkdir -p $(@D)
	$(call run_synth_in,$(CFG_DESIGN_NAME),$(@D),$(subst rtl/,$(CAP_ECO_SRC)/rtl/,$(CFG_RTL_FILES)),$(CFG_SDC_FILE),$(SYNTH_LIBS),$(LEFS),$(CFG_FLOW_DONT_USE) $(CFG_SYNTH_EXTRA_DONT_USE),$(CFG_KEEP_MASTERS),$(CFG_SYNTH_PLACED_PORTS),$(CFG_BLACKBOX_MODULES),$(CAP_ECO_SRC)/rtl)

# THE PAIR'S GATES
# eco/$(CAP_ECO_NAME).tcl adds the gates to release 1.0's routed pair, places them
# with every start cell fixed, routes the changed nets and extracts. The scan
# chains are release 1.0's, since no flop changes.
$(eval $(call eco_stamp,pair,$(BUILD)/final.odb $(BUILD)/final.sdc eco/$(CAP_ECO_NAME).tcl $(CAP_ECO_RELEASE) $(FLOW_SCRIPTS) $(LEVEL_SDCS),$(PNR_FLOW_ARGS)))

eco-pair: $(CAP_ECO_LEVEL)/final.gds eco-views $(CAP_ECO_SYNTH)

$(CAP_ECO_LEVEL)/final.odb: $(CAP_ECO_BUILD)/.pair.hash
	$(call check_release,pair)
	rm -rf $(CAP_ECO_WORK) $(CAP_ECO_LEVEL)/final.*
	mkdir -p $(CAP_ECO_RESULTS) $(CAP_ECO_REPORTS) $(CAP_ECO_LOGS)
	ECO_START_ODB=$(CURDIR)/$(BUILD)/final.odb ECO_START_SDC=$(CURDIR)/$(BUILD)/final.sdc \
		ECO_RESULT_ODB=$(CAP_ECO_RESULTS)/6_final.odb ECO_DRC_REPORT=$(CAP_ECO_REPORTS)/6_eco_drc.rpt \
		$(CAP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(CAP_ECO_NAME).tcl RUN_LOG_NAME_STEM=6_eco \
		> $(CAP_ECO_LEVEL)/eco.log 2>&1 || { tail -20 $(CAP_ECO_LEVEL)/eco.log; exit 1; }
	cp $(BUILD)/final.sdc $(CAP_ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/scan_chains.json $(CAP_ECO_RESULTS)/scan_chains.json
	cp $(CAP_ECO_REPORTS)/6_eco_drc.rpt $(CAP_ECO_LEVEL)/eco_drc.rpt
	cp $(BUILD)/config.vars $(CAP_ECO_LEVEL)/config.vars
	for kind in def sdc v; do cp $(CAP_ECO_RESULTS)/6_final.$$kind $(CAP_ECO_LEVEL)/final.$$kind; done
	grep '^ECO' $(CAP_ECO_LEVEL)/eco.log > $(CAP_ECO_LEVEL)/eco_summary.txt
	$(PNR_ENV) ODB_FILE=$(CAP_ECO_RESULTS)/6_final.odb SDC_FILE=$(CAP_ECO_LEVEL)/final.sdc REPORT_FILE=$(CAP_ECO_LEVEL)/final.rpt \
		SPEF_FILE=$(CAP_ECO_RESULTS)/6_final.spef $(PNR_BATCH) flow/common/report_timing.tcl > $(CAP_ECO_LEVEL)/final.rpt.log 2>&1
	ODB_FILE=$(CAP_ECO_RESULTS)/6_final.odb REPORT_FILE=$(CAP_ECO_LEVEL)/final_cells.txt \
		$(PNR_BATCH) flow/common/report_cells.tcl > /dev/null 2>&1
	cp $(CAP_ECO_RESULTS)/6_final.odb $@

$(CAP_ECO_LEVEL)/final.gds: $(CAP_ECO_LEVEL)/final.odb
	$(CAP_ECO_ORFS) do-gds > $(CAP_ECO_LEVEL)/gds.log 2>&1 || { tail -20 $(CAP_ECO_LEVEL)/gds.log; exit 1; }
	cp $(CAP_ECO_RESULTS)/6_final.gds $@

# The pair's views, from the ECO's database and extraction, one corner a session.
CAP_ECO_VIEWS := $(CAP_ECO_LEVEL)/views
eco-views: $(CAP_ECO_VIEWS)/$(CFG_DESIGN_NAME).lef $(foreach corner,ss tt ff,$(CAP_ECO_VIEWS)/$(CFG_DESIGN_NAME)_$(corner).lib)

$(CAP_ECO_VIEWS)/$(CFG_DESIGN_NAME).lef: $(CAP_ECO_LEVEL)/final.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	LIB_FILES= LIB_FILE= LEF_FILE=$@ ODB_FILE=$< \
		MAX_ROUTING_LAYER=$(CFG_MAX_ROUTING_LAYER) $(PNR_BATCH) flow/common/abstract.tcl > $@.log 2>&1

$(CAP_ECO_VIEWS)/$(CFG_DESIGN_NAME)_%.lib: $(CAP_ECO_LEVEL)/final.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	$(CFG_VIEW_ENV) LIB_FILES='$(VIEW_LIBS_$*)' LIB_FILE=$@ LIB_NAME=$(CFG_DESIGN_NAME)_$* LEF_FILE= \
		ODB_FILE=$< SPEF_FILE=$(CAP_ECO_RESULTS)/6_final.spef \
		VIEW_SDC=$(CFG_SDC_FILE) VIEW_CLOCKS=propagated PLATFORM_DIR=$(CFG_PLATFORM_DIR) \
		$(PNR_BATCH) flow/common/abstract.tcl > $@.log 2>&1

endif

ifeq ($(LEVEL),top)
# THE TOP WITH THE NEW PAIR
# The top's database, parasitics and scan chains are release 1.0's files. The
# ECO'd pair must keep release 1.0's abstract byte for byte. The top's DEF is
# read with that abstract and written again, and the stock flow's step merges
# the GDS with the ECO'd pair's.
CAP_ECO_PAIR_LEF := $(CAP_ECO_BUILD)/pair/views/txffe_pair.lef
CAP_ECO_PAIR_FILES := $(CAP_ECO_BUILD)/pair/final.gds $(CAP_ECO_PAIR_LEF)
$(eval $(call eco_stamp,top,$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.sdc $(CAP_ECO_PAIR_FILES) $(CAP_ECO_RELEASE) eco/relink_top.tcl))

eco-top: $(CAP_ECO_LEVEL)/final.gds

$(CAP_ECO_LEVEL)/final.gds: $(CAP_ECO_BUILD)/.top.hash
	$(call check_release,top)
	cmp $(CAP_ECO_PAIR_LEF) $(BLOCK_BUILD)/pair/views/txffe_pair.lef \
		|| { echo "the ECO'd pair's abstract differs from release 1.0's"; exit 1; }
	rm -rf $(CAP_ECO_WORK) $(CAP_ECO_LEVEL)/final.*
	mkdir -p $(CAP_ECO_RESULTS) $(CAP_ECO_LOGS)
	for kind in odb sdc spef v; do cp $(RESULTS)/6_final.$$kind $(CAP_ECO_RESULTS)/; done
	cp $(RESULTS)/scan_chains.json $(CAP_ECO_RESULTS)/scan_chains.json
	for kind in odb sdc; do cp $(BUILD)/final.$$kind $(CAP_ECO_LEVEL)/final.$$kind; done
	cp $(BUILD)/config.vars $(CAP_ECO_LEVEL)/config.vars
	LEF_FILES='$(subst $(BLOCK_BUILD)/pair/views/txffe_pair.lef,$(CAP_ECO_PAIR_LEF),$(LEFS))' DEF_FILE=$(BUILD)/final.def \
		RELINKED_DEF=$(CAP_ECO_LEVEL)/final.def $(PNR_BATCH) eco/relink_top.tcl > $(CAP_ECO_LEVEL)/relink.log 2>&1 \
		|| { tail -5 $(CAP_ECO_LEVEL)/relink.log; exit 1; }
	cp $(CAP_ECO_LEVEL)/final.def $(CAP_ECO_RESULTS)/6_final.def
	$(CAP_ECO_ORFS) BLOCK_BUILD=$(CAP_ECO_BUILD) do-gds > $(CAP_ECO_LEVEL)/gds.log 2>&1 || { tail -20 $(CAP_ECO_LEVEL)/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) checks/handoff_gds.py --top $(CAP_ECO_RESULTS)/6_final.gds --block $(CAP_ECO_BUILD)/pair/final.gds \
		> $(CAP_ECO_LEVEL)/gds_check.txt || { cat $(CAP_ECO_LEVEL)/gds_check.txt; exit 1; }
	cp $(CAP_ECO_RESULTS)/6_final.gds $@
endif

# SIGN-OFF OF THE ECO
# Both ECO configurations after release 1.0's, one whole run at a time, and
# the project's own checks on the ECO'd design.
.PHONY: signoff-eco signoff-eco-pair signoff-eco-top eco-own eco-flat_timing eco-layout_checks \
	eco-scan_shift eco-reset_check eco-ir_drop

signoff-eco: signoff-eco-pair signoff-eco-top eco-own eco-ir_drop

signoff-eco-pair: signoff-top
	$(MAKE) --no-print-directory eco_$(CAP_ECO_NAME)
	signoff run signoff/txffe_pair_$(CAP_ECO_NAME).toml --record

signoff-eco-top: signoff-eco-pair
	signoff run signoff/txffe_$(CAP_ECO_NAME).toml --record

CAP_ECO_LEFS := --lef views/txffe_pll.lef --lef $(CAP_ECO_BUILD)/pair/views/txffe_pair.lef

eco-own: eco-flat_timing eco-layout_checks eco-scan_shift eco-reset_check

eco-flat_timing: THREADS = 4
eco-flat_timing:
	python3 checks/flat_timing.py --batch '$(PNR_BATCH)' --build $(CAP_ECO_BUILD) --out $(CAP_ECO_BUILD)/flat

# The pair's outline and channels are judged against release 1.0's start,
# which the ECO keeps.
eco-layout_checks:
	python3 checks/pll_keepout.py --def $(CAP_ECO_BUILD)/top/final.def $(CAP_ECO_LEFS)
	python3 checks/vdda_drop.py --def $(CAP_ECO_BUILD)/top/final.def --sources signoff/txffe_power.toml \
		$(CAP_ECO_LEFS) --out $(CAP_ECO_BUILD)/checks/vdda
	python3 checks/layout_targets.py --pair $(CAP_ECO_BUILD)/pair/final.def --start-def $(BLOCK_BUILD)/pair/synth.def \
		--top $(CAP_ECO_BUILD)/top/final.def $(CAP_ECO_LEFS)

eco-scan_shift:
	python3 checks/scan_shift.py --level pair --build $(CAP_ECO_BUILD)
	python3 checks/scan_shift.py --level top --build $(CAP_ECO_BUILD)

eco-reset_check: eco-src
	$(MAKE) --no-print-directory reset_check RESET_CHECK_RTL=$(CAP_ECO_SRC)/rtl RESET_CHECK_TB=$(CAP_ECO_SRC)/tb \
		RESET_CHECK_OUT=$(CAP_ECO_BUILD)/reset_check

CAP_ECO_IR_ARGS = --def $(CAP_ECO_BUILD)/top/final.def $(CAP_ECO_LEFS) --config signoff/txffe_$(CAP_ECO_NAME).toml \
	--signoff build/signoff/txffe-$(CAP_ECO_NAME) \
	--pair-report build/signoff/txffe_pair-$(CAP_ECO_NAME)/report.json --threads $(THREADS)

eco-ir_drop: THREADS = 4
eco-ir_drop: signoff-eco-top
	python3 checks/ir_drop.py $(CAP_ECO_IR_ARGS) --out $(CAP_ECO_BUILD)/checks/ir
	python3 checks/ir_drop.py $(CAP_ECO_IR_ARGS) --pll-power whole --out $(CAP_ECO_BUILD)/checks/ir_whole; \
		status=$$?; test $$status -eq 1 || { echo "eco-ir_drop: the whole-load case ended $$status, not 1"; exit 1; }

# PICTURE
# The ECO's gates among the pair's cells.
ifeq ($(LEVEL),pair)
eco-picture: $(CAP_ECO_LEVEL)/eco_cells.png

$(CAP_ECO_LEVEL)/eco_cells.png: $(CAP_ECO_LEVEL)/final.odb eco/picture.tcl
	{ cat eco/picture.tcl; echo exit; } > $(CAP_ECO_LEVEL)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEFS)' DEF_FILE=$(CAP_ECO_LEVEL)/final.def IMAGE_FILE=$@ \
		CELL_PATTERN='eco_$(CAP_ECO_NAME)_gate_*' openroad -gui -no_init -no_splash $(CAP_ECO_LEVEL)/picture.tcl > $@.log 2>&1
	test -s $@
endif

# FOUR-STATE SIMULATION OF THE PATCHED BENCH
CAP_ECO_SIM_OUT := $(CAP_ECO_BUILD)/sim
CAP_ECO_DESIGN := designs/txffe_$(CAP_ECO_NAME).json

.PHONY: eco-sim
eco-sim: $(addprefix $(CAP_ECO_SIM_OUT)/,$(addsuffix .log,$(SIM_TESTS)))
	@echo "eco-sim: every run of the patched bench passed"

$(CAP_ECO_SIM_OUT)/files.f: $(CAP_ECO_SRC)/.applied $(CAP_ECO_DESIGN) $(wildcard sim/*.sv)
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$(CAP_ECO_DESIGN)')); print('\n'.join(d['files']))" > $@
	ls sim/*.sv >> $@
	echo views/txffe_pll_model.sv >> $@
	python3 -c "import json; d = json.load(open('$(CAP_ECO_DESIGN)')); print('\n'.join(d['bench']['files']))" >> $@

$(CAP_ECO_SIM_OUT)/%.log: $(CAP_ECO_SIM_OUT)/files.f
	$(call run_sim,$(CAP_ECO_SIM_OUT)/files.f,txffe_tb,+test=$*,$(SIM_SEED),$@)
	@grep -q "BENCH PASS" $@ || { echo "$@: no BENCH PASS"; exit 1; }
