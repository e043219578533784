# Ubedal-CSE functional mode (ps, fF)

source [file join [file dirname [info script]] grade.sdc]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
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

# Port budgets of the grade
source [file join [file dirname [info script]] ports.sdc]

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
