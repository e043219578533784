# Placement of ubedal_cse, one saved step per run

source [file join [file dirname [info script]] setup.tcl]
set step $::env(PLACE_STEP)
set previous [dict get {global pdn repair place_global detail place_repair} $step]
read_def $build_dir/$previous.def
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -]

# The scan_en tree is held again by name, because dont_touch does not travel in
# DEF, and setup repair would take its buffers for idle ones under the constant
# scan_en.
set_dont_touch [get_cells -quiet scan_en_buffer_*]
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
  }
  repair {
    estimate_parasitics -placement
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

    # Setup is repaired before the clock tree as well, so that the tree starts
    # from a placement that meets the clock.
    if {$place_repair_timing} { repair_timing -setup }
    adopt_into_cluster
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
