kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the 85,000-cell estimate

# static drop per rail
[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 1.0
fakeram_32x46 = 1.0

# 1.5 GHz grade: core clock at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.667

# ring clock, asynchronous to the core clock
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# hold and setup uncertainty
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.025]

# stream budgets, each stream's return signal included; every core-clock
# budget keeps its share of the period of the 1.35 GHz grade (741 ps)
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

# sample bus pass-through
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.367]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.333]

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained workload
[[goal]]
figure = "bench_lane_offset_cycles"
max = 32.0

[[goal]]
figure = "bench_candidate_latency_cycles"
max = 1000

[[goal]]
figure = "bench_transform_cycles"
max = 240

# power on the workload at TT: the 1.35 GHz grade's energy per cycle
# (105.5 mW at 741 ps, 78.2 pJ) plus 5%, at 667 ps
[[goal]]
figure = "power_mw"
max = 123

# the outline of the 1.35 GHz grade: 199.26 x 132.84 um
[[goal]]
figure = "die_area_um2"
min = 26469
max = 26470
