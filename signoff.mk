# SIGN-OFF
# Both levels from the sources to GDS, the sign-off command on the pair and
# then on the top, and the project's own checks of what the command does not
# measure.
# Run it in a clean checkout; every stage rebuilds from the sources.
.PHONY: signoff signoff-build signoff-pair signoff-top signoff-own flat_timing clock_balance layout_checks scan_shift ir_drop

signoff: signoff-pair signoff-top signoff-own ir_drop
	@echo "signoff: both sign-off runs and the project's own checks are done"

signoff-build:
	$(MAKE) gds LEVEL=pair
	$(MAKE) abstract LEVEL=pair
	$(MAKE) gds LEVEL=top
	$(MAKE) power_sources LEVEL=top

# One whole run at a time, the pair first, since the top's run reads its report.
signoff-pair: signoff-build
	signoff run signoff/txffe_pair.toml --record

signoff-top: signoff-pair
	signoff run signoff/txffe.toml --record

# OWN CHECKS
signoff-own: signoff-build flat_timing clock_balance layout_checks scan_shift reset_check

flat_timing: THREADS = 4
flat_timing:
	python3 checks/flat_timing.py --batch '$(PNR_BATCH)' --build $(BLOCK_BUILD) --out $(BLOCK_BUILD)/flat

# CORE CLOCK BALANCE
# Each pair's register mean against the top's, and each pair's DAC output
# registers against the port reference, in ps. doc/plan.rst derives the limits.
CLOCK_BALANCE_LIMITS ?= --limit 'pair*-top=-20:20' --limit 'dac*-port=-20:20'

clock_balance: THREADS = 4
clock_balance:
	python3 checks/clock_balance.py --batch '$(PNR_BATCH)' --build $(BLOCK_BUILD) --out $(BLOCK_BUILD)/clock_balance \
		$(CLOCK_BALANCE_LIMITS)

OWN_LEFS := --lef views/txffe_pll.lef --lef $(BLOCK_BUILD)/pair/views/txffe_pair.lef

# Release 1.2's final top has 97 nets across the PLL (runs/pll_crossing.rst).
# A commit builds the same layout every time, so the ceiling only leaves a
# few nets for small changes of the flow. A change that adds more must bring
# the count down again, or raise the ceiling with a run record that says why.
# The top's flow now takes every such net apart below the PLL after each step
# that places or repairs cells (flow/top/pll_sides.tcl), and its final layout
# has none (runs/speed_grade_1_45.rst, "PLL crossing and clock figures").
PLL_CROSSING_MAX := 100

# The outline, pins and macro places of both levels equal release 1.1's
# (signoff/frozen/, written by the same script from release 1.1's DEFs).
layout_checks:
	python3 checks/frozen_layout.py --def $(BLOCK_BUILD)/pair/final.def --table signoff/frozen/txffe_pair.tsv
	python3 checks/frozen_layout.py --def $(BLOCK_BUILD)/top/final.def --table signoff/frozen/txffe.tsv
	python3 checks/pll_keepout.py --def $(BLOCK_BUILD)/top/final.def $(OWN_LEFS)
	python3 checks/pll_crossing.py --def $(BLOCK_BUILD)/top/final.def $(OWN_LEFS) --max $(PLL_CROSSING_MAX) \
		--out $(BLOCK_BUILD)/checks/pll_crossing.tsv
	python3 checks/vdda_drop.py --def $(BLOCK_BUILD)/top/final.def --sources signoff/txffe_power.toml \
		$(OWN_LEFS) --out $(BLOCK_BUILD)/checks/vdda
	python3 checks/layout_targets.py --pair $(BLOCK_BUILD)/pair/final.def --start-def $(BLOCK_BUILD)/pair/synth.def \
		--top $(BLOCK_BUILD)/top/final.def $(OWN_LEFS)

scan_shift:
	python3 checks/scan_shift.py --level pair --build $(BLOCK_BUILD)
	python3 checks/scan_shift.py --level top --build $(BLOCK_BUILD)

# STATIC DROP AT THE TOP
# Reads the top's sign-off files, so it waits for signoff-top. The second run
# loads the PLL's whole 7.5 mW on VDD and VSS as sign-off does: it must fail
# the limit and give sign-off's own figures, which the check reports as exit 1.
IR_ARGS = --def $(BLOCK_BUILD)/top/final.def $(OWN_LEFS) --signoff build/signoff/txffe \
	--pair-report build/signoff/txffe_pair/report.json --threads $(THREADS)

ir_drop: THREADS = 4
ir_drop: signoff-top
	python3 checks/ir_drop.py $(IR_ARGS) --out $(BLOCK_BUILD)/checks/ir
	python3 checks/ir_drop.py $(IR_ARGS) --pll-power whole --out $(BLOCK_BUILD)/checks/ir_whole; \
		status=$$?; test $$status -eq 1 || { echo "ir_drop: the whole-load case ended $$status, not 1"; exit 1; }
