# release 1.2's functional ECO, which the Makefile includes only at commit 64d8611, where it runs

# release 1.2 as a functional ECO on release 1.1's routed database; the patches in eco/ apply to a
# copy of the sources, and the copy is synthesized with release 1.1's script and settings
ECO_RELEASE ?= build/flow
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_FULL := $(ECO_BUILD)/synth_full/$(TOP).v
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_POINTS := $(ECO_BUILD)/points
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb model tests -type f -not -name '*.pyc') design.json
ECO_SIGNOFF_CONFIG := signoff/braga_irc_eco.toml
SCAN_TWINS := $(shell awk '/^set scan_twins \{/ { inside = 1; next } inside && /^\}/ { inside = 0 } inside' flow/settings.tcl)
CHAIN_BALANCE := $(shell awk '$$1 == "set" && $$2 == "chain_balance" { print $$3 }' flow/settings.tcl)

# the sign-off configuration's frozen table, from the removed cells of the stages so far
eco_frozen = python3 flow/eco_frozen.py --start $(ECO_RELEASE)/final.def --patch $(ECO_FLOW)/edits.json --removed $(1) \
	--out $(ECO_FLOW)/frozen.toml

eco_field = $(shell python3 -c 'import json; value = json.load(open("$(ECO_SRC)/design.json"))["$(1)"]; print(" ".join("$(ECO_SRC)/" + item for item in value))')

.PHONY: eco-src eco-synth eco-points eco-patch eco-timing eco-repair eco-final
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_FULL)
eco-points: $(ECO_POINTS)/report.json
eco-patch: $(ECO_FLOW)/patch.odb

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases $(ECO_CASES) > gen_cases.log
	touch $@

# the cases that only the patched model and bench know
ECO_CASES := firstslot freshmix clearfresh firstwindow freshafter

# the patched model's check, which also regenerates every case of release 1.1 unchanged, and its study
.PHONY: eco-model-check eco-model-study eco-bench
eco-model-check: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) model/check_model.py --cases tests/cases

eco-model-study: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) model/ser_study.py --out $(abspath eco/ser_study.txt) --first-slot-seeds 64 --validity-seeds 64 \
		--later-seeds 16 --drop 39 18 4 --drop 78 8 -6

# the patched bench on the patched RTL, as CI runs it
eco-bench: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# the release's synthesis rule on the copy's files, which supplies the cones; the guard keeps the
# inner make to that rule
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_FULL): $(ECO_SRC)/applied
	+$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) NETLIST=$(ECO_FULL) RTL_FILES="$(call eco_field,files)" \
		RTL_INC="$(call eco_field,inc)" synth
endif

# the points where release 1.1's routed netlist differs from the patched synthesis; the new
# registers stand in the routed netlist as stubs, so that every register pairs by name
$(ECO_POINTS)/in/golden.v: $(ECO_FULL) tools/remove_port.py
	mkdir -p $(@D)
	python3 tools/remove_port.py $< $@ scan_out

$(ECO_POINTS)/in/candidate.v: $(ECO_RELEASE)/final.v $(ECO_FULL) flow/eco_patch.py tools/remove_port.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --stubs $(@D)/stubs.v --routed $< --patched $(ECO_FULL) --lib $(LIBS_SLOW) --macros $(MACROS)
	python3 tools/remove_port.py $(@D)/stubs.v $@ scan_out
	rm $(@D)/stubs.v

# the edit list: the differing points' and new registers' cones, scan and clock hook-up, dead gates;
# the same cones and registers on the release's synthesis give the incremental netlist, which
# keeps the release's structure and is the sign-off's synthesis netlist
ECO_RELEASE_SYNTH ?= $(ECO_RELEASE)/synth/$(TOP).v
$(ECO_FLOW)/edits.tcl $(ECO_NETLIST) &: $(ECO_POINTS)/report.json $(ECO_RELEASE)/final.v $(ECO_RELEASE)/final.def \
		$(ECO_FULL) $(ECO_RELEASE_SYNTH) flow/eco_patch.py flow/settings.tcl
	mkdir -p $(ECO_FLOW) $(dir $(ECO_NETLIST))
	python3 flow/eco_patch.py --routed $(ECO_RELEASE)/final.v --def $(ECO_RELEASE)/final.def --patched $(ECO_FULL) \
		--base $(ECO_RELEASE_SYNTH) --base-out $(ECO_NETLIST) \
		--points $< --lib $(LIBS_SLOW) --lef $(LEFS) --macros $(MACROS) --scan-twins $(SCAN_TWINS) \
		--chains $(SCAN_CHAINS) --chain-balance $(CHAIN_BALANCE) --edits $(ECO_FLOW)/edits.tcl \
		--report $(ECO_FLOW)/edits.json > $(ECO_FLOW)/edits.log || { cat $(ECO_FLOW)/edits.log; exit 1; }
	grep -v "^eco_patch: \(differs\|open and kept\)" $(ECO_FLOW)/edits.log

# the incremental netlist against the patched RTL, by the release's equivalence rule; the hints are
# the release's synthesis stages, which the kept structure follows, and the full resynthesis' stages
.PHONY: eco-synth-equivalence
eco-synth-equivalence: $(ECO_NETLIST)
	+$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) NETLIST=$(ECO_NETLIST) -o $(ECO_NETLIST) \
		RTL_FILES="$(call eco_field,files)" RTL_INC="$(call eco_field,inc)" EQUIVALENCE_BUDGET=3600 \
		EQUIVALENCE_HINTS="$(dir $(ECO_RELEASE_SYNTH))stages $(dir $(ECO_FULL))stages" \
		$(ECO_BUILD)/equivalence_synth/$(TOP)/pass

# layout stages of the ECO, on a copy of release 1.1's final database; none of them stands in a make
# that takes the layout as built
ifeq ($(AS_BUILT),)
ECO_STAGE_SCRIPTS := flow/backend.tcl $(FLOW_SCRIPTS) $(LAYOUT_HOOK_FILES)
$(ECO_FLOW)/start.odb: $(ECO_RELEASE)/final.odb
	mkdir -p $(@D) && cp $< $@
$(ECO_FLOW)/start.odb: BUILD := $(ECO_RELEASE)

$(ECO_FLOW)/patch.odb: $(ECO_FLOW)/start.odb $(ECO_FLOW)/edits.tcl flow/functional_eco.tcl flow/eco_place.tcl flow/decap.tcl \
		$(ECO_STAGE_SCRIPTS)
	$(call layout_stage,functional_eco)
$(ECO_FLOW)/patch.odb: BUILD := $(ECO_FLOW)
$(ECO_FLOW)/patch.odb: export ECO_EDITS := $(ECO_FLOW)/edits.tcl

# Sign-off's timing run on a layout gives the parasitics that the next repair round reads; its
# misses are the repair's work, so only missing parasitics stop the build. The first round
# repairs the routed patch, the second the first round's layout (retime).
# $(call eco_round,CHECKPOINT,NEXT,REMOVED LISTS)
define eco_round
$(ECO_BUILD)/signoff_$(1)/final.def: $(ECO_FLOW)/$(1).odb
	mkdir -p $$(@D) && cp $(ECO_FLOW)/$(1).def $$@

build/signoff/eco_$(1)/parasitics/slow_1p08V_125C.spef build/signoff/eco_$(1)/parasitics/fast_1p32V_m40C.spef &: \
		$(ECO_BUILD)/signoff_$(1)/final.def flow/eco_frozen.py
	$$(call eco_frozen,$(3))
	-$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only slack,electrical -D build=$(ECO_BUILD)/signoff_$(1) \
		--out build/signoff/eco_$(1) -j $(THREADS) > $(ECO_BUILD)/signoff_$(1)/signoff.log 2>&1
	grep -v "^        fail" $(ECO_BUILD)/signoff_$(1)/signoff.log
	test -s build/signoff/eco_$(1)/parasitics/slow_1p08V_125C.spef && test -s build/signoff/eco_$(1)/parasitics/fast_1p32V_m40C.spef

$(ECO_FLOW)/$(2).odb: $(ECO_FLOW)/$(1).odb build/signoff/eco_$(1)/parasitics/slow_1p08V_125C.spef \
		build/signoff/eco_$(1)/parasitics/fast_1p32V_m40C.spef flow/functional_eco_timing.tcl flow/eco_place.tcl $(ECO_STAGE_SCRIPTS)
	mkdir -p $(ECO_FLOW)/logs && /usr/bin/time -f "functional_eco_timing $(2) %e s %M kB" -a -o $(ECO_FLOW)/logs/times.txt \
		$$(call layout_run,functional_eco_timing,functional_eco_timing_$(2))
$(ECO_FLOW)/$(2).odb: BUILD := $(ECO_FLOW)
$(ECO_FLOW)/$(2).odb: export ECO_TIMING_FROM := $(1)
$(ECO_FLOW)/$(2).odb: export ECO_TIMING_TO := $(2)
$(ECO_FLOW)/$(2).odb: export ECO_SPEF_SLOW := build/signoff/eco_$(1)/parasitics/slow_1p08V_125C.spef
$(ECO_FLOW)/$(2).odb: export ECO_SPEF_FAST := build/signoff/eco_$(1)/parasitics/fast_1p32V_m40C.spef
endef
$(eval $(call eco_round,patch,retime,$(ECO_FLOW)/patch_removed.txt))
$(eval $(call eco_round,retime,fill,$(ECO_FLOW)/patch_removed.txt $(ECO_FLOW)/retime_removed.txt))
eco-timing: build/signoff/eco_patch/parasitics/slow_1p08V_125C.spef
eco-repair: $(ECO_FLOW)/fill.odb

# the release's final stage, timing views and GDS, on the ECO's folder; the release's own rules are
# bound to its folder by their targets
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/fill.odb flow/final.tcl $(ECO_STAGE_SCRIPTS)
	$(call layout_stage,final)
$(ECO_FLOW)/final.odb: BUILD := $(ECO_FLOW)
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final_%.lib: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(SDC_func) constraints/interfaces.sdc
	FINAL_CORNER=$* FINAL_LIBS="$(corner_libs.$*)" FINAL_SDC=$(SDC_func) $(call layout_run,final,final_$*)
$(ECO_FLOW)/final_%.lib: BUILD := $(ECO_FLOW)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py $(LYT) $< $@ --lef $(LEFS) --cells $(CELL_GDS) --allow-empty '$(EMPTY_CELLS)' \
		> $(ECO_FLOW)/logs/stream_gds.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/stream_gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/logs/stream_gds.log

# the ECO keeps release 1.1's grid, and so its taps
$(ECO_FLOW)/taps.txt: $(ECO_RELEASE)/taps.txt
	cp $< $@
endif

eco-final: $(foreach corner,$(CORNERS),$(ECO_FLOW)/final_$(corner).lib) $(ECO_FLOW)/final.gds
	$(call eco_frozen,$(ECO_FLOW)/patch_removed.txt $(ECO_FLOW)/retime_removed.txt $(ECO_FLOW)/fill_removed.txt)

# the sign-off configuration's copy of the frozen table, renewed after eco-final
.PHONY: eco-frozen
eco-frozen: eco-final
	cp $(ECO_FLOW)/frozen.toml signoff/braga_irc_eco_frozen.toml

# the ECO's netlist against the patched synthesis, register by register, before sign-off's own check
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/final_points/report.json
	python3 -c 'import json, sys; verdict = json.load(open("$<"))["verdict"]; print(verdict); sys.exit(verdict != "EQUIVALENT")'
$(ECO_BUILD)/final_points/in/golden.v: $(ECO_POINTS)/in/golden.v
	mkdir -p $(@D) && cp $< $@
$(ECO_BUILD)/final_points/in/candidate.v: $(ECO_FLOW)/final.odb tools/remove_port.py
	mkdir -p $(@D) && python3 tools/remove_port.py $(ECO_FLOW)/final.v $@ scan_out

# sign-off of the ECO's layout, by default the checks that the layout changes
ECO_CHECKS ?= timing,placement,routing,antenna,frozen,equiv
.PHONY: eco-signoff
eco-signoff: eco-final
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CHECKS) -j 8 --out build/signoff/eco_try

# the project's checks and the hand-off on the ECO's layout; the inner make takes the ECO's final
# views as built (AS_BUILT), so that no stage rule of either release runs in the ECO's folder
ECO_SIGNOFF_BUILD := build/signoff/braga_irc_eco
eco_on_layout = $(MAKE) --no-print-directory AS_BUILT=1 BUILD=$(ECO_FLOW) SIGNOFF_BUILD=$(ECO_SIGNOFF_BUILD)
ECO_LAYOUT_CHECKS := check-clock-tree check-scan-shift check-four-state check-decap-capacitance check-current-density
.PHONY: eco-checks eco-bist-netlist eco-handoff
eco-checks: eco-bist-netlist
	$(eco_on_layout) $(ECO_LAYOUT_CHECKS)

# the hand-off views of release 1.2 and the timing model check on them, in build/eco/flow/handoff
eco-handoff: eco-final $(ECO_FLOW)/taps.txt
	$(eco_on_layout) handoff check-timing-model

# the patched probe bench's BIST runs with planted macro faults on the ECO's final netlist
eco-bist-netlist: $(ECO_SRC)/applied
	tclsh $(ECO_SRC)/tb/probe_bench.tcl -design eco/design.json -netlist $(ECO_FLOW)/final.v -threads $(THREADS) \
		-out $(ECO_BUILD)/probe_netlist bist bistfault bistdrain

# the README's picture of the ECO's cells over the outline, from the ECO's final layout
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.def flow/eco_picture.py
	python3 flow/eco_picture.py --start $(ECO_RELEASE)/final.def --def $(ECO_FLOW)/final.def --edits $(ECO_FLOW)/edits.json \
		--removed $(wildcard $(ECO_FLOW)/*_removed.txt) --lef $(LEFS) --out doc/eco_cells.png --width 1600
