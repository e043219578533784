# Placement of ubedal_cse, one saved step per run

source [file join [file dirname [info script]] setup.tcl]
set step $::env(PLACE_STEP)
set previous [dict get {global pdn repair place_global spares place_repair detail place_spares} $step]
read_def $build_dir/$previous.def
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -]

# The scan_en tree, the port buffers and the spares are held again by name,
# because dont_touch does not travel in DEF. Setup repair would take the tree's
# buffers for idle ones under the constant scan_en, and fold a port buffer into
# the logic behind it.
hold_cells
source [file join [file dirname [info script]] unit_report.tcl]

# Cells that repair adds inside the cluster's fence join its group, so that
# legalization keeps them there.
proc adopt_into_cluster {} {
  set block [ord::get_db_block]
  set region [$block findRegion cluster]
  if {$region eq "NULL"} return
  set group [lindex [$region getGroups] 0]
  set boxes [$region getBoundaries]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "cluster: $adopted new cells adopted"
}

switch $step {
  global {
    global_placement -timing_driven -density $place_density \
      -timing_driven_nets_percentage $timing_net_share -timing_driven_net_weight_max $timing_weight_max

    # Scan chains by location
    source [file join [file dirname [info script]] scan_stitch.tcl]

    # Port buffers
    # Every port that switches meets a single buffer placed at its pin. The
    # clocks get theirs from the tree builder, and scan_en, held in both modes,
    # feeds its own tree. Output ports are buffered after the scan stitch, which
    # moves scan_out onto the last register of each chain.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set buffered 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
      if {[$bterm getName] in {clk_core clk_ring scan_en}} continue
      if {[llength [$net getITerms]] == 0} continue
      lassign [$bterm getFirstPinLocation] found x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
      if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [$net getName] -buffer_cell $port_input_buffer -location [list $x $y] \
          -buffer_name port_buffer -net_name port_net
      } else {
        insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_output_buffer -location [list $x $y] \
          -buffer_name port_buffer -net_name port_net
      }
      incr buffered
    }
    set_dont_touch [get_cells port_buffer*]
    puts "ports: $buffered buffers"
  }
  repair {
    estimate_parasitics -placement
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

    # Setup is repaired before the clock tree as well, so that the tree starts
    # from a placement that meets the clock.
    if {$place_repair_timing} { repair_timing -setup }
    adopt_into_cluster
  }
  spares {
    source [file join [file dirname [info script]] spares.tcl]
  }
  detail {
    detailed_placement
    improve_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_units $build_dir/place
  }
}

write_def $build_dir/place_$step.def
