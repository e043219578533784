# Release 1.3: the saturation flag as a metal-only ECO of release 1.2's layout
include = ["signoff/ubedal_cse.limits.toml", "signoff/ubedal_cse_common.toml"]
name = "ubedal_cse-saturated"
design = "$build/saturated/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/saturated/synth/ubedal_cse.v"
def = "$build/saturated/final/ubedal_cse.def"
gds = "$build/saturated/final/ubedal_cse.gds"

# Faults of the change, planted in the patched copy of the RTL under build/
[[fault]]
patch = "tests/faults/saturated_capture_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_fit_bound.patch"
fails = "bench"

# The captured flag crosses into the ring as the other status fields do. The
# spare flip-flop that holds it keeps its spare's name, and its output net
# carries the register's name, as the complement that SDFHx1 gives.
[[crossing]]
scheme = "qualified"
from = ["u_config.saturated_frozen_n"]
to = ["u_ring.chain"]
reason = "saturated_frozen is captured with the status fields and held still while the acknowledge is high, and the ring loads it into chain[86] only after the synchronized acknowledge"

# Release 1.2's final layout, with its cells, fill, pins and outline, and its
# wiring on every layer, M8 and M9 included. The nets that the ECO changes are
# named below, each group with its cause, and every other net keeps its wires.
[frozen]
start = "$build/final/ubedal_cse.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = [
  # new nets of the change
  "u_ingest.part_written_n", "u_ingest.part_clamp_d", "u_ingest.part_clamp_n",
  "u_config.part_clamp_n_1", "u_config.part_clamp_n_2",
  "u_config.saturated_term", "u_config.saturated_d", "u_config.saturated_n",
  "u_config.saturated_frozen_i", "u_config.saturated_frozen_d", "u_config.saturated_frozen_n",
  "u_ring.image_saturated", "u_ring.chain_86_d",
  "spare_05_dff_3_scan_in", "spare_05_dff_3_scan_out", "spare_05_dff_4_scan_in", "spare_05_dff_4_scan_out",
  # taps that gain a load
  "u_ingest._03742_", "u_ingest._06771_", "net3464", "u_config._0731_", "net3864", "u_ring._0763_",
  # clock leaves that gain a spare flip-flop
  "clknet_leaf_119_clk_core_trunk1", "clknet_leaf_163_clk_core_trunk1", "clknet_leaf_1_u_config__0519_",
  # scan enables and the scan links cut for the splice
  "scan_en_0_69", "scan_en_0_658", "u_ingest._01666_", "u_config._0498_", "u_config._0326_",
  # tie nets of the islands whose spares are used
  "spare_02_tie_low", "spare_04_tie_low", "spare_05_tie_low", "spare_06_tie_low", "spare_07_tie_low",
  "spare_10_tie_low", "spare_13_tie_low",
]
reason = """The ECO adds ring image bit 86 from spare cells, and only its own nets are routed again. New nets: u_ingest.part_written_n, part_clamp_d and part_clamp_n and the repeated u_config.part_clamp_n_1 and _2 carry the clamp to the configuration registers; u_config.saturated_term, saturated_d and saturated_n make the flag; saturated_frozen_i, _d and _n capture it; u_ring.image_saturated and chain_86_d load it into chain[86]; spare_05_dff_3_scan_in/_out and spare_05_dff_4_scan_in/_out are the hold pads of the two scan splices across leaves. Taps that gain a load: u_ingest._03742_ (enable of the part clock gate, round_real or round_imag), u_ingest._06771_ (the range check scaled_fits), net3464 (reset_q), u_config._0731_ (start_capture, enable of the status clock gate), net3864 (load of the status fields into the chain with no ring reset) and u_ring._0763_ (the old data term of chain[86], which now feeds its AO21). Clock leaves clknet_leaf_119_clk_core_trunk1, clknet_leaf_163_clk_core_trunk1 and clknet_leaf_1_u_config__0519_ each gain a spare flip-flop's clock pin, and scan_en_0_69 and scan_en_0_658 their scan enables. The scan links u_ingest._01666_ (round_real to round_imag), u_config._0498_ (status_frozen[81] to [82]) and u_config._0326_ (pass_count[0] to [1]) are cut for the splices. The tie nets spare_02, _04, _05, _06, _07, _10 and _13_tie_low lose the inputs of the spares that are used."""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
