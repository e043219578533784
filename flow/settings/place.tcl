# Placement settings

set place_density 0.70
set timing_net_share 10
set timing_weight_max 5
set repair_slew_margin 10
set repair_cap_margin 10
set place_repair_timing 1
