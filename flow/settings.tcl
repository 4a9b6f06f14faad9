# design and views, from make
set top $::env(TOP)
set build $::env(BUILD)
set tech_lef [lindex $::env(LEFS) 0]
set lefs $::env(LEFS)
set corners {slow fast}
set libs(slow) $::env(LIBS_SLOW)
set libs(fast) $::env(LIBS_FAST)
set flow_sdc $::env(FLOW_SDC)
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set macro_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_1p RM_IHPSG13_1P_256x64_c2_bm_bist

# floorplan; the outline, once given, is held, and the floorplan check holds it to the utilization
set utilization 0.52
set aspect 4.0
set core_outline {4832.16 1209.60}
set site CoreSite
set west_open 560.0
set bank_gap 40.0
set sample_gap 380.0
set symbol_gap 400.0
set band_a 150.0
set back_to_back 20.0
set halo 20.0
set mouth_depth 30.0
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid; VDD and VSS straps alternate at half the pitch
set topmetal1_width 4.0
set topmetal1_pitch 100.0
set topmetal2_width 6.0
set topmetal2_pitch 100.0
set strap_offset 25.0

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set core_chains 7
set chain_balance 0.10

# placement
set signal_layers Metal2-Metal5
set place_density 0.60
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# global route: capacity held back on the crowded lower layers for pin and via access
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
