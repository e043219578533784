# Design, kit and build folder

set design ubedal_cse
set platform $::env(PLATFORM_DIR)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set signal_layers {M2 M7}
