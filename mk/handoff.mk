# included by the Makefile after mk/backend.mk

# hand-off views of the final layout, with a manifest; each timing view is written in a session of
# its own, one mode at one corner
HANDOFF := $(BUILD)/handoff
MODEL_MODES := func shift
STA ?= sta

# sign-off's extraction corners: the platform's rules are nominal only, and sign-off takes the slow
# corner's capacitance times 1.12 and the fast corner's times 0.88, resistance unchanged
RC_FACTOR.slow := 1.12
RC_FACTOR.typ := 1
RC_FACTOR.fast := 0.88

HANDOFF_SPEFS := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/boundary.txt $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v $(HANDOFF_SPEFS) \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib)) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --top $(TOP) --out $(HANDOFF)/MANIFEST.rst \
		$(foreach corner,$(CORNERS),--corner $(corner)=$(notdir $(firstword $(corner_libs.$(corner))))$(comma)$(RC_FACTOR.$(corner))) \
		$(addprefix --mode ,$(MODES)) $(HANDOFF_VIEWS)
	cat $(HANDOFF)/MANIFEST.rst

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	mkdir -p $(@D) && cp $< $@

# what each layer of the GDS puts beyond the die, for the keep-outs at the edges
$(HANDOFF)/boundary.txt: $(BUILD)/final.gds $(BUILD)/final.def flow/boundary.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/boundary.py $(BUILD)/final.gds $(BUILD)/final.def $(PLATFORM)/sg13g2.lyp --out $@

$(HANDOFF)/$(TOP).v: $(BUILD)/final.v
	mkdir -p $(@D) && cp $< $@

# the grid stage writes the taps beside its checkpoint
ifeq ($(AS_BUILT),)
$(BUILD)/taps.txt: $(BUILD)/pdn.odb ;
endif

# the layout tool's abstract, checked against the layout and the taps, with obstructions that
# leave each pin and supply tap open
$(HANDOFF)/$(TOP).lef: $(BUILD)/final.lef $(BUILD)/final.def $(BUILD)/taps.txt flow/abstract_lef.py $(SIGNOFF_CONFIG)
	mkdir -p $(@D)
	python3 flow/abstract_lef.py --lef $(BUILD)/final.lef --def $(BUILD)/final.def --tech $(TECH_LEF) \
		--taps $(BUILD)/taps.txt --config $(SIGNOFF_CONFIG) --out $@

# the outline, pins, pin order and pin shapes against the abstract of the release that the chip
# holds, which REFERENCE_ABSTRACT names (release 1.2's from its own worktree's hand-off)
.PHONY: compare-abstract
compare-abstract: $(HANDOFF)/$(TOP).lef flow/compare_abstract.py
	test -n "$(REFERENCE_ABSTRACT)" || { echo "compare-abstract: REFERENCE_ABSTRACT is not set"; exit 1; }
	python3 flow/compare_abstract.py $(REFERENCE_ABSTRACT) $<

# $(call handoff_run,CORNERS,LOG,VARIABLES): one session of flow/handoff.tcl
handoff_run = mkdir -p $(HANDOFF) $(BUILD)/logs && $(3) HANDOFF_CORNERS="$(1)" \
	$(foreach corner,$(1),HANDOFF_LIBS_$(corner)="$(corner_libs.$(corner))" HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) \
	$(call layout_run,handoff,$(2))

$(HANDOFF)/$(TOP)_pg.v: $(BUILD)/final.odb flow/handoff.tcl
	$(call handoff_run,,handoff_netlist,HANDOFF_VIEW=netlist HANDOFF_OUT=$@)

$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/final.spef flow/scale_spef.py
	mkdir -p $(@D)
	python3 flow/scale_spef.py $< $@ --capacitance $(RC_FACTOR.$*)

define model_rule
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(BUILD)/final.odb $(HANDOFF)/$(TOP)_$(2).spef flow/handoff.tcl $(SDC_$(1)) constraints/interfaces.sdc
	$$(call handoff_run,$(2),handoff_$(1)_$(2),HANDOFF_VIEW=model HANDOFF_MODE=$(1) HANDOFF_SDC=$(SDC_$(1)) HANDOFF_OUT=$$@)
	tail -1 $(BUILD)/logs/handoff_$(1)_$(2).log
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# constraints as sign-off evaluated them, written out with numbers and reference registers in place
# of its procedures, then read back alone and searched for paths outside the checkout
ABSOLUTE_PATH := (^|[[:space:]{"])/[[:alnum:]_.]
$(HANDOFF)/$(TOP)_%.sdc: $(BUILD)/final.odb $(HANDOFF_SPEFS) flow/handoff.tcl constraints/%.sdc constraints/interfaces.sdc
	$(call handoff_run,$(CORNERS),handoff_sdc_$*,HANDOFF_VIEW=sdc HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@.new)
	grep "off by" $(BUILD)/logs/handoff_sdc_$*.log | sed 's/^handoff: //'
	$(call handoff_run,$(CORNERS),handoff_sdc_check_$*,HANDOFF_VIEW=sdc_check HANDOFF_SDC=$@.new \
		HANDOFF_OUT=$(BUILD)/logs/handoff_sdc_$*.check)
	tail -1 $(BUILD)/logs/handoff_sdc_check_$*.log
	! grep -nE '$(ABSOLUTE_PATH)' $@.new
	mv $@.new $@

# the hand-off's own checks seen failing: a tap moved off its pin, a pin of the abstract moved off
# its place, and constraints that still source sign-off's procedures, searched and read back
abstract_run = python3 flow/abstract_lef.py --lef $(1) --def $(BUILD)/final.def --tech $(TECH_LEF) --taps $(2) \
	--config $(SIGNOFF_CONFIG) --out $(CHECKS)/bad_abstract.lef
.PHONY: check-handoff-fails
check-handoff-fails: $(BUILD)/final.lef $(BUILD)/final.def $(BUILD)/taps.txt $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF_SPEFS)
	mkdir -p $(CHECKS)
	awk 'NR == 1 { $$3 += 10 } { print }' $(BUILD)/taps.txt > $(CHECKS)/moved_taps.txt
	$(call expect_failure,abstract_taps,are not the grid's taps,$(call abstract_run,$(BUILD)/final.lef,$(CHECKS)/moved_taps.txt))
	awk '/^  PIN cfg_ack$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = 0 } { print }' $(BUILD)/final.lef \
		> $(CHECKS)/moved_pin.lef
	$(call expect_failure,abstract_pins,pin cfg_ack on Metal3,$(call abstract_run,$(CHECKS)/moved_pin.lef,$(BUILD)/taps.txt))
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/$(TOP)_func.sdc; } > $(CHECKS)/sourcing.sdc
	$(call expect_failure,standalone_sdc,sourcing.sdc:1:,! grep -nHE '$(ABSOLUTE_PATH)' $(CHECKS)/sourcing.sdc)
	$(call expect_failure,standalone_sdc_read,loads sign-off's procedures,$(call handoff_run,$(CORNERS),handoff_sdc_check_fails,\
		HANDOFF_VIEW=sdc_check HANDOFF_SDC=$(SDC_func) HANDOFF_OUT=$(CHECKS)/standalone_sdc_read.check))

# the timing model against the block in each mode at each corner: setup and hold at each input group
# and clock to output at each output group, from the model alone as the one cell of a wrapper and
# from the block with its parasitics, both under the mode's constraints; bist is timed on the
# functional model, which has the same ports
TIMING_MODEL := $(CHECKS)/timing_model
model_mode.func := func
model_mode.bist := func
model_mode.shift := shift
PORT_GROUPS := in:smp_*:smp_* in:sym_ready:sym_ready in:cfg_*:cfg_* in:scan_in*:scan_in* \
	in:resets:rst_core_n$(comma)rst_cfg_n:setup out:sym_*:sym_* out:smp_ready:smp_ready out:cfg_*:cfg_* out:scan_out*:scan_out*
port_timing_run = mkdir -p $(TIMING_MODEL) && PORT_LIBS="$(1)" PORT_NETLIST=$(2) PORT_TOP=$(3) PORT_SPEF=$(4) PORT_SDC=$(5) \
	PORT_OUT=$(6) $(STA) -no_splash -exit -threads $(THREADS) flow/checks/port_timing.tcl > $(6:.tsv=.log) 2>&1 \
	|| { tail -20 $(6:.tsv=.log); exit 1; }
timing_model_compare = python3 flow/checks/timing_model.py compare $(foreach group,$(PORT_GROUPS),--group '$(group)') $(1)

$(TIMING_MODEL)/wrapper_%.v: $(BUILD)/final.v $(HANDOFF)/$(TOP)_%.lib flow/checks/timing_model.py
	mkdir -p $(@D)
	python3 flow/checks/timing_model.py wrapper $(BUILD)/final.v $(HANDOFF)/$(TOP)_$*.lib $@

define port_timing_rule
$(TIMING_MODEL)/block_$(1)_$(2).tsv: $(BUILD)/final.v $(HANDOFF)/$(TOP)_$(2).spef flow/checks/port_timing.tcl $(SDC_$(1)) \
		constraints/interfaces.sdc
	$$(call port_timing_run,$(corner_libs.$(2)),$(BUILD)/final.v,$(TOP),$(HANDOFF)/$(TOP)_$(2).spef,$(SDC_$(1)),$$@)
$(TIMING_MODEL)/model_$(1)_$(2).tsv: $(TIMING_MODEL)/wrapper_$(model_mode.$(1))_$(2).v $(HANDOFF)/$(TOP)_$(model_mode.$(1))_$(2).lib \
		flow/checks/port_timing.tcl $(SDC_$(1)) constraints/interfaces.sdc
	$$(call port_timing_run,$(firstword $(corner_libs.$(2))) $(HANDOFF)/$(TOP)_$(model_mode.$(1))_$(2).lib,$$<,$(TOP)_model,,$(SDC_$(1)),$$@)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call port_timing_rule,$(mode),$(corner)))))

TIMING_MODEL_PAIRS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(mode)/$(corner)=$(TIMING_MODEL)/block_$(mode)_$(corner).tsv$(comma)$(TIMING_MODEL)/model_$(mode)_$(corner).tsv))
.PHONY: check-timing-model check-timing-model-fails
check-timing-model: $(foreach pair,$(TIMING_MODEL_PAIRS),$(subst $(comma), ,$(lastword $(subst =, ,$(pair))))) flow/checks/timing_model.py
	$(call timing_model_compare,--rst $(TIMING_MODEL)/table.rst $(TIMING_MODEL_PAIRS))

# the functional model at the slow corner without its sym_ready pin
check-timing-model-fails: $(TIMING_MODEL)/block_func_slow.tsv $(HANDOFF)/$(TOP)_func_slow.lib
	awk '/pin\("sym_ready"\)/ { skip = 1; depth = 0 } skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) skip = 0; next } \
		{ print }' $(HANDOFF)/$(TOP)_func_slow.lib > $(TIMING_MODEL)/no_sym_ready.lib
	python3 flow/checks/timing_model.py wrapper $(BUILD)/final.v $(TIMING_MODEL)/no_sym_ready.lib $(TIMING_MODEL)/wrapper_no_sym_ready.v
	$(call port_timing_run,$(firstword $(LIBS_SLOW)) $(TIMING_MODEL)/no_sym_ready.lib,$(TIMING_MODEL)/wrapper_no_sym_ready.v,$(TOP)_model,,$(SDC_func),$(TIMING_MODEL)/model_no_sym_ready.tsv)
	$(call expect_failure,timing_model,sym_ready setup: no timing from the model,$(call timing_model_compare,\
		func/slow=$(TIMING_MODEL)/block_func_slow.tsv$(comma)$(TIMING_MODEL)/model_no_sym_ready.tsv))

# the generated parts of the integration notes: pin table, timing model against the block, and the
# power, tap currents, drop and drop maps of a sign-off run with the power and ir checks
INTEGRATION := doc/integration.rst
.PHONY: integration-tables pin-table timing-model-table drop-map decoupling-table
integration-tables: pin-table timing-model-table drop-map decoupling-table

pin-table: $(BUILD)/final.def $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc flow/pin_table.py flow/doc_section.py
	python3 flow/pin_table.py --def $(BUILD)/final.def --sdc func=$(HANDOFF)/$(TOP)_func.sdc \
		--sdc shift=$(HANDOFF)/$(TOP)_shift.sdc --out $(HANDOFF)/pins.rst
	python3 flow/doc_section.py $(INTEGRATION) pins $(HANDOFF)/pins.rst

timing-model-table: check-timing-model
	python3 flow/doc_section.py $(INTEGRATION) timing-model $(TIMING_MODEL)/table.rst

# the workload's power at each corner: the signed configuration takes the corner of highest power,
# so that its drop check binds the grid; the other two run in folders of their own
POWER_CORNER := $(shell awk -F'"' '$$1 ~ /^power_corner *= *$$/ { print $$2 }' $(SIGNOFF_CONFIG))
POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
corner_short = $(firstword $(subst _, ,$(1)))
POWER_RUNS := $(foreach corner,$(filter-out $(POWER_CORNER),$(POWER_CORNERS)),$(call corner_short,$(corner))=build/signoff/power_$(call corner_short,$(corner))) \
	$(call corner_short,$(POWER_CORNER))=$(SIGNOFF_BUILD)
.PHONY: power-corners power-breakdown decoupling-table
power-corners: $(BUILD)/final.def $(BUILD)/final.gds
	status=0; for corner in $(filter-out $(POWER_CORNER),$(POWER_CORNERS)); do \
		$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=$$corner \
			--out build/signoff/power_$$(echo $$corner | cut -d_ -f1) || status=1; \
	done; exit $$status

# where the workload's power goes, by unit and group, from a sign-off run with the power check on
# this layout
power-breakdown: $(BUILD)/final.v flow/power_breakdown.py
	python3 flow/power_breakdown.py --signoff $(SIGNOFF_BUILD) --netlist $(BUILD)/final.v --out $(BUILD)/power_breakdown.rst

# decap by fifth, power at each corner and the droop estimate, from the runs above and the signal
# nets' capacitance at the signed corner
$(CHECKS)/node_capacitance.tsv: $(BUILD)/final.def $(CHECKS)/final_$(call corner_short,$(POWER_CORNER)).spef flow/checks/node_capacitance.tcl
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(CHECKS)/final_$(call corner_short,$(POWER_CORNER)).spef \
		CHECK_LIBS="$(corner_libs.$(call corner_short,$(POWER_CORNER)))" CHECK_SDC=$(SDC_func) CHECK_OUT=$@ \
		$(OPENROAD) -exit -no_init -no_splash -log $(@:.tsv=.log) flow/checks/node_capacitance.tcl > /dev/null

decoupling-table: $(BUILD)/final.def $(CHECKS)/node_capacitance.tsv check-decap-capacitance flow/decoupling_summary.py flow/png_image.py flow/doc_section.py
	mkdir -p $(HANDOFF)
	python3 flow/decoupling_summary.py --def $(BUILD)/final.def --capacitance $(CHECKS)/decap_capacitance.tsv \
		--nodes $(CHECKS)/node_capacitance.tsv --sdc $(SDC_func) --runs $(POWER_RUNS) \
		--rst-corners $(HANDOFF)/power_corners.rst --rst-decap $(HANDOFF)/decoupling.rst --map doc/decap.png --lef $(MACRO_LEFS)
	python3 flow/doc_section.py $(INTEGRATION) power-corners $(HANDOFF)/power_corners.rst
	python3 flow/doc_section.py $(INTEGRATION) decoupling $(HANDOFF)/decoupling.rst

drop-map: $(BUILD)/final.def flow/power_summary.py flow/png_image.py flow/doc_section.py
	mkdir -p $(HANDOFF)
	python3 flow/power_summary.py --signoff $(SIGNOFF_BUILD) --def $(BUILD)/final.def --scale $(POWER_SCALE) \
		--maps doc --rst $(HANDOFF)/power.rst
	python3 flow/doc_section.py $(INTEGRATION) power $(HANDOFF)/power.rst
