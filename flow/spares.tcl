# Spare cells for metal-only fixes

source [file join [file dirname [info script]] settings spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
proc um {value} { expr {round($value * $::dbu)} }

# Core and keep-outs
set core_left 1e9
set core_bottom 1e9
set core_right -1e9
set core_top -1e9
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [$box xMin] / double($dbu))}]
  set core_bottom [expr {min($core_bottom, [$box yMin] / double($dbu))}]
  set core_right [expr {max($core_right, [$box xMax] / double($dbu))}]
  set core_top [expr {max($core_top, [$box yMax] / double($dbu))}]
  set row_height [$box dy]
}
set half_width [expr {$spare_island_width / 2.0}]
set half_height [expr {$spare_island_rows * $row_height / double($dbu) / 2.0}]

set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo - $half_width}] \
    [expr {[$box yMin] / double($dbu) - $macro_halo - $half_height}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo + $half_width}] \
    [expr {[$box yMax] / double($dbu) + $macro_halo + $half_height}]]
}

set cluster_box {}
set region [$block findRegion cluster]
if {$region ne "NULL"} {
  set box [lindex [$region getBoundaries] 0]
  set cluster_box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc clamp_point {x y} {
  global core_left core_bottom core_right core_top half_width half_height
  list [expr {min(max($x, $core_left + $half_width), $core_right - $half_width)}] \
    [expr {min(max($y, $core_bottom + $half_height), $core_top - $half_height)}]
}

proc blocking {x y} {
  set found {}
  foreach box $::keep_outs {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { lappend found $box }
  }
  return $found
}

# Island grid
# A grid point that falls on a macro's keep-out moves to the nearest free
# point just outside it, so that the channels between macros keep an island.
set islands {}
for {set j 0} {$core_bottom + $spare_offset_y + $j * $spare_pitch_y < $core_top + $spare_pitch_y / 2.0} {incr j} {
  set y [expr {$core_bottom + $spare_offset_y + $j * $spare_pitch_y}]
  set stagger [expr {$j % 2 ? $spare_pitch_x / 2.0 : 0.0}]
  for {set i 0} {$core_left + $stagger + $i * $spare_pitch_x < $core_right + $spare_pitch_x / 2.0} {incr i} {
    lassign [clamp_point [expr {$core_left + $stagger + $i * $spare_pitch_x}] $y] px py
    set blockers [blocking $px $py]
    if {[llength $blockers]} {
      set best {}
      foreach box $blockers {
        lassign $box left bottom right top
        foreach candidate [list [list [expr {$left - 0.5}] $py] [list [expr {$right + 0.5}] $py] \
                             [list $px [expr {$bottom - 0.5}]] [list $px [expr {$top + 0.5}]]] {
          lassign [clamp_point {*}$candidate] cx cy
          if {[llength [blocking $cx $cy]]} continue
          set move [expr {abs($cx - $px) + abs($cy - $py)}]
          if {$best eq {} || $move < [lindex $best 0]} { set best [list $move $cx $cy] }
        }
      }
      if {$best eq {}} continue
      lassign $best move px py
    }
    set near 0
    foreach island $islands {
      if {abs([lindex $island 0] - $px) + abs([lindex $island 1] - $py) <= 2 * $half_width} { set near 1 }
    }
    if {!$near} { lappend islands [list $px $py] }
  }
}

# Tap cells in the way
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
}

# Islands
# Every input is tied low through the island's own TIELO, outputs stay open.
# Cells are FIXED, so that no legalization moves them off their island.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
set spare_count 0
set spare_area 0
foreach island $islands {
  lassign $island cx cy
  set name [format spare_%02d $index]
  incr index
  set recipe $spare_cells
  if {[llength $cluster_box]} {
    lassign $cluster_box left bottom right top
    if {$cx >= $left && $cx <= $right && $cy >= $bottom && $cy <= $top} { set recipe $spare_cluster_cells }
  }

  set cells {}
  foreach {kind master count} $recipe {
    for {set k 0} {$k < $count} {incr k} { lappend cells ${name}_${kind}_$k $master }
  }
  lappend cells ${name}_tielo_0 $spare_tie_low ${name}_tiehi_0 $spare_tie_high

  # Rows of the island, filled to even widths
  set first_y [expr {[um [expr {$cy - $half_height}]] - [um $core_bottom]}]
  set first_y [expr {[um $core_bottom] + round($first_y / double($row_height)) * $row_height}]
  set row_used [lrepeat $spare_island_rows 0]
  set row_cells [lrepeat $spare_island_rows {}]
  foreach {cell master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set row 0
    for {set r 1} {$r < $spare_island_rows} {incr r} {
      if {[lindex $row_used $r] < [lindex $row_used $row]} { set row $r }
    }
    lset row_used $row [expr {[lindex $row_used $row] + [$master getWidth] + $site_width}]
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell $master]]
  }

  set island_taps {}
  foreach tap $taps {
    lassign $tap tap_left tap_bottom tap_right
    if {$tap_bottom < $first_y || $tap_bottom >= $first_y + $spare_island_rows * $row_height} continue
    if {abs($tap_left - [um $cx]) > [um [expr {2 * $spare_island_width}]]} continue
    lappend island_taps $tap
  }
  set island_taps [lsort -integer -index 0 $island_taps]

  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  $tie_net setSigType SIGNAL
  for {set r 0} {$r < $spare_island_rows} {incr r} {
    set y [expr {$first_y + $r * $row_height}]
    set row_orient [expr {(($y - [um $core_bottom]) / $row_height) % 2 ? "MX" : "R0"}]
    set x [expr {[um $cx] - [lindex $row_used $r] / 2}]
    set x [expr {[um $core_left] + (($x - [um $core_left]) / $site_width) * $site_width}]
    foreach {cell master} [lindex $row_cells $r] {
      set width [$master getWidth]
      foreach tap $island_taps {
        lassign $tap tap_left tap_bottom tap_right
        if {$tap_bottom == $y && $x < $tap_right && $x + $width > $tap_left} {
          set x [expr {$tap_right + $site_width}]
        }
      }
      set inst [odb::dbInst_create $block $master $cell]
      $inst setOrient $row_orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set tied [expr {[$mterm getIoType] eq "INPUT" || ([$mterm getName] eq "L" && [$master getName] eq $spare_tie_low)}]
        if {$tied} { [$inst findITerm [$mterm getName]] connect $tie_net }
      }
      set x [expr {$x + $width + $site_width}]
      incr spare_count
      set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
puts [format "spares: %d islands, %d cells, %.1f um2" [llength $islands] $spare_count $spare_area]
