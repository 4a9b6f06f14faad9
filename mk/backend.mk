# included by the Makefile after flow/settings.mk and tools/tools.mk

KLAYOUT_PYTHON ?= python3
OPENROAD ?= openroad
export LIBS_TYP

BACKEND_STAGES := cts repair decap droute antenna balance eco rebalance rebalance2 trim fill
CORNERS := slow typ fast
corner_libs.slow := $(LIBS_SLOW)
corner_libs.typ := $(LIBS_TYP)
corner_libs.fast := $(LIBS_FAST)

.PHONY: $(BACKEND_STAGES) final gds views
$(BACKEND_STAGES): %: $(BUILD)/%.odb

ifeq ($(AS_BUILT),)
$(BUILD)/cts.odb: $(BUILD)/detail.odb
$(BUILD)/repair.odb: $(BUILD)/cts.odb
$(BUILD)/groute.odb: $(BUILD)/repair.odb
$(BUILD)/decap.odb: $(BUILD)/groute.odb flow/clock_tree.tcl
$(BUILD)/droute.odb: $(BUILD)/decap.odb
$(BUILD)/antenna.odb: $(BUILD)/droute.odb
$(BUILD)/balance.odb: $(BUILD)/antenna.odb
$(BUILD)/eco.odb: $(BUILD)/balance.odb
$(BUILD)/balance.odb: flow/clock_tree.tcl
$(BUILD)/rebalance.odb: $(BUILD)/eco.odb flow/balance.tcl flow/clock_tree.tcl
$(BUILD)/rebalance2.odb: $(BUILD)/rebalance.odb flow/balance.tcl flow/clock_tree.tcl
# the balancing passes and the trim time the tree at the slow corner's capacitance factor, as the
# clock tree check does
$(BUILD)/trim.odb: $(BUILD)/rebalance2.odb flow/clock_tree.tcl flow/scale_spef.py
$(BUILD)/trim.odb: export TRIM_CAPACITANCE = $(RC_FACTOR.slow)
$(BUILD)/balance.odb $(BUILD)/rebalance.odb $(BUILD)/rebalance2.odb: export BALANCE_CAPACITANCE = $(RC_FACTOR.slow)
$(BUILD)/fill.odb: $(BUILD)/trim.odb
$(BUILD)/final.odb: $(BUILD)/fill.odb
$(addprefix $(BUILD)/,$(addsuffix .odb,$(BACKEND_STAGES) groute final)): flow/backend.tcl
# the tree builder's and the setup repair's options come from the tools' make include
$(BUILD)/cts.odb $(BUILD)/repair.odb $(BUILD)/groute.odb: tools/tools.mk

# hand-off: database, DEF, netlist, abstract and parasitics, then a timing view for each corner,
# each in a session of its own, and the GDS with the kit's cells and SRAMs
final: $(BUILD)/final.odb views gds
$(BUILD)/final.lef $(BUILD)/final.spef: $(BUILD)/final.odb ;

views: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).lib)
$(BUILD)/final_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef $(SDC_func) constraints/interfaces.sdc
	FINAL_CORNER=$* FINAL_LIBS="$(corner_libs.$*)" FINAL_SDC=$(SDC_func) $(call layout_run,final,final_$*)

CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call view,gds/$(macro).gds))
LYT := $(PLATFORM)/sg13g2.lyt
# the SRAMs' GDS holds placeholder cells with nothing drawn
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_.*

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(LYT) $< $@ --lef $(LEFS) --cells $(CELL_GDS) --allow-empty '$(EMPTY_CELLS)' \
		> $(BUILD)/logs/stream_gds.log 2>&1 || { tail -5 $(BUILD)/logs/stream_gds.log; exit 1; }
	tail -1 $(BUILD)/logs/stream_gds.log
endif

# project checks on the final layout; each check-*-fails target shows its check failing on a bad input
CHECKS := $(BUILD)/checks
# a command that must fail and print the words given: $(call expect_failure,NAME,WORDS,COMMAND)
expect_failure = mkdir -p $(CHECKS); if ( $(3) ) > $(CHECKS)/$(1)_fails.txt 2>&1; then cat $(CHECKS)/$(1)_fails.txt; \
	echo "$(1): passed on a bad input"; exit 1; fi; cat $(CHECKS)/$(1)_fails.txt; grep -q "$(2)" $(CHECKS)/$(1)_fails.txt

BACKEND_CHECKS := check-utilization check-current-density check-clock-tree check-scan-shift check-four-state \
	check-decap-capacitance
.PHONY: check-backend check-backend-fails $(BACKEND_CHECKS) $(addsuffix -fails,$(BACKEND_CHECKS))
check-backend: $(BACKEND_CHECKS)
check-backend-fails: $(addsuffix -fails,$(BACKEND_CHECKS))

# the specification's utilization: scan netlist cells before the tree and repair, macros, core
UTILIZATION_TARGET := $(shell awk '$$1 == "set" && $$2 == "utilization" { print 100 * $$3 }' flow/settings.tcl)
check-utilization: $(BUILD)/scan_replace.def $(BUILD)/final.def
	python3 flow/checks/utilization.py --target $(UTILIZATION_TARGET) $^ $(LEFS)

check-utilization-fails:
	$(call expect_failure,utilization,is not the planned,python3 flow/checks/utilization.py \
		--target $(UTILIZATION_TARGET) tests/cases/utilization/sparse.def tests/cases/utilization/sparse.def $(LEFS))

# the decap stage's capacitance per cell against the circuit simulator's at the typical corner
DECAP_STATED := $(shell awk '$$1 == "set" && $$2 == "decap_capacitance_ff" { gsub(/[{}]/, ""); for (i = 3; i < NF; i += 2) print $$i "=" $$(i + 1) }' flow/decap.tcl)
check-decap-capacitance:
	python3 flow/decap_capacitance.py --out $(CHECKS)/decap_capacitance.tsv --expect $(DECAP_STATED)

check-decap-capacitance-fails:
	$(call expect_failure,decap_capacitance,measures,python3 flow/decap_capacitance.py \
		--expect $(foreach item,$(DECAP_STATED),$(firstword $(subst =, ,$(item)))=3.0))

# supply current density at 1.25 times the workload's power, within 70% of the DC limit,
# from the currents of sign-off's drop analysis, which runs at the workload's power at the corner where
# that power is highest
SIGNOFF_BUILD ?= build/signoff/$(TOP)
POWER_SCALE := 1.25
CURRENT_SHARE := 0.70
check-current-density: $(BUILD)/final.def
	python3 flow/checks/current_density.py --scale $(POWER_SCALE) --share $(CURRENT_SHARE) --def $< --lef $(LEFS) \
		-- $(SIGNOFF_BUILD)/ir/VDD.current.csv $(SIGNOFF_BUILD)/ir/VSS.current.csv

check-current-density-fails:
	mkdir -p $(CHECKS)
	python3 flow/checks/current_density.py --scale $(POWER_SCALE) --share $(CURRENT_SHARE) \
		--def tests/cases/current_density/grid.def --lef $(TECH_LEF) -- tests/cases/current_density/good.csv
	$(call expect_failure,current_density,FAIL TopMetal2,python3 flow/checks/current_density.py --scale $(POWER_SCALE) \
		--share $(CURRENT_SHARE) --def tests/cases/current_density/grid.def --lef $(TECH_LEF) -- tests/cases/current_density/bad.csv)

# clock skew, insertion delay and clock pin slew in each mode at each corner, one session each;
# targets of the specification's clock tree: 150 ps of skew in a domain at slow, 2.5 ns of insertion
SKEW_LIMIT := 0.150
INSERTION_LIMIT := 2.5
# each corner reads the final extraction with sign-off's capacitance factor of that corner, since
# the platform's rules are nominal only
clock_tree_run = CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(CHECKS)/final_$(1).spef CHECK_SDC="$(2)" CHECK_CORNER=$(1) \
	CHECK_LIBS="$(corner_libs.$(1))" CHECK_OUT=$(3) CHECK_SKEW_LIMIT=$(SKEW_LIMIT) CHECK_INSERTION_LIMIT=$(INSERTION_LIMIT) \
	$(OPENROAD) -exit -no_init -no_splash -log $(3:.tsv=.log) flow/checks/clock_tree.tcl
CLOCK_TREE_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CHECKS)/clock_tree_$(mode)_$(corner).tsv))
check-clock-tree: $(CLOCK_TREE_RESULTS)
	@cat $^ | awk -F'\t' '{ print $$5, $$1, $$2, $$3 " ns", ($$4 == "" ? "" : "limit " $$4), $$6 }' | sort | uniq -c | sort -k2
	! grep -q "	fail	" $^

# a failing session leaves its table, so that the summary shows every mode and corner
$(CHECKS)/final_%.spef: $(BUILD)/final.spef flow/scale_spef.py
	@mkdir -p $(@D)
	python3 flow/scale_spef.py $< $@ --capacitance $(RC_FACTOR.$*)

define clock_tree_rule
$(CHECKS)/clock_tree_$(1)_$(2).tsv: $(BUILD)/final.def $(CHECKS)/final_$(2).spef flow/checks/clock_tree.tcl $(SDC_$(1))
	@mkdir -p $$(@D)
	$$(call clock_tree_run,$(2),$(SDC_$(1)),$$@) > /dev/null || grep -q "	fail	" $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call clock_tree_rule,$(mode),$(corner)))))

check-clock-tree-fails: $(BUILD)/final.def $(CHECKS)/final_slow.spef
	$(call expect_failure,clock_tree,FAIL skew clk_core,$(call clock_tree_run,slow,$(SDC_func) \
		tests/cases/clock_tree/late_leaf.sdc,$(CHECKS)/clock_tree_fails.tsv))
	grep -q "^slew	clk_core	.*	fail	" $(CHECKS)/clock_tree_fails.tsv

# scan shift through every chain of the final netlist: cells from the typical Liberty, the clock
# gate's latch by hand since synthesis reads it without function, the SRAMs as empty boxes
VERILATOR ?= verilator
YOSYS ?= yosys
SCAN_CHAINS := 8
SCAN_SHIFT := $(CHECKS)/scan_shift
$(SCAN_SHIFT)/cells.v:
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(firstword $(LIBS_TYP)); write_verilog -noattr $@"
$(SCAN_SHIFT)/macros.v:
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -lib $(wordlist 2,$(words $(LIBS_TYP)),$(LIBS_TYP)); write_verilog -noattr -blackboxes $@"
$(SCAN_SHIFT)/chains.args: $(BUILD)/final.v flow/checks/scan_chains.py
	mkdir -p $(@D)
	python3 flow/checks/scan_chains.py $< --chains $(SCAN_CHAINS) --plusargs $@
$(SCAN_SHIFT)/obj/Vscan_shift_tb: $(BUILD)/final.v tests/scan_shift/scan_shift_tb.sv tests/scan_shift/sg13g2_slgcp_1.v \
		$(SCAN_SHIFT)/cells.v $(SCAN_SHIFT)/macros.v
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
		-Mdir $(@D) $(filter-out $<,$(filter %.v %.sv,$^)) $< > $(SCAN_SHIFT)/build.log 2>&1 || { tail -20 $(SCAN_SHIFT)/build.log; exit 1; }

check-scan-shift: $(SCAN_SHIFT)/obj/Vscan_shift_tb $(SCAN_SHIFT)/chains.args
	$< $$(cat $(SCAN_SHIFT)/chains.args) > $(SCAN_SHIFT)/run.log 2>&1; status=$$?; grep "^chain\|SCAN SHIFT" $(SCAN_SHIFT)/run.log; \
		test $$status -eq 0 && grep -q "SCAN SHIFT PASS" $(SCAN_SHIFT)/run.log

# the same netlist against a chain one flop longer than it is
check-scan-shift-fails: $(SCAN_SHIFT)/obj/Vscan_shift_tb $(SCAN_SHIFT)/chains.args
	$(call expect_failure,scan_shift,SCAN SHIFT FAIL,$< $$(awk -F= '/^\+length3=/ { $$2 += 1; print $$1 "=" $$2; next } { print }' \
		$(SCAN_SHIFT)/chains.args))

# four-state simulation of the final netlist with the kit's cell and SRAM models: no control
# output unknown after reset; the simulator's command line comes from the tools' make include as
# $(call four_state_simulation,FILE_LIST,TOP,LOG), which exits 0 only when the run passes
FOUR_STATE := $(CHECKS)/four_state
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(MACROS),$(SRAM)/verilog/$(macro).v) \
	$(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
four_state_run = mkdir -p $(FOUR_STATE); printf '%s\n' tests/four_state/four_state_tb.sv $(KIT_MODELS) $(1) > $(FOUR_STATE)/$(2).f; \
	$(if $(value four_state_simulation),$(call four_state_simulation,$(FOUR_STATE)/$(2).f,four_state_tb,$(FOUR_STATE)/$(2).log), \
	echo "four_state_simulation is not defined" > $(FOUR_STATE)/$(2).log; false); status=$$?; \
	grep "FOUR STATE\| is [xz]\|not defined" $(FOUR_STATE)/$(2).log | head -12; test $$status -eq 0 && grep -q "FOUR STATE PASS" $(FOUR_STATE)/$(2).log

check-four-state: $(BUILD)/final.v tests/four_state/four_state_tb.sv
	$(call four_state_run,$<,final)

# the final netlist with every flop's reset tied off
check-four-state-fails: $(BUILD)/final.v tests/four_state/four_state_tb.sv
	mkdir -p $(FOUR_STATE)
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g" $< > $(FOUR_STATE)/no_reset.v
	$(call expect_failure,four_state,FOUR STATE FAIL,$(call four_state_run,$(FOUR_STATE)/no_reset.v,no_reset))

# slack of a stage after the tree in func and bist at both corners: make report-modes STAGE=repair
STAGE ?= final
.PHONY: report-modes
report-modes: $(BUILD)/$(STAGE).odb
	for mode in func bist; do REPORT_STAGE=$(STAGE) REPORT_MODE=$$mode $(call layout_run,report_modes,report_$(STAGE)_$$mode); \
		grep "^$(STAGE) $$mode" $(BUILD)/logs/report_$(STAGE)_$$mode.log; done

# the probe bench binds BIST faults into the macros and the assertions behind three surviving
# mutants into the design, which the sign-off bench may not reach; on the RTL every run, and on
# the final netlist the BIST runs
.PHONY: probe-bench check-bist-netlist
probe-bench:
	tclsh tb/probe_bench.tcl -threads $(THREADS) -out $(BUILD)/probe_bench

check-bist-netlist: $(BUILD)/final.v
	tclsh tb/probe_bench.tcl -netlist $< -threads $(THREADS) -out $(BUILD)/probe_netlist bist bistfault bistdrain
