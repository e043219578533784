# Port drivers, crossings, macros, scan and faults of ubedal_cse, shared by the
# configurations of both speed grades; each grade's file holds its modes and
# budgets

# drivers and loads of every port, and the scan ports' budget of 4 ns
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack", "u_ring.request"]
reason = "the ring's request and the core's acknowledge of the four-phase handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.stage1"]
reason = "the ring reset pin is asynchronous and goes only to its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1"]
reason = "the core reset pin is asynchronous and goes only to its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_config.cfg_ready"]
reason = "the core's out-of-reset state, synchronized into the ring domain, holds ring_busy high and clears the ring's handshake during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_config.ref_addr", "u_config.ref_word", "u_config.settings", "u_config.status_frozen"]
to = ["u_ring.chain"]
reason = "the capture image is held still while the acknowledge is high, and the ring loads it into the chain only after the synchronized acknowledge"

# The saturation flag (ring image bit 86) is captured with the status fields
# and crosses into the ring as they do.
[[crossing]]
scheme = "qualified"
from = ["u_config.saturated_frozen"]
to = ["u_ring.chain"]
reason = "saturated_frozen is captured with the status fields and held still while the acknowledge is high, and the ring loads it into chain[86] only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.capture_op", "u_ring.chain"]
reason = "the ring image and the operation are held still while the request is high and, at a ring reset, for a ring cycle after it falls; the core takes them only at a start, while its synchronized request is high, which ends within three core cycles of the request falling"

# SRAM macros: the kit's views, with behavioural models of our own that
# overwrite on a write (the kit's models OR the new word into the old one)
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first placement"

[power]
workload = "test=workload"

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

# Faults of the saturation flag: a capture that does not clear it, and a range
# check that flags values of magnitude 64 to 127, which fit
[[fault]]
patch = "tests/faults/saturated_capture_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturated_fit_bound.patch"
fails = "bench"

# A dropped FFT beat with fft_last low lets the next response skip admission
[[fault]]
patch = "tests/faults/fft_stray_beat_response.patch"
fails = "bench"

# A ring reset that clears the ring's operation and chain while the core can still start on the request
[[fault]]
patch = "tests/faults/ring_reset_image_cleared.patch"
fails = "bench"
