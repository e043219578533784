# The 1.5 GHz grade: the same layout, netlist and GDS as the 1.35 GHz grade,
# judged at 667 ps with budgets that keep their share of the period
include = ["signoff/ubedal_cse_1500.limits.toml", "signoff/ubedal_cse_common.toml"]
name = "ubedal_cse-1500"
# design.json with the core clock at 667 ps, so that the bench and the
# workload for power run at this grade's period (make grade-design)
design = "$build/grade_1500/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/ubedal_cse.v"
def = "$build/final/ubedal_cse.def"
gds = "$build/final/ubedal_cse.gds"

# Modes at 667 ps. The constraints read the period and the core-clock port
# budgets (ps) from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "667", CAP_BUDGET = "300", FFT_BUDGET = "333", RES_BUDGET = "266", PT_IN_BUDGET = "367", PT_OUT_BUDGET = "333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "667", CAP_BUDGET = "300", FFT_BUDGET = "333", RES_BUDGET = "266", PT_IN_BUDGET = "367", PT_OUT_BUDGET = "333" }

# Budgets that the specification sets beyond the locked ones: the candidate
# stream takes the FFT stream's budget, and shift mode keeps the functional
# budgets of the grade
[[timing.port]]
name = "cand_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.367]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.333]

# Drop-in: the pins, their order and the outline of release 1.2's layout, as
# its commit (2813533) builds them to its floorplan stage under build/
[frozen]
start = "$build/reference_1.2/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.5 GHz grade takes the place of the 1.35 GHz grade's macro without a change of the chip's floorplan: the same ports, pin shapes, pin order and outline as release 1.2"
