# release 1.2's RTL, taken from its commit with every module renamed r12_, against the RTL in
# LOCKSTEP_RTL, on every case and in random stress; every output port is compared in every cycle,
# except that a table read which waited for a lookup in release 1.2 may be acknowledged earlier
LOCKSTEP_BASE ?= 05f9294
LOCKSTEP_RTL ?= rtl
LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_SEED ?= 1
LOCKSTEP_STRESS ?= 8
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_CASES := workload firstslot short mixed errors noisefree histclear fbwindow loadwindow directed \
	loadzero qam64 freshmix clearfresh firstwindow freshafter
LOCKSTEP_OPTIONS ?=
LOCKSTEP_MODELS := tests/scan_shift/sg13g2_slgcp_1.v $(foreach macro,$(MACROS),$(SRAM)/verilog/$(macro).v) \
	$(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# RTL_FOLDER, OUT, CASES, STRESS_RUNS, more options of the runner
lockstep_check = rm -rf $(2) && mkdir -p $(2) && \
	{ test -d $(1) || { echo "LOCKSTEP FAIL: no RTL folder $(1)"; exit 1; }; } && \
	tclsh tb/lockstep.tcl base $(LOCKSTEP_BASE) r12_ $(2)/base && \
	start=$$(date +%s) && \
	{ $(call lockstep_build,-I$(1) $(1)/*.v -I$(2)/base $$(cat $(2)/base/files.txt) $(LOCKSTEP_MODELS) \
		tb/braga_irc_lockstep.sv,braga_irc_lockstep,$(2)/obj,$(2)/build.log) || \
		{ tail -20 $(2)/build.log; echo "LOCKSTEP FAIL: the bench did not build"; exit 1; }; } && \
	echo "bench built in $$(($$(date +%s) - start)) s" && \
	tclsh tb/lockstep.tcl run -bench $(2)/obj/bench -out $(2) -threads $(THREADS) -seed $(LOCKSTEP_SEED) \
		-stress $(4) -cycles $(LOCKSTEP_CYCLES) $(5) $(3)

.PHONY: lockstep lockstep-fails
lockstep:
	@$(call lockstep_check,$(LOCKSTEP_RTL),$(LOCKSTEP_OUT),$(LOCKSTEP_CASES),$(LOCKSTEP_STRESS),$(LOCKSTEP_OPTIONS))

# the check seen to fail: the patched symbol buffer changes sym_data while sym_valid is low
LOCKSTEP_FAULT := tests/cases/lockstep_fault/sym_data_while_idle.patch
LOCKSTEP_FAULT_OUT := $(LOCKSTEP_OUT)_fault
lockstep-fails:
	@rm -rf $(LOCKSTEP_FAULT_OUT) && mkdir -p $(LOCKSTEP_FAULT_OUT) && cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_FAULT_OUT)/rtl
	@patch -s -d $(LOCKSTEP_FAULT_OUT) -p1 < $(LOCKSTEP_FAULT)
	@if { $(call lockstep_check,$(LOCKSTEP_FAULT_OUT)/rtl,$(LOCKSTEP_FAULT_OUT)/check,short mixed,0,-partial); } \
		> $(LOCKSTEP_FAULT_OUT)/check.log 2>&1; then \
		tail -5 $(LOCKSTEP_FAULT_OUT)/check.log; echo "LOCKSTEP FAIL: the patched RTL passed"; exit 1; fi
	@grep -m 3 "LOCKSTEP MISMATCH sym_data differs" $(LOCKSTEP_FAULT_OUT)/check.log || \
		{ tail -5 $(LOCKSTEP_FAULT_OUT)/check.log; echo "LOCKSTEP FAIL: the patched RTL failed without a sym_data difference"; exit 1; }
	@tail -1 $(LOCKSTEP_FAULT_OUT)/check.log
	@echo "LOCKSTEP FAULT SEEN: the patched symbol buffer fails the check on sym_data"
