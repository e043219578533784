# ECO stage of ubedal_cse on the routed database

set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]
read_def $build_dir/route.def
source scripts/scenes.tcl

# Held cells and routing settings, as in the routing step
hold_cells
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# Delay cells
# Hold repair may use the kit's delay cells, which setup.tcl bars with the
# other weak cells. One HB4 holds a path at FF about as long as three BUFx2,
# so the chains of buffers in front of port registers and SRAM inputs shrink.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc slack_table {label} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
    puts [format "eco: %-6s %-8s setup %8.1f ps  hold %8.1f ps" $label $scene $setup $hold]
  }
}

# Port budgets on the routed tree
# Port delays count from the register nearest the mean clock arrival, and
# routing moves the arrivals. The constraints are read again on extracted wires
# so that the repair counts from the same register as sign-off. Left at the one
# chosen after the tree, port inputs met hold by 12 ps here and missed by
# 2.5 ps at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
slack_table before
set before [cell_masters]

# Fixes after the freeze
# Each script in eco/ edits the routed database in name order, ahead of the
# repair, which then routes what they changed.
foreach fix [lsort [glob -nocomplain eco/*.tcl]] {
  puts "eco: applying $fix"
  source $fix
}

# Scan enable slew
# scan_en is held constant in both modes, so the timer sees no edge on its tree
# and no repair looks at its slew, while sign-off holds its pins to Liberty's
# limit all the same. At 667 ps placement's setup repair left a chain of
# inverters on one branch with 485 ps of slew at a clock gate's test enable
# (run g07). The case analysis is lifted for one design repair, whose cells
# the routed repair below then routes.
foreach mode {func shift} {
  sta::set_cmd_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc

# Repair on extracted wires
# Routing moves hold at the fast corner by a few picoseconds, mostly at the
# SRAM inputs, so the routed design gets its own rounds of repair. Each round
# routes again only the nets that it changed. Most nets are priced quickly
# here, about 2% off sign-off's own extraction, hence the margins in the hook.
set drc_report $reports/eco_drc.rpt
file delete -force $drc_report

# Input-port registers
# The router prices the wires from the input pins to their registers with
# more capacitance than sign-off does. With no hold kept in hand before this
# stage, the port registers left it at 11.2 ps by the router and 7.1 ps at
# sign-off (run e02). Their hold is therefore repaired against 5 ps more
# uncertainty than the clock's 10 ps, and the extra is taken off again after
# the repair.
set port_hold_uncertainty 15
set port_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match port_buffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getBTermCount] == 0} continue
  if {[[lindex [$input getBTerms] 0] getIoType] ne "INPUT"} continue
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] in {D SI} && [$load findITerm CLK] ne "NULL"} {
        lappend port_clock_pins [get_full_name [sta::find_pin [$load getName]/CLK]]
      }
    }
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
foreach {file command} [list port_hold.sdc "set_clock_uncertainty -hold $port_hold_uncertainty" \
                          port_hold_off.sdc "unset_clock_uncertainty -hold"] {
  set channel [open $reports/$file w]
  puts $channel "$command \[get_pins [list $port_clock_pins]\]"
  close $channel
}
read_sdc -mode func $reports/port_hold.sdc
read_sdc -mode shift $reports/port_hold.sdc
puts "eco: [llength $port_clock_pins] input-port registers repaired for hold against $port_hold_uncertainty ps of uncertainty"

source $::env(ROUTED_REPAIR)
read_sdc -mode func $reports/port_hold_off.sdc
read_sdc -mode shift $reports/port_hold_off.sdc

# Router violations left
# A repair that keeps no round routes nothing, and the routing step's markers
# stand.
if {![file exists $drc_report]} {
  file copy -force $reports/route_drc.rpt $drc_report
}
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $markers router violations left"
check_antennas -report_file $reports/eco_antenna.rpt

# Changes
set after [cell_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $before $name] ne $master} {
    lappend resized "$name [dict get $before $name] $master"
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} { lappend removed "$name $master" }
}
set channel [open $reports/eco_changes.rpt w]
foreach {kind entries} [list added $added resized $resized removed $removed] {
  foreach entry $entries { puts $channel "$kind $entry" }
}
close $channel
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed (list in $reports/eco_changes.rpt)"
foreach {kind entries} [list added $added resized $resized] {
  set count [dict create]
  foreach entry $entries { dict incr count [lindex $entry end] }
  dict for {master number} $count { puts "eco:   $kind $number x $master" }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
slack_table after

# Power estimate
# Every net switches 10% of the cycles at SS, so that layouts compare at a
# glance. The workload's figure at TT comes from sign-off.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
with_output_to_variable power_text { report_power -scene func_ss -digits 4 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  error "eco: no total in the power report"
}
puts [format "eco: power estimate %.1f mW at SS, 10%% activity (internal %.1f, switching %.1f, leakage %.1f)" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

write_def $build_dir/eco.def
