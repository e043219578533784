# Placement settings

set place_density 0.70
set timing_net_share 10
set timing_weight_max 5
set repair_slew_margin 10
set repair_cap_margin 10
set place_repair_timing 1
set port_input_buffer BUFx4f_ASAP7_75t_L
set port_output_buffer BUFx2_ASAP7_75t_L
