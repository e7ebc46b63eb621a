set threads 8
set top fncc

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs {}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# synthesis
set clock_period_ps 8333
set driver_cell sg13g2_buf_4
set abc_load_ff 6
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set utilization 0.52
set placement_growth 1.18
set site CoreSite
set transpose_channel 200.0
set macro_channel 40.0

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_hor_layer Metal3
set pin_ver_layer Metal4
set grid_layers {Metal5 TopMetal1}

# scan
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# spare cells
set spare_pitch 200.0
set spare_reach 150.0

# placement
set place_density 0.70
set max_slew_ns 1.0
set max_cap_margin 20
set setup_margin 0.1

# power grid
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 60.0
set strap_offset 20.0
set sram_strap_width 4.0
set sram_strap_spacing 6.0
set sram_strap_pitch 40.0
set sram_strap_offset 12.0
