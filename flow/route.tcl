# Routing of ubedal_cse

set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]
read_def $build_dir/cts.def
source scripts/scenes.tcl

# Held cells, as in the clock-tree step
hold_cells

# Layers
# Signals stay on M2 to M7, since M8 and M9 carry the supply pins. Clock trunks
# start on M5 and so pass over the SRAMs, which block M1 to M4.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# Threshold flavours
# At most 35% of the cells may be SLVT. At 667 ps the placed design holds about
# 6% (run g01), and repairs that could not use SLVT after the tree left 50 ps
# of setup missed, so the repairs from here on may use it too; the own checks
# count the share.

# Delay cells
# Hold repair may use the kit's delay cells, which setup.tcl bars with the
# other weak cells. One HB4 holds a path at FF about as long as three BUFx2,
# so the chains of buffers in front of port registers and SRAM inputs shrink.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# Capacity
# M2 and M3 take most of the pin access, and the register-file cluster crowds
# them, so they give up more of their tracks to the global router than the
# layers above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

set reports [file join $build_dir reports]
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt

# Repair on global routes
# Setup aims 15 ps, as in the clock-tree step.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 15
source $::env(HOLD_REPAIR)
detailed_placement
global_route -end_incremental

# Antennas
# The ASAP7 technology file has no antenna rules, so this normally finds
# nothing. It stays so that a rule file with them is honoured.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt -verbose 1

set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "route: $markers router violations left"
check_antennas -report_file $reports/antenna.rpt

write_def $build_dir/route.def
