include = ["signoff/ubedal_cse.limits.toml", "signoff/ubedal_cse_common.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/ubedal_cse.v"
def = "$build/final/ubedal_cse.def"
gds = "$build/final/ubedal_cse.gds"

# Faults that the bench catches without the RTL probes
[[fault]]
patch = "tests/faults/pass_33_cycles.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/long_burst_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_reset_while_shifting.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pass_count_high.patch"
fails = "bench"
