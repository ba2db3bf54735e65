# CONTINUOUS INTEGRATION
# Each step fails the run on its own; signoff rows in signoff/pending and
# tb/pending keep a known miss open without hiding a new one.
CI_OUT := build/ci
CI_LEFS := --lef build/pair/views/txffe_pair.lef --lef views/txffe_pll.lef

# The steps run side by side, so each job gets a share of the machine. The
# mutants are the longest step, and get more cores than the other sign-off runs.
CI_JOBS ?= 5
CI_THREADS ?= 4
CI_CORES ?= 4
CI_MUTANT_CORES ?= 6
CI_STEP = @echo "$@ done at $$(date +%T)"

.PHONY: ci ci-steps ci-model ci-views ci-lock ci-pair-bench ci-top-bench ci-cases \
	ci-pair-place ci-pair-flow ci-pair-early ci-pair-checks ci-pair-equiv ci-pair-layout \
	ci-top-place ci-top-flow ci-top-early ci-top-checks ci-top-equiv ci-top-layout ci-clock-balance ci-flat-timing

ci:
	@echo "ci started at $$(date +%T)"
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) ci-steps THREADS=$(CI_THREADS)
	@echo "ci: every step passed at $$(date +%T)"

# The mutants and the chain of both flows are the longest, so they start first.
ci-steps: ci-top-bench ci-top-layout ci-pair-early ci-pair-layout ci-top-early ci-pair-checks ci-top-checks \
	ci-clock-balance ci-flat-timing ci-pair-equiv ci-top-equiv ci-pair-bench ci-model ci-views sim reset_check ci-reset-bad ci-bench-bad ci-cases

# MODEL AND VIEWS
ci-model:
	python3 -m pytest -q tests

ci-views:
	python3 views/check_pll_views.py

# BENCH AND MUTANTS
ci-lock:
	signoff lock

ci-pair-bench: ci-lock
	signoff run signoff/txffe_pair.toml -j $(CI_CORES) --only lock,design,bench --out $(CI_OUT)/pair_bench
	$(CI_STEP)

ci-top-bench: ci-lock
	signoff run signoff/txffe.toml -j $(CI_MUTANT_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_bench
	$(CI_STEP)

# FLOW AT FULL SIZE
# Every make call on a level rewrites that level's stage stamps, so two calls
# on one level never run at once. The pair is finished, with its views and
# picture, before the top's flow starts, since the top reads those views and
# brings them up to date first. The early runs need only the placed level.
ci-pair-place:
	$(MAKE) place LEVEL=pair
	$(CI_STEP)

ci-pair-flow: ci-pair-place
	$(MAKE) finish LEVEL=pair
	$(MAKE) abstract LEVEL=pair
	$(MAKE) image LEVEL=pair
	$(CI_STEP)

ci-top-place: ci-pair-flow
	$(MAKE) place LEVEL=top
	$(CI_STEP)

ci-top-flow: ci-top-place
	$(MAKE) finish LEVEL=top
	$(MAKE) image LEVEL=top
	$(CI_STEP)

# SLACK, ROUTER AND FLOORPLAN CHECKS
# Placement is timed with ideal clocks and before hold repair, so hold is
# judged from the tree on, and placement is held to setup only.
ci-pair-checks: ci-pair-flow
	python3 checks/stage_slack.py --report build/pair/place.rpt --level txffe_pair --stage place --checks setup
	python3 checks/stage_slack.py --report build/pair/cts.rpt --level txffe_pair --stage cts --checks hold
	python3 checks/stage_slack.py --report build/pair/final.rpt --level txffe_pair --stage final
	python3 checks/route_drc.py --report build/pair/route_drc.rpt --level txffe_pair
	python3 checks/frozen_layout.py --def build/pair/final.def --table signoff/frozen/txffe_pair.tsv
	python3 checks/floorplan_check.py --level pair --def build/pair/place.def --start-def build/pair/synth.def --config flow/pair/config.mk \
		--chains build/pair/orfs/results/asap7/txffe_pair/base/scan_chains.json
	! python3 checks/floorplan_check.py --level pair --def build/pair/place.def --start-def build/pair/synth.def --config flow/pair/config.mk \
		--chains build/pair/orfs/results/asap7/txffe_pair/base/scan_chains.json --pending $(LAYOUT_CASES)/pending_chain_pair
	python3 checks/scan_shift.py --level pair --build build --threads $(CI_THREADS)
	$(CI_STEP)

ci-top-checks: ci-top-flow
	python3 checks/stage_slack.py --report build/top/place.rpt --level txffe --stage place --checks setup
	python3 checks/stage_slack.py --report build/top/cts.rpt --level txffe --stage cts --checks hold
	python3 checks/stage_slack.py --report build/top/final.rpt --level txffe --stage final
	python3 checks/route_drc.py --report build/top/route_drc.rpt --level txffe
	python3 checks/route_drc.py --report build/top/eco_drc.rpt --level txffe
	python3 checks/frozen_layout.py --def build/top/final.def --table signoff/frozen/txffe.tsv
	python3 checks/floorplan_check.py --level top --def build/top/place.def --config flow/top/config.mk $(CI_LEFS) \
		--chains build/top/orfs/results/asap7/txffe/base/scan_chains.json
	python3 checks/layout_targets.py --pair build/pair/final.def --start-def build/pair/synth.def \
		--top build/top/final.def $(CI_LEFS)
	$(CI_STEP)

# CLOCK BALANCE OF THE FINISHED LEVELS
ci-clock-balance: ci-top-flow
	python3 checks/clock_balance.py --batch '$(PNR_BATCH)' --build build --out $(CI_OUT)/clock_balance $(CLOCK_BALANCE_LIMITS)
	$(CI_STEP)

# FLAT TIMING OF THE FINISHED LEVELS
# CI runs no sign-off, so both levels keep the flow's extraction. The first
# case keeps the timer's own defaults, under which the pairs read the same
# inner path up to 53 ps apart, and must fail on that alone. The second adds
# a global derate to the pair's SDC that the top's does not have.
FLAT_CASES := tests/cases/flat

ci-flat-timing: ci-top-flow
	python3 checks/flat_timing.py --batch '$(PNR_BATCH)' --build build --out $(CI_OUT)/flat
	python3 checks/flat_timing.py --batch '$(PNR_BATCH)' --build build --out $(CI_OUT)/flat_defaults --modes func \
		--timer-settings $(FLAT_CASES)/timer_defaults.tcl > $(CI_OUT)/flat_defaults.txt; test $$? -eq 1
	grep -q "^FAIL func_setup_ss: the blocks time .* apart" $(CI_OUT)/flat_defaults.txt
	python3 checks/flat_timing.py --batch '$(PNR_BATCH)' --build build --out $(CI_OUT)/flat_derate --modes func \
		--signoff $(FLAT_CASES); test $$? -eq 1
	grep -q "the block's derate '-late -cell_delay 1.08' is global" $(CI_OUT)/flat_derate/func_setup_ss.log
	$(CI_STEP)

# EQUIVALENCE
ci-pair-equiv: ci-pair-flow
	$(MAKE) equiv LEVEL=pair
	$(CI_STEP)

ci-top-equiv: ci-top-flow
	$(MAKE) equiv LEVEL=top
	$(CI_STEP)

# LAYOUT OF THE ROUTED LEVELS
# Macros, supply connections and routing of both finished levels.
ci-pair-layout: ci-pair-flow
	signoff run signoff/txffe_pair.toml -j $(CI_CORES) --only macros,grid,routing --out $(CI_OUT)/pair_layout
	$(CI_STEP)

ci-top-layout: ci-top-flow
	signoff run signoff/txffe.toml -j $(CI_CORES) --only macros,grid,routing --out $(CI_OUT)/top_layout
	$(CI_STEP)

# CONSTRAINTS ON THE PLACED LEVELS
ci-pair-early: ci-pair-place
	signoff run signoff/txffe_pair.toml -j $(CI_CORES) --early build/pair/place.def --out $(CI_OUT)/pair_early
	$(CI_STEP)

ci-top-early: ci-top-place
	signoff run signoff/txffe.toml -j $(CI_CORES) --early build/top/place.def --out $(CI_OUT)/top_early
	$(CI_STEP)

# FAILING CASES OF THE OWN CHECKS
# Each case marked ! must fail. The PLL pin-access case is lawful and must pass,
# and so must the PLL crossing case that is held to its own count.
# The drop check ends 1 on a failed limit and 2 on a figure that differs from
# sign-off's, and each of its cases must end as given.
LAYOUT_CASES := tests/cases/layout
SLACK_CASES := tests/cases/slack
PLL_CROSSING_CASE := python3 checks/pll_crossing.py --lef views/txffe_pll.lef --out build/checks/pll_crossing_case.tsv
BALANCE_CASE := python3 checks/clock_balance.py --limit 'pair*-top=-20:20' --limit 'dac*-port=-20:20' --table tests/cases/balance
IR_CASE := --def tests/cases/ir/pll_far_feed.def --lef views/txffe_pll.lef --lef tests/cases/ir/txffe_pair_stub.lef \
	--config tests/cases/ir/txffe.toml --signoff tests/cases/ir/signoff --pair-report tests/cases/ir/pair_report.json
SCAN_CASE := python3 checks/floorplan_check.py --level top --only-chains --def tests/cases/scan/links.def \
	--config flow/top/config.mk --lef tests/cases/scan/txffe_pair_scan_stub.lef --lef views/txffe_pll.lef \
	--pending /dev/null --chains tests/cases/scan
ci-cases:
	$(SCAN_CASE)/good.json
	! $(SCAN_CASE)/link_across_pll.json
	! $(SCAN_CASE)/link_other_domain.json
	! $(SCAN_CASE)/chain_over_aim.json
	! $(SCAN_CASE)/block_without_lengths.json
	! python3 checks/pll_keepout.py --def $(LAYOUT_CASES)/pll_cell_in_ring.def --lef views/txffe_pll.lef
	! python3 checks/pll_keepout.py --def $(LAYOUT_CASES)/pll_wires.def --lef views/txffe_pll.lef
	python3 checks/pll_keepout.py --def $(LAYOUT_CASES)/pll_pin_access.def --lef views/txffe_pll.lef
	$(PLL_CROSSING_CASE) --def tests/cases/pll_crossing/three_across.def --max 2; test $$? -eq 1
	$(PLL_CROSSING_CASE) --def tests/cases/pll_crossing/three_across.def --max 3
	$(PLL_CROSSING_CASE) --def tests/cases/pll_crossing/no_pll.def --max 3; test $$? -eq 2
	$(PLL_CROSSING_CASE) --def tests/cases/pll_crossing/truncated.def --max 3; test $$? -eq 2
	$(PLL_CROSSING_CASE) --def tests/cases/pll_crossing/unplaced_port.def --max 3; test $$? -eq 2
	$(PLL_CROSSING_CASE) --def tests/cases/pll_crossing/supply_on_signal.def --max 3; test $$? -eq 2
	! python3 checks/layout_targets.py --pair $(LAYOUT_CASES)/targets_slvt_pair.def --start-def $(LAYOUT_CASES)/targets_slvt_pair.def \
		--lef views/txffe_pll.lef --lef $(LAYOUT_CASES)/txffe_pair_stub.lef
	! python3 checks/layout_targets.py --top $(LAYOUT_CASES)/targets_channel.def --lef views/txffe_pll.lef --lef $(LAYOUT_CASES)/txffe_pair_stub.lef
	! python3 checks/layout_targets.py --top $(LAYOUT_CASES)/targets_signal_m8.def --lef views/txffe_pll.lef --lef $(LAYOUT_CASES)/txffe_pair_stub.lef
	! python3 checks/vdda_drop.py --def $(LAYOUT_CASES)/vdda_pll_only.def --lef views/txffe_pll.lef --out build/checks/vdda_case \
		--sources $(LAYOUT_CASES)/vdda_off_pin.toml
	! python3 checks/vdda_drop.py --def $(LAYOUT_CASES)/vdda_m8_feed.def --lef views/txffe_pll.lef --out build/checks/vdda_case_m8 \
		--sources $(LAYOUT_CASES)/vdda_m8_feed.toml
	python3 checks/ir_drop.py $(IR_CASE) --out build/checks/ir_case; test $$? -eq 1
	python3 checks/ir_drop.py $(IR_CASE) --pll-power whole --out build/checks/ir_case_whole; test $$? -eq 2
	$(BALANCE_CASE)/good.tsv
	$(BALANCE_CASE)/pair_late.tsv; test $$? -eq 1
	$(BALANCE_CASE)/truncated.tsv; test $$? -eq 2
	$(BALANCE_CASE)/cut_at_row.tsv; test $$? -eq 2
	$(BALANCE_CASE)/no_dac.tsv; test $$? -eq 2
	$(BALANCE_CASE)/empty_group.tsv; test $$? -eq 2
	$(BALANCE_CASE)/one_block.tsv; test $$? -eq 2
	$(BALANCE_CASE)/dac_outside.tsv; test $$? -eq 2
	$(MAKE) --no-print-directory handoff-cases
	! python3 scripts/power_breakdown.py --run tests/cases/power/unparsed --title case
	! python3 scripts/power_breakdown.py --run tests/cases/power/nan_field --title case
	python3 checks/frozen_layout.py --def tests/cases/frozen/small.def --table tests/cases/frozen/small.tsv
	python3 checks/frozen_layout.py --def tests/cases/frozen/pin_moved.def --table tests/cases/frozen/small.tsv; test $$? -eq 1
	python3 checks/frozen_layout.py --def tests/cases/frozen/macro_flipped.def --table tests/cases/frozen/small.tsv; test $$? -eq 1
	python3 checks/frozen_layout.py --def tests/cases/frozen/pins_miscounted.def --table tests/cases/frozen/small.tsv; test $$? -eq 2
	python3 checks/frozen_layout.py --def tests/cases/frozen/pin_polygon.def --table tests/cases/frozen/small.tsv; test $$? -eq 1
	! python3 checks/mutant_survivors.py --csv tests/cases/mutants/caught.csv --out build/checks/mutant_case_caught
	! python3 checks/mutant_survivors.py --csv tests/cases/mutants/unparsed.csv --out build/checks/mutant_case_unparsed
	! python3 checks/stage_slack.py --report $(SLACK_CASES)/hold_miss.rpt --level txffe_pair --stage cts --checks hold \
		--pending $(SLACK_CASES)/pending_empty
	! python3 checks/stage_slack.py --report $(SLACK_CASES)/hold_miss.rpt --level txffe_pair --stage place --checks setup \
		--pending $(SLACK_CASES)/pending_place_hold
	! python3 checks/stage_slack.py --report $(SLACK_CASES)/no_hold_line.rpt --level txffe_pair --stage cts --checks hold \
		--pending $(SLACK_CASES)/pending_empty
	$(CI_STEP)

# FOUR-STATE SIMULATION
# Every bench run in the project's simulator, with the kit cells' own models.
SIM_TESTS := workload profiles gaps registers lms capture reset_core reset_reg reset_both lock_loss vectors long_average
SIM_SEED ?= 1
SIM_OUT := build/sim

$(SIM_OUT)/files.f: design.json $(wildcard sim/*.sv)
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files']))" > $@
	ls sim/*.sv >> $@
	echo views/txffe_pll_model.sv >> $@
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['bench']['files']))" >> $@

SIM_SOURCES := $(wildcard rtl/*.sv sim/*.sv tb/*.sv) views/txffe_pll_model.sv

# The bench's own default is release 1.2's reference period, so the runs take
# the grade's period from design.json, as sign-off's bench does.
BENCH_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# LISTED MISSES
# A run listed here must end with its SIM_MISS_<run> message, and a pass fails
# the step until it is taken out. None is listed.
SIM_MISSES :=

$(SIM_OUT)/%.log: $(SIM_OUT)/files.f $(SIM_SOURCES)
	$(call run_sim,$(SIM_OUT)/files.f,txffe_tb,+test=$* +period_ns=$(BENCH_PERIOD_NS),$(SIM_SEED),$@)
	@if echo " $(SIM_MISSES) " | grep -q " $* "; then \
		grep -q "BENCH FAIL.*$(SIM_MISS_$*)" $@ || { echo "$@: the listed miss did not fail as listed"; exit 1; }; \
		echo "$@: listed miss, failed as listed"; \
	else \
		grep -q "BENCH PASS" $@ || { echo "$@: no BENCH PASS"; exit 1; }; \
	fi

.PHONY: sim
sim: $(addprefix $(SIM_OUT)/,$(addsuffix .log,$(SIM_TESTS)))
	@echo "sim: every run passed$(if $(strip $(SIM_MISSES)), but the listed misses ($(SIM_MISSES)) which failed as listed)"

# ONE RUN ON ANOTHER COPY
# BENCH_CASE_RTL names another copy of rtl/, such as a patched one. The log is
# kept whatever the run gives, and the caller judges it.
BENCH_CASE_RTL ?= rtl
BENCH_CASE_TEST ?= reset_reg
BENCH_CASE_PERIOD_NS ?= $(BENCH_PERIOD_NS)
BENCH_CASE_OUT ?= build/bench_case

.PHONY: bench_case ci-bench-bad
bench_case:
	@mkdir -p $(BENCH_CASE_OUT)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(f.replace('rtl/', '$(BENCH_CASE_RTL)/', 1) for f in d['files']))" > $(BENCH_CASE_OUT)/files.f
	ls sim/*.sv >> $(BENCH_CASE_OUT)/files.f
	echo views/txffe_pll_model.sv >> $(BENCH_CASE_OUT)/files.f
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['bench']['files']))" >> $(BENCH_CASE_OUT)/files.f
	$(call run_sim,$(BENCH_CASE_OUT)/files.f,txffe_tb,+test=$(BENCH_CASE_TEST) +period_ns=$(BENCH_CASE_PERIOD_NS),$(SIM_SEED),$(BENCH_CASE_OUT)/$(BENCH_CASE_TEST).log)

# The four staging cases of reset_reg, and the status read of neither busy nor done at the end
# of a run in registers and reset_reg, at the grade's period and release 1.2's.
STATUS_CASE := tests/cases/bench/status_neither_at_end.patch
BENCH_BAD_CASES := tests/cases/bench/staging_held_after_reg_reset.patch \
	tests/cases/bench/staging_paused_at_reg_reset.patch \
	tests/cases/bench/staging_end_held_after_reg_reset.patch \
	tests/cases/bench/staging_paused_late_after_reg_reset.patch \
	'$(STATUS_CASE):registers:STG_STATUS reads neither busy nor done' \
	'$(STATUS_CASE):registers:LMS_STATUS reads neither busy nor done' \
	'$(STATUS_CASE):reset_reg:STG_STATUS reads neither busy nor done'
ci-bench-bad:
	bash checks/bench_bad.sh $(BENCH_PERIOD_NS),5.926 $(BENCH_BAD_CASES)

# RESET CHECK
# The top in four states from an unknown start, through both pin resets and a
# lock loss. RESET_CHECK_RTL and RESET_CHECK_TB name other copies of rtl/ and
# tb/, such as a patched one.
RESET_CHECK_RTL ?= rtl
RESET_CHECK_TB ?= tb
RESET_CHECK_OUT ?= build/reset_check

.PHONY: reset_check ci-reset-bad
ci-reset-bad:
	bash checks/reset_check_bad.sh

reset_check:
	@mkdir -p $(RESET_CHECK_OUT)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(f.replace('rtl/', '$(RESET_CHECK_RTL)/', 1) for f in d['files']))" > $(RESET_CHECK_OUT)/files.f
	ls sim/*.sv >> $(RESET_CHECK_OUT)/files.f
	printf '%s\n' views/txffe_pll_model.sv $(RESET_CHECK_TB)/txffe_bench_pkg.sv $(RESET_CHECK_TB)/txffe_reset_check.sv >> $(RESET_CHECK_OUT)/files.f
	$(call run_sim,$(RESET_CHECK_OUT)/files.f,txffe_reset_check,,$(SIM_SEED),$(RESET_CHECK_OUT)/reset_check.log)
	@grep -q "RESET CHECK PASS" $(RESET_CHECK_OUT)/reset_check.log || { echo "$(RESET_CHECK_OUT)/reset_check.log: no RESET CHECK PASS"; exit 1; }
	@echo "reset_check: RESET CHECK PASS"
