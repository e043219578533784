# Core-clock and ring port budgets, the same in every mode
#
# Shift mode keeps the functional budgets of the grade, which a 10 ns clock
# meets easily. Budgets count from the mean register arrival of each clock.

set outside [at_mean_arrival clk_core]

# Capture stream
set capture_in [get_ports {cap_tdata[*] cap_tuser[*] cap_tid[*] cap_tlast cap_tvalid}]
set_input_delay {*}$outside -max $capture_budget $capture_in
set_input_delay {*}$outside -min 0 $capture_in
set_output_delay {*}$outside -max $capture_budget [get_ports cap_tready]
set_output_delay {*}$outside -min 0 [get_ports cap_tready]

# Pass-through bus
set_input_delay {*}$outside -max $pass_in_budget [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$outside -max $pass_out_budget [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_data[*] pt_out_valid}]

# FFT responses
set fft_in [get_ports {fft_data[*] fft_tag[*] fft_last fft_valid}]
set_input_delay {*}$outside -max $fft_budget $fft_in
set_input_delay {*}$outside -min 0 $fft_in
set_output_delay {*}$outside -max $fft_budget [get_ports fft_ready]
set_output_delay {*}$outside -min 0 [get_ports fft_ready]

# Candidate requests, which take the FFT stream's budget
set_output_delay {*}$outside -max $fft_budget [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$outside -max $fft_budget [get_ports cand_ready]
set_input_delay {*}$outside -min 0 [get_ports cand_ready]

# Results
set_output_delay {*}$outside -max $result_budget [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]
set_input_delay {*}$outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Register ring
set outside [at_mean_arrival clk_ring]
set ring_in [get_ports {ring_si ring_shift ring_update ring_capture}]
set_input_delay {*}$outside -max 4000 $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max 4000 [get_ports {ring_so ring_busy}]
set_output_delay {*}$outside -min 0 [get_ports {ring_so ring_busy}]
