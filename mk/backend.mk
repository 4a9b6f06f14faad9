# included by the Makefile after flow/settings.mk and tools/tools.mk

KLAYOUT_PYTHON ?= python3
OPENROAD ?= openroad
export LIBS_TYP

BACKEND_STAGES := cts repair droute antenna eco fill
CORNERS := slow typ fast
corner_libs.slow := $(LIBS_SLOW)
corner_libs.typ := $(LIBS_TYP)
corner_libs.fast := $(LIBS_FAST)

.PHONY: $(BACKEND_STAGES) final gds views
$(BACKEND_STAGES): %: $(BUILD)/%.odb

$(BUILD)/cts.odb: $(BUILD)/detail.odb
$(BUILD)/repair.odb: $(BUILD)/cts.odb
$(BUILD)/groute.odb: $(BUILD)/repair.odb
$(BUILD)/droute.odb: $(BUILD)/groute.odb
$(BUILD)/antenna.odb: $(BUILD)/droute.odb
$(BUILD)/eco.odb: $(BUILD)/antenna.odb
$(BUILD)/fill.odb: $(BUILD)/eco.odb
$(BUILD)/final.odb: $(BUILD)/fill.odb
$(addprefix $(BUILD)/,$(addsuffix .odb,$(BACKEND_STAGES) groute final)): flow/backend.tcl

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
