# Ubedal-CSE functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 741 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Scan shift off
# scan_en is held low by the tester in functional mode, which closes the scan
# multiplexers and the test enables of the clock gates.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# Capture stream
set outside [at_mean_arrival clk_core]
set capture_in [get_ports {cap_tdata[*] cap_tuser[*] cap_tid[*] cap_tlast cap_tvalid}]
set_input_delay {*}$outside -max 333 $capture_in
set_input_delay {*}$outside -min 0 $capture_in
set_output_delay {*}$outside -max 333 [get_ports cap_tready]
set_output_delay {*}$outside -min 0 [get_ports cap_tready]

# Pass-through bus
set_input_delay {*}$outside -max 408 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$outside -max 370 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_data[*] pt_out_valid}]

# FFT responses
set fft_in [get_ports {fft_data[*] fft_tag[*] fft_last fft_valid}]
set_input_delay {*}$outside -max 370 $fft_in
set_input_delay {*}$outside -min 0 $fft_in
set_output_delay {*}$outside -max 370 [get_ports fft_ready]
set_output_delay {*}$outside -min 0 [get_ports fft_ready]

# Candidate requests
set_output_delay {*}$outside -max 370 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$outside -max 370 [get_ports cand_ready]
set_input_delay {*}$outside -min 0 [get_ports cand_ready]

# Results
set_output_delay {*}$outside -max 296 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]
set_input_delay {*}$outside -max 296 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Register ring
set outside [at_mean_arrival clk_ring]
set ring_in [get_ports {ring_si ring_shift ring_update ring_capture}]
set_input_delay {*}$outside -max 4000 $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max 4000 [get_ports {ring_so ring_busy}]
set_output_delay {*}$outside -min 0 [get_ports {ring_so ring_busy}]

# Scan ports
source [file join [file dirname [info script]] scan_ports.sdc]
# scan_in reaches only the scan inputs of the flip-flops, which scan_en closes
# in this mode. The timer keeps their setup checks all the same, so the path is
# cut here.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out carries no defined value in functional mode, so the last flip-flop
# of each chain is not held to the shift budget at the core clock.
set_false_path -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] crossings.sdc]
