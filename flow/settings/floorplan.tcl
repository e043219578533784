# Floorplan settings

set die_size {199.26 132.84}
set utilization 0.62
set core_margin 1.08
set macro_halo 2.0
set macro_stack_gap 1.0
set tap_distance 25
set min_row_height 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set passthrough_pin_pitch 0.144
set channel_track_share 0.5
set cluster_units {u_fht u_sss_soft}
set cluster_density 0.55
