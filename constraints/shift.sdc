# Ubedal-CSE scan shift mode (ps, fF)

source [file join [file dirname [info script]] grade.sdc]

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Scan shift on
# scan_en is held high by the tester for the whole shift, which selects the scan
# inputs of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# Scan chains
source [file join [file dirname [info script]] scan_ports.sdc]

# Functional and ring ports, with the grade's budgets
source [file join [file dirname [info script]] ports.sdc]

source [file join [file dirname [info script]] crossings.sdc]
