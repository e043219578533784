# The 1.35 GHz grade: the specification's limits, on the one layout that both
# grades share
include = ["signoff/ubedal_cse.limits.toml", "signoff/ubedal_cse_common.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/ubedal_cse.v"
def = "$build/final/ubedal_cse.def"
gds = "$build/final/ubedal_cse.gds"

# Modes at 741 ps. The constraints read the period and the core-clock port
# budgets (ps) from these variables.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "741", CAP_BUDGET = "333", FFT_BUDGET = "370", RES_BUDGET = "296", PT_IN_BUDGET = "408", PT_OUT_BUDGET = "370" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "741", CAP_BUDGET = "333", FFT_BUDGET = "370", RES_BUDGET = "296", PT_IN_BUDGET = "408", PT_OUT_BUDGET = "370" }

# Budgets that the specification sets beyond the locked ones: the candidate
# stream takes the FFT stream's budget, and shift mode keeps the functional
# budgets of the grade
[[timing.port]]
name = "cand_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.408]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.370]
