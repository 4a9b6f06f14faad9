comma := ,
space := $(subst ,, )

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
VIEWER := openroad
SIGNOFF := signoff

# synthesis, with the stages that guide the equivalence check
$(NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_func) constraints/interfaces.sdc flow/settings.mk
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INC)" \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_LEFS="$(LEFS)" SYNTH_SDC=$(SDC_func) SYNTH_DONT_USE="$(DONT_USE)" \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	/usr/bin/time -f "synthesis %e s %M kB" -o $(@D)/time.txt \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep "FLOW-040\|PROOF-001" $(@D)/synth.log; cat $(@D)/time.txt

# a layout script, flow/SCRIPT.tcl, with its log; a stage reads the previous checkpoint and writes its own
layout_run = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(2).log flow/$(1).tcl > /dev/null \
	|| { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
layout_stage = mkdir -p $(BUILD)/logs && /usr/bin/time -f "$(1) %e s %M kB" -a -o $(BUILD)/logs/times.txt $(call layout_run,$(1),$(1))

# layout picture; the layout tool draws none, so the open viewer renders the DEF
layout_image = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -log $(BUILD)/logs/image.log flow/image.tcl > /dev/null

# equivalence of a layout netlist with the RTL, scan held off and scan outputs left out;
# the checker refuses inputs in its own folder and paths through links, so it runs in the
# real folder with its inputs one level below; where the reference holds an x, that x
# may take any value
EQUIVALENCE_HINTS ?= $(dir $(NETLIST))stages
EQUIVALENCE_BUDGET ?= 1200
$(BUILD)/equivalence_%/pass: $(BUILD)/%.v $(NETLIST) tools/remove_port.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix -I ,$(RTL_INC)) $(addprefix --lib ,$(LIBS_SLOW)) \
		--remove-port scan_out --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1
	python3 tools/remove_port.py $< $(@D)/in/net.v scan_out
	index=0; for hints in $(EQUIVALENCE_HINTS); do cp -r $$hints $(@D)/in/stages_$$index; index=$$((index + 1)); done
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SLOW),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.found && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: [clk_core, clk_cfg]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: [$$(cd $(@D) && ls -d in/stages_* | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIVALENCE_BUDGET)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && /usr/bin/time -f "eqcheck %e s %M kB" -o time.txt \
		$(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; cat time.txt; \
		test $$status -eq 0 && touch pass

# trial synthesis of each legal lane count, for the sizing record
LANE_COUNTS := 2 3 4
.PHONY: lanes
lanes: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/lanes_$(lanes)/$(TOP).v)
	for lanes in $(LANE_COUNTS); do printf 'LANES=%s ' $$lanes; grep -m1 -i "cells" $(BUILD)/lanes_$$lanes/cells.rpt; done

$(BUILD)/lanes_%/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(SDC_func) constraints/interfaces.sdc flow/settings.mk
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INC)" SYNTH_PARAMETERS="LANES=$*" \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_LEFS="$(LEFS)" SYNTH_SDC=$(SDC_func) SYNTH_DONT_USE="$(DONT_USE)" \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# options of the layout tool that the back-end scripts take from the environment: a skew bound
# for the tree builder (unbounded it spends skew on timing) and a tree built without looking at the
# data paths, which took 328 clock buffers and 1.85 mW off the same placement; setup repair before
# detailed routing that changes the cells of failing paths alone, where by default it resized
# 12,428 cells (9,322 up) for 106 failing endpoints; and extraction that goes on past connection faults so that
# sign-off's own checks can report them
export CTS_TOOL_OPTIONS := -max_skew 0.05 -no_timing
export SETUP_REPAIR_TOOL_OPTIONS := -few_cells
export LAYOUT_HOOKS ?= tools/hooks
LAYOUT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/*.tcl)
export EXTRACTION_TOOL_OPTIONS := -allow_connection_faults

# four-state simulation of the final netlist: FILE_LIST, TOP, LOG
four_state_simulation = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1

# lockstep bench of release 1.2's RTL and the RTL under test: FILES, TOP, OBJECT_FOLDER, LOG; it
# builds OBJECT_FOLDER/bench and exits 0 only when the build succeeds
lockstep_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(THREADS) --Mdir $(3) --top-module $(2) -o bench $(1) > $(4) 2>&1
