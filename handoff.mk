# HAND-OFF VIEWS
# Everything that chip integration takes, rebuilt from the finished layouts of
# both levels into build/handoff, with a manifest of every file. A hand-off
# from a tree with uncommitted changes fails its manifest check unless
# HANDOFF_DRAFT=1.
ifdef HANDOFF_RELEASE
$(error HANDOFF_RELEASE is not read here: an earlier release's hand-off builds from its own commit, as README.rst says)
endif
HANDOFF_LEVELS = $(BLOCK_BUILD)
HANDOFF_CONFIG = signoff/$(1).toml
HANDOFF := $(BLOCK_BUILD)/handoff
HANDOFF_RUNS := $(HANDOFF)_signoff
HANDOFF_DESIGNS := txffe txffe_pair
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC := $(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),constraints/$(design)_$(mode).sdc)) \
	constraints/txffe_common.sdc constraints/txffe_pair_common.sdc constraints/txffe_pair_drivers.sdc
HANDOFF_PLL := views/txffe_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/txffe_pll_$(corner).lib) \
	views/txffe_pll_model.sv views/make_pll_views.py
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
level_dir = $(HANDOFF_LEVELS)/$(if $(filter txffe_pair,$(1)),pair,top)
corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

.PHONY: handoff handoff-build handoff-extract handoff-cases

# LAYOUTS AND FLAT TIMING
handoff-build:
	$(MAKE) gds LEVEL=pair
	$(MAKE) abstract LEVEL=pair
	$(MAKE) gds LEVEL=top
	$(MAKE) flat_timing

# PARASITICS AND CONSTRAINTS AS SIGN-OFF TIMES THEM
# The flow extracts one corner. Sign-off's own extraction writes a SPEF for
# each corner, and its timing sessions write the constraints as they read them,
# so a part of its run gives both. Each design gets a folder of its own.
handoff-extract: handoff-build
	$(foreach design,$(HANDOFF_DESIGNS),signoff run $(call HANDOFF_CONFIG,$(design)) --only parasitics,slack \
		--out $(HANDOFF_RUNS)/$(design) &&) true

handoff: handoff-extract
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds netlist sdc/effective lef lib spef pll timing pins scan)

# GDS
	$(KLAYOUT_PYTHON) checks/handoff_gds.py --top $(HANDOFF_LEVELS)/top/final.gds --block $(HANDOFF_LEVELS)/pair/final.gds
	cp $(HANDOFF_LEVELS)/top/final.gds $(HANDOFF)/gds/txffe.gds
	cp $(HANDOFF_LEVELS)/pair/final.gds $(HANDOFF)/gds/txffe_pair.gds

# NETLISTS
	$(foreach design,$(HANDOFF_DESIGNS),ODB_FILE=$(call level_dir,$(design))/final.odb \
		NETLIST_PHYSICAL=$(HANDOFF)/netlist/$(design)_physical.v NETLIST_LOGICAL=$(HANDOFF)/netlist/$(design).v \
		$(PNR_BATCH) scripts/handoff_netlist.tcl > $(HANDOFF_RUNS)/$(design)_netlist.log 2>&1 || \
		{ tail -5 $(HANDOFF_RUNS)/$(design)_netlist.log; exit 1; };)

# CONSTRAINTS
	cp $(HANDOFF_SDC) $(HANDOFF)/sdc/
	$(foreach design,$(HANDOFF_DESIGNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		cp $(HANDOFF_RUNS)/$(design)/timing/$(mode)/$(call corner_name,$(corner))/effective.sdc \
		$(HANDOFF)/sdc/effective/$(design)_$(mode)_$(corner).sdc &&))) true

# PAIR VIEWS
	cp $(HANDOFF_LEVELS)/pair/views/txffe_pair.lef $(HANDOFF)/lef/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LEVELS)/pair/views/txffe_pair_$(corner).lib) $(HANDOFF)/lib/

# PARASITICS
	$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS), \
		cp $(HANDOFF_RUNS)/$(design)/parasitics/$(call corner_name,$(corner)).spef \
		$(HANDOFF)/spef/$(design)_$(corner).spef &&)) true

# PLL VIEWS
	cp $(HANDOFF_PLL) $(HANDOFF)/pll/

# FLAT TIMING
	cp $(HANDOFF_LEVELS)/flat/*.rpt $(HANDOFF_LEVELS)/flat/summary.txt $(HANDOFF)/timing/

# PIN MAPS
	$(foreach design,$(HANDOFF_DESIGNS),python3 scripts/pin_map.py --def $(call level_dir,$(design))/final.def \
		--csv $(HANDOFF)/pins/$(design)_pins.csv &&) true

# SCAN CHAINS
	$(foreach design,$(HANDOFF_DESIGNS),cp $(call level_dir,$(design))/orfs/results/asap7/$(design)/base/scan_chains.json \
		$(HANDOFF)/scan/$(design)_chains.json &&) true

# MANIFEST
	python3 scripts/handoff_manifest.py --dir $(HANDOFF)
	python3 checks/handoff_manifest.py --dir $(HANDOFF) $(if $(filter 1,$(HANDOFF_DRAFT)),--allow-modified)

# FAILING CASES
# The manifest check must fail on a hand-off with a listed file missing.
handoff-cases:
	! python3 checks/handoff_manifest.py --dir tests/cases/handoff/missing_file
