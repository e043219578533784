# Floorplan of ubedal_cse

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# Cell area with scan
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold flavour, so the core is
# sized for the scan flops now.
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0) + $area}]
}

# Outline
# The die is the outline fixed at RTL freeze (3:2), which both speed grades
# keep so that the chip takes either one. Its core less the macros was sized
# to hold the cells at the starting utilization.
lassign $die_size die_width die_height
set margin $core_margin
set row_height 0.27
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: cells with scan %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.1f %%" \
  $cell_area $macro_area $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Macros by query
proc macros_of {master_pattern path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]
        && [string match $master_pattern [[$inst getMaster] getName]]
        && [string match $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
# place_macro moves each macro onto the routing tracks, or the router finds no
# access to its M4 pins.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "macro %s (%s) %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc signal_pins {inst} {
  set count 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}

set capture [macros_of fakeram_256x128 u_capbuf*]
set reference [macros_of fakeram7_128x64 u_correlator*]
set peak [macros_of fakeram_32x46 u_peak*]
set subcarrier [macros_of fakeram_256x64 u_sss_rx*]
foreach {name list count} [list capture $capture 2 reference $reference 1 peak $peak 2 subcarrier $subcarrier 4] {
  if {[llength $list] != $count} { error "floorplan: found [llength $list] $name macros, expected $count" }
}

# Channel between facing pin edges
# Each pin leaves on M4 and turns onto a vertical layer in the channel. We take
# a share of the M3, M5 and M7 tracks for those wires, and add the halos.
proc channel_width {pins} {
  global channel_track_share macro_halo
  set tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
  set width [expr {$pins / ($channel_track_share * $tracks_per_um) + 2 * $macro_halo}]
  return [expr {ceil($width / 0.054) * 0.054}]
}

# Capture pair, south-west, above the ingest strip
# The ingest logic runs along the south edge under the pair, so the pair starts
# high enough for tapped rows of ingest cells.
lassign [macro_size [lindex $capture 0]] capture_width capture_height
set capture_channel [channel_width [expr {2 * [signal_pins [lindex $capture 0]]}]]
set ingest_area [expr {[dict exists $unit_area u_ingest] ? [dict get $unit_area u_ingest] : 0}]
set strip_width [expr {2 * $capture_width + $capture_channel}]
set strip [expr {max($min_row_height, $ingest_area / ($utilization * $strip_width))}]
set strip [expr {ceil($strip / $row_height) * $row_height}]
set capture_y [expr {$core_bottom + $strip}]
place_at [lindex $capture 0] $core_left $capture_y MY
place_at [lindex $capture 1] [expr {$core_left + $capture_width + $capture_channel}] $capture_y R0
set capture_right [expr {$core_left + 2 * $capture_width + $capture_channel}]

# Subcarrier columns at the east edge
# The receiver sits in the channel between two stacked columns, and the FFT pins
# come in below them. Stacked macros keep a small gap, since their M4 pins and
# blockages abutting break the M4 spacing rule.
lassign [macro_size [lindex $subcarrier 0]] column_width column_height
set column_channel [channel_width [expr {2 * 2 * [signal_pins [lindex $subcarrier 0]]}]]
set east_x [expr {$core_right - $column_width}]
set west_x [expr {$east_x - $column_channel - $column_width}]
set lower_y [expr {$core_top - 2 * $column_height - $macro_stack_gap - $row_height}]
place_at [lindex $subcarrier 1] $west_x $lower_y MY
place_at [lindex $subcarrier 3] $east_x $lower_y R0
set upper_y [expr {[lindex [[lindex $subcarrier 1] getLocation] 1] / double($dbu) + $column_height + $macro_stack_gap}]
place_at [lindex $subcarrier 0] $west_x $upper_y MY
place_at [lindex $subcarrier 2] $east_x $upper_y R0

# Register-file cluster
# The transform and the soft values get a fence west of the columns, sized for a
# lower density, since their read muxes are the congested part of the block.
set cluster_area 0.0
foreach unit $cluster_units {
  if {[dict exists $unit_area $unit]} { set cluster_area [expr {$cluster_area + [dict get $unit_area $unit]}] }
}
set cluster_right [expr {$west_x - $macro_halo}]
set cluster_height [expr {$core_top - $core_bottom}]
set cluster_width [expr {$cluster_area / ($cluster_density * $cluster_height)}]
set cluster_left [expr {$cluster_right - $cluster_width}]
set region [odb::dbRegion_create $block cluster]
odb::dbBox_create $region [um $cluster_left] [um $core_bottom] [um $cluster_right] [um $core_top]
set group [odb::dbGroup_create $region cluster]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[lindex [split [$inst getName] .] 0] in $cluster_units} {
    $group addInst $inst
    incr members
  }
}
puts [format "cluster: %d cells, %.0f um2 in %.1f x %.1f um" $members $cluster_area $cluster_width $cluster_height]

# Reference and peak memories in the middle
# The reference memory faces east to the lanes' broadcast registers, in the
# upper half. The peak pair stacks in the lower half against the cluster and
# faces west to the peak unit.
lassign [macro_size [lindex $reference 0]] reference_width reference_height
lassign [macro_size [lindex $peak 0]] peak_width peak_height
set middle_left [expr {$capture_right + 2 * $macro_halo}]
set middle_right [expr {$cluster_left - $macro_halo}]
if {$middle_right - $middle_left < $reference_width + $macro_halo} {
  error [format "floorplan: %.1f um between the capture pair and the cluster, too narrow for the reference memory" \
    [expr {$middle_right - $middle_left}]]
}
set reference_x $middle_left
set reference_y [expr {$core_bottom + 0.65 * ($core_top - $core_bottom) - $reference_height / 2}]
place_at [lindex $reference 0] $reference_x $reference_y MY
set peak_x [expr {$middle_right - $peak_width}]
set peak_y [expr {$core_bottom + 0.3 * ($core_top - $core_bottom) - $peak_height}]
place_at [lindex $peak 1] $peak_x $peak_y R0
place_at [lindex $peak 0] $peak_x [expr {[lindex [[lindex $peak 1] getLocation] 1] / double($dbu) + $peak_height + $macro_stack_gap}] R0

# Rows, taps and keep-outs
# Rows are cut a halo away from every macro. Pieces too short for a tap are
# dropped, so no cell sits beyond the tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_height

# Pass-through pins
# pt_in_data[i] sits straight below pt_out_data[i] on M5, so the bus runs up
# the core in one column. The valid bit takes the last place.
set bits 257
set column_x [expr {round((($core_left + $core_right) / 2 - $bits * $passthrough_pin_pitch / 2) / 0.048) * 0.048 + 0.012}]
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [expr {$column_x + $bit * $passthrough_pin_pitch}]
  set in [expr {$bit < 256 ? "pt_in_data\[$bit\]" : "pt_in_valid"}]
  set out [expr {$bit < 256 ? "pt_out_data\[$bit\]" : "pt_out_valid"}]
  place_pin -pin_name $in -layer $pin_layer_vertical -location [list $x 0.1] -force_to_die_boundary
  place_pin -pin_name $out -layer $pin_layer_vertical -location [list $x [expr {$die_height - 0.1}]] -force_to_die_boundary
}

# Other pins
# They keep release 1.2's places, so that either grade drops into the chip's
# floorplan. Those were placed by edge from release 1.2's netlist, which the
# saturation flag changed, so they are taken from a table of that floorplan.
source [file join [file dirname [info script]] settings pins.tcl]
foreach entry $release_pins {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set unplaced [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} { error "floorplan: [llength $unplaced] pins without a place, first [lindex $unplaced 0]" }

# Scan flip-flops
source [file join [file dirname [info script]] scan_swap.tcl]
read_sdc constraints/func.sdc

write_def $build_dir/floorplan.def
