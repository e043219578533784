# Modes, port budgets, crossings, macros and scan of ubedal_cse, for release 1.2's
# configuration and the ECO's

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads of every port, and the budgets that the specification
# sets beyond the locked ones: the candidate stream takes the FFT stream's
# budget, scan ports 4 ns, and shift mode keeps the functional budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cand_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[[crossing]]
scheme = "qualified"
from = ["u_ring.capture_op", "u_ring.chain"]
reason = "the ring image and the operation are held still while the request is high, and the core takes them only after the synchronized request"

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
