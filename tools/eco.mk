# SYNTHESIS OF A PATCHED COPY
# run_synth_in: as run_synth, with the modules below the top read from the RTL
# folder given as the eleventh argument
define run_synth_in
	SYNTH_TOP='$(1)' SYNTH_OUT_DIR='$(2)' SYNTH_RTL='$(3)' SYNTH_RTL_DIR='$(11)' \
	SYNTH_SDC='$(4)' SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_DONT_USE='$(7)' \
	SYNTH_KEEP_MASTERS='$(8)' SYNTH_PLACED_PORTS='$(9)' SYNTH_BLACKBOXES='$(10)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DERATE=$(SYNTH_DERATE) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef
