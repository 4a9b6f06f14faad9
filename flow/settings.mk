# kit views: the flow platform's where it has them, as sign-off reads them, else the kit's own
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM)/$(1)) $(SRAM)/$(1))

TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef))
LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# each corner's cells first, then the macros; the macros' Liberty is the kit's own, since the
# platform's copy for the 256x64 macro limits A_DOUT to 6.4e-14 pF, a unit slip for 64 fF
LIBS_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
LIBS_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# cells that synthesis must not choose
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_sdf* sg13g2_dfrbp_2 \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
CLOCK_GATE_CELL := sg13g2_slgcp_1

# constraints by mode; synthesis and the flow time the functional one
MODES := func bist shift
SDC_func := constraints/func.sdc
SDC_bist := constraints/bist.sdc
SDC_shift := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
