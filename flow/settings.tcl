# Flow settings, by stage

# Design and kit
set design ubedal_cse
set platform $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
set utilization 0.62
set aspect 1.5
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set min_row_height 14.0
set signal_layers {M2 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set passthrough_pin_pitch 0.144
set channel_track_share 0.5
set cluster_units {u_fht u_sss_soft}
set cluster_density 0.55

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.32 pitch 21.6 offset 2.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}

# Placement
set place_density 0.70
set repair_slew_margin 10
set repair_cap_margin 10
