# Port drive, load and on-chip variation, shared by every mode

# Port drive and load
# The neighbouring blocks meet this one through a register and a small buffer
# within a few tens of microns, so every input, the clocks too, is driven by a
# BUFx2 and every output sees about four gate inputs and 15 um of wire.
# The timing views step sets ::port_drivers to 0 and leaves the driver out,
# because a block model would count its delay into every arc, and the chip
# level sets its own drivers.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
