DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/braga_irc.toml
BUILD ?= build/flow
# the layout repeats exactly only at a fixed thread count
THREADS ?= 4

design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])
RTL_INC := $(call design_field,["inc"])

NETLIST := $(BUILD)/synth/$(TOP).v

include flow/settings.mk
include tools/tools.mk
include mk/backend.mk
include mk/handoff.mk
include mk/model.mk
include mk/lockstep.mk

.PHONY: help
help:
	@echo "synth floorplan scan_replace pdn place stitch detail   placement stages, each with its checkpoint in $(BUILD)"
	@echo "cts repair groute decap droute antenna balance eco rebalance rebalance2 trim fill final   clock tree to hand-off views and GDS"
	@echo "equivalence  the last layout netlist against the RTL"
	@echo "check        floorplan and scan check on the placed layout; check-fails shows it failing"
	@echo "report       slow-corner setup and fast-corner hold by mode, before the clock tree"
	@echo "image        layout picture"
	@echo "picture-units the placed cells coloured by unit, for the specification"
	@echo "early        sign-off's constraint and tap checks on the placed DEF"
	@echo "function     sign-off's lock, design, bench, mutant and coverage checks"
	@echo "ci           all of the above that CI runs, with a count of passes and failures"
	@echo "handoff      GDS, abstract, timing models, netlists, parasitics and constraints in $(BUILD)/handoff, with a manifest"
	@echo "compare-abstract     outline and pins against another release's abstract (REFERENCE_ABSTRACT=)"
	@echo "lockstep             release 1.2's RTL against LOCKSTEP_RTL (rtl), every output port in every cycle; lockstep-fails shows it failing"
	@echo "check-timing-model   the timing models against the block at each port group, mode and corner"
	@echo "power-corners        sign-off's power and drop at the two corners that the signed configuration leaves out"
	@echo "power-breakdown      power by unit and group, clock gate enables and gating candidates (SIGNOFF_BUILD=)"
	@echo "integration-tables   the integration notes' pin, timing model, power and decap tables and drop maps (SIGNOFF_BUILD=)"

.PHONY: synth
synth: $(NETLIST)

# layout stages; each reads the previous checkpoint, and also writes its DEF and netlist
export TOP BUILD NETLIST LEFS LIBS_SLOW LIBS_FAST THREADS
export FLOW_SDC := constraints/flow.sdc
FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl $(FLOW_SDC) constraints/interfaces.sdc
STAGES := floorplan scan_replace pdn place stitch detail groute

.PHONY: $(STAGES)
$(STAGES): %: $(BUILD)/%.odb

# AS_BUILT=1 takes the checkpoints and final views in $(BUILD) as they stand, with no rule to make
# them: the project's checks and hand-off then run on a layout made elsewhere, such as an earlier
# release's rebuilt in a worktree
ifeq ($(AS_BUILT),)
$(BUILD)/floorplan.odb: $(NETLIST)
$(BUILD)/scan_replace.odb: $(BUILD)/floorplan.odb
$(BUILD)/pdn.odb: $(BUILD)/scan_replace.odb
$(BUILD)/place.odb: $(BUILD)/pdn.odb
$(BUILD)/stitch.odb: $(BUILD)/place.odb
$(BUILD)/detail.odb: $(BUILD)/stitch.odb

$(BUILD)/%.odb: flow/%.tcl $(FLOW_SCRIPTS) $(LAYOUT_HOOK_FILES)
	$(call layout_stage,$*)

$(BUILD)/%.def $(BUILD)/%.v: $(BUILD)/%.odb ;
endif
.SECONDARY:

.PHONY: equivalence
equivalence: $(BUILD)/equivalence_detail/pass

.PHONY: check check-fails
check: $(BUILD)/scan_replace.def $(BUILD)/detail.def
	python3 flow/check_floorplan.py flow/settings.tcl $(SIGNOFF_CONFIG) $^ $(LEFS)

# the check seen to fail: the upper bank row turned to face south
check-fails: $(BUILD)/scan_replace.def $(BUILD)/detail.def
	sed '/$(word 2,$(MACROS))/ s/ FS ;/ N ;/' $(BUILD)/detail.def > $(BUILD)/check_fails.def
	! python3 flow/check_floorplan.py flow/settings.tcl $(SIGNOFF_CONFIG) $(BUILD)/scan_replace.def $(BUILD)/check_fails.def $(LEFS) \
		> $(BUILD)/check_fails.txt
	grep "faces N, not FS" $(BUILD)/check_fails.txt

.PHONY: report
report: $(BUILD)/detail.odb
	for mode in func bist; do REPORT_STAGE=detail REPORT_MODE=$$mode $(call layout_run,report_timing,$$mode); done

.PHONY: image picture picture-units
image: $(BUILD)/detail.png

# the README's small pictures of the placed and the routed block
picture: $(BUILD)/detail.def $(BUILD)/final.def flow/image.tcl
	IMAGE_WIDTH=1200 IMAGE_DEF=$(BUILD)/detail.def IMAGE_PNG=$(abspath doc/layout.png) $(layout_image)
	IMAGE_WIDTH=1200 IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$(abspath doc/layout_routed.png) $(layout_image)

# the specification's picture of the placed cells by unit
picture-units: $(BUILD)/detail.def flow/unit_picture.py
	mkdir -p $(BUILD)/logs
	python3 flow/unit_picture.py $< doc/layout_units.png 1200 $(LEFS) > $(BUILD)/logs/unit_picture.log
	cat $(BUILD)/logs/unit_picture.log

$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) $(layout_image)

.PHONY: early function
early: $(BUILD)/detail.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $<

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# the whole sign-off on the final layout and the project's own checks on it
.PHONY: signoff
signoff: $(BUILD)/final.def $(BUILD)/final.gds
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory check check-backend check-backend-fails check-bist-netlist lockstep lockstep-fails || status=1; \
	$(MAKE) --no-print-directory power-corners || status=1; \
	exit $$status

# CI: every step runs, and the last line counts them
CI_STEPS := function probe-bench lockstep lockstep-fails detail equivalence early check check-fails model-check
.PHONY: ci
ci:
	@mkdir -p $(BUILD)/logs; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(BUILD)/logs/ci_$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step ($$(($$(date +%s) - start)) s)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step ($$(($$(date +%s) - start)) s)"; tail -15 $(BUILD)/logs/ci_$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(BUILD)
