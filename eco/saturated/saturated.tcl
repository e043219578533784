# Metal-only ECO of release 1.2: the saturation flag from spare cells
# Reads release 1.2's final layout and writes the routed ECO, its scan chains
# and the list of spares used to build/saturated, for the finishing stage.

set timing_scenes 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_dir [file join $build_dir saturated]
file mkdir $eco_dir/scan $eco_dir/eco
read_def $build_dir/final/$design.def
source scripts/scenes.tcl
hold_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock arrivals at FF on the released layout, for the scan splice
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene func_ff -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clk_core arrival at $pin"
  }
  return [list $early $late]
}
set log [open $eco_dir/eco/eco.txt w]

proc note {text} {
  puts "eco: $text"
  puts $::log $text
}

# Lookups

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { error "eco: no instance $name" }
  return $found
}

# Names as the RTL gives them: the database keeps DEF's escapes.
proc plain {object} { return [string map {\\ ""} [$object getName]] }

proc register {pattern} {
  set found {}
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain $candidate]]} { lappend found $candidate }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc pin_net {instance pin} {
  set net [[$instance findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$instance getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc center {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} { return [format %.1f [expr {double($value) / $::dbu}]] }

# The net among NETS whose driver sits nearest to POINT
proc nearest_net {nets point} {
  set best NULL
  set best_distance inf
  foreach net $nets {
    set source [driver $net]
    if {$source eq "NULL"} continue
    set d [distance [center [$source getInst]] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { error "eco: no net to choose from" }
  return $best
}

# Spare cells
# Spares are named spare_ISLAND_KIND_INDEX. A spare counts as free while its
# output is open. A used one is taken off the tie net of its island and its
# ties are released from dont_touch.
set used_spares {}

proc take_spare {kind point role} {
  set best NULL
  set best_distance inf
  foreach candidate [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$candidate getName]]} continue
    if {[lsearch -exact $::used_spares [$candidate getName]] >= 0} continue
    set d [distance [center $candidate] $point]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { error "eco: no free $kind spare" }
  unset_dont_touch [get_cells [$best getName]]
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { error "eco: spare [$best getName] drives [$net getName]" }
    } elseif {$net ne "NULL"} {
      unset_dont_touch [get_nets [$net getName]]
      $iterm disconnect
      touch $net
    }
  }
  lappend ::used_spares [$best getName]
  lappend ::spare_roles "[$best getName] $role"
  note "[format %-18s [$best getName]] [format %-28s $role] [um $best_distance] um from its logic"
  return $best
}

# Nets whose pins change lose their wires, and the router draws them anew.
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc connect {instance pin net} {
  set iterm [$instance findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  touch $net
  return $net
}

# Taps
# Each tap is found from the registers and clock gates of the RTL, whose
# names synthesis keeps, and its driver is checked before it is used.

# A part is written: the enable of the part registers' clock gate, the OR of
# round_real and round_imag.
set part_gate [inst u_ingest.u_part_gate.u_icg]
set part_written [pin_net $part_gate ENA]

# The range check: the select that every part register's data term shares
# with the others and that also feeds the negative clamp term.
set shared {}
foreach bit {0 1 2 3 4 5 6} {
  set data [pin_net [register "u_ingest.part\\\[$bit\\\]*"] D]
  set inputs {}
  foreach iterm [[[driver $data] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  if {$bit == 0} {
    set shared [lsort -unique $inputs]
  } else {
    set shared [lmap name $shared { if {$name ni $inputs} continue; set name }]
  }
}
set fits NULL
foreach name $shared {
  foreach other $shared {
    if {$other eq $name} continue
    foreach iterm [[[driver [$block findNet $other]] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
        set fits [$block findNet $name]
      }
    }
  }
}
if {$fits eq "NULL"} { error "eco: no range-check net among $shared" }
note "tap scaled_fits: [$fits getName], driven by [[[driver $fits] getInst] getName]"
note "tap part written: [$part_written getName]"

# The configuration registers' reset: an inverter on reset_q's QN.
set reset_register [register "u_config.reset_q\$*"]
set reset_nets {}
foreach iterm [[pin_net $reset_register QN] getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
    lappend reset_nets [pin_net $load Y]
  }
}

# The capture: the enable of the status fields' clock gate.
set status_gate [inst u_config.u_status_gate.u_icg]
set start_capture [pin_net $status_gate ENA]
note "tap start_capture: [$start_capture getName]"

# The ring's load of a status bit: in chain[85]'s data term, the input that
# is ANDed with status_frozen[85].
set chain85 [register "u_ring.chain\\\[85\\\]*"]
set frozen85 [register "u_config.status_frozen\\\[85\\\]*"]
set term85 [[driver [pin_net $chain85 D]] getInst]
set frozen85_net NULL
foreach iterm [[pin_net $frozen85 QN] getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
    set candidate [pin_net $load Y]
    foreach use [$candidate getITerms] {
      if {[$use getInst] eq $term85} { set frozen85_net $candidate }
    }
  }
}
if {$frozen85_net eq "NULL"} { error "eco: status_frozen\[85\] does not reach chain\[85\] through an inverter" }
set load_image NULL
foreach iterm [$term85 getITerms] {
  if {[$iterm getNet] ne $frozen85_net} continue
  set group [string index [[$iterm getMTerm] getName] 0]
  foreach other [$term85 getITerms] {
    set name [[$other getMTerm] getName]
    if {[$other isInputSignal] && [string index $name 0] eq $group && [$other getNet] ne $frozen85_net} {
      set load_image [$other getNet]
    }
  }
}
if {$load_image eq "NULL"} { error "eco: no load term beside status_frozen\[85\] in [$term85 getName]" }
note "tap load_image and not reset: [$load_image getName], from [$term85 getName]"

# chain[86] today loads 0: its data term is a NOR2 of chain[87]'s QN and the
# reset-or-load select. The new term is ORed onto it.
set chain86 [register "u_ring.chain\\\[86\\\]*"]
set chain87 [register "u_ring.chain\\\[87\\\]*"]
set old_data [pin_net $chain86 D]
set old_term [[driver $old_data] getInst]
if {![string match NOR2* [[$old_term getMaster] getName]]} { error "eco: chain\[86\] data term is [[$old_term getMaster] getName]" }
set inputs [lmap name {A B} { [$old_term findITerm $name] getNet }]
if {[lsearch -exact $inputs [pin_net $chain87 QN]] < 0} { error "eco: chain\[86\] data term does not read chain\[87\]" }
note "tap chain\[86\] data: [$old_data getName], from [$old_term getName]"

# Clock leaves
# A leaf is a net of the tree that clocks flip-flops. Some nets of the same
# name pattern feed only clock gates and lie a level higher in the tree, with
# their arrival 30 ps earlier.
proc leaf_nets {pattern} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} continue
    set source [driver $net]
    if {$source eq "NULL" || [string match ICG* [[[$source getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set core_leaves [leaf_nets clknet_leaf_*_clk_core_trunk*]
set status_leaves {}
foreach register [$block getInsts] {
  if {[string match {u_config.status_frozen\[*} [plain $register]]} {
    set net [pin_net $register CLK]
    if {[lsearch -exact $status_leaves $net] < 0} { lappend status_leaves $net }
  }
}
note "[llength $core_leaves] free clk_core leaves, [llength $status_leaves] leaves of the status clock"

# scan_en tree: every net that reaches a flip-flop's SE
set enable_nets {}
foreach net [$block getNets] {
  if {![string match scan_en* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_nets $net
      break
    }
  }
}

# Spares and connections
set spare_roles {}
set fits_point [center [[driver $fits] getInst]]

# part_clamp = part written and not fits
set clamp_inverter [take_spare inv $fits_point "u_ingest part written, inverted"]
set clamp_gate [take_spare nor2 $fits_point "u_ingest part_clamp data"]
set clamp_register [take_spare dff $fits_point "u_ingest.part_clamp"]
connect $clamp_inverter A $part_written
connect $clamp_inverter Y [new_net u_ingest.part_written_n]
connect $clamp_gate A $fits
connect $clamp_gate B [$block findNet u_ingest.part_written_n]
connect $clamp_gate Y [new_net u_ingest.part_clamp_d]
connect $clamp_register D [$block findNet u_ingest.part_clamp_d]
connect $clamp_register QN [new_net u_ingest.part_clamp_n]

# saturated = not reset_q and (part_clamp or saturated and not start_capture)
set status_point [center $status_gate]
set set_gate [take_spare oa21 $status_point "u_config saturated term"]
set reset_gate [take_spare nor2 $status_point "u_config saturated data"]
set flag_register [take_spare dff $status_point "u_config.saturated"]
set reset_net [nearest_net $reset_nets [center $reset_gate]]
note "tap reset_q: [$reset_net getName]"
connect $flag_register QN [new_net u_config.saturated_n]
connect $set_gate A1 [$block findNet u_config.saturated_n]
connect $set_gate A2 $start_capture
connect $set_gate Y [new_net u_config.saturated_term]
connect $reset_gate A $reset_net
connect $reset_gate B [$block findNet u_config.saturated_term]
connect $reset_gate Y [new_net u_config.saturated_d]
connect $flag_register D [$block findNet u_config.saturated_d]

# The clamp crosses the die to the configuration registers through buffers
# placed a third and two thirds of the way.
# Two repeaters, since one SDFHx1 drives 150 um poorly at SS.
set repeaters 2
set clamp_net [$block findNet u_ingest.part_clamp_n]
set from [center $clamp_register]
set to [center $set_gate]
for {set step 1} {$step <= $repeaters} {incr step} {
  set share [expr {double($step) / ($repeaters + 1)}]
  set point [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                  [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
  set repeater [take_spare buf $point "part_clamp_n repeater $step"]
  connect $repeater A $clamp_net
  set clamp_net [new_net u_config.part_clamp_n_$step]
  connect $repeater Y $clamp_net
}
connect $set_gate B $clamp_net

# saturated_frozen = saturated, on the status fields' clock
set frozen_point [center $frozen85]
set frozen_inverter [take_spare inv $frozen_point "u_config saturated_frozen data"]
set frozen_register [take_spare dff $frozen_point "u_config.saturated_frozen"]
# The status clock reaches its registers through the clock gate, later than
# the free leaf of saturated, and the inverter alone left the hold at FF at
# 10.8 ps. A buffer adds about 12 ps.
set frozen_buffer [take_spare buf $frozen_point "u_config saturated_frozen hold"]
connect $frozen_inverter A [$block findNet u_config.saturated_n]
connect $frozen_inverter Y [new_net u_config.saturated_frozen_i]
connect $frozen_buffer A [$block findNet u_config.saturated_frozen_i]
connect $frozen_buffer Y [new_net u_config.saturated_frozen_d]
connect $frozen_register D [$block findNet u_config.saturated_frozen_d]
connect $frozen_register QN [new_net u_config.saturated_frozen_n]

# chain[86] loads saturated_frozen with the other status bits
set chain_point [center $chain86]
set image_inverter [take_spare inv $chain_point "u_ring image bit 86"]
set image_gate [take_spare ao21 $chain_point "u_ring chain\[86\] data"]
connect $image_inverter A [$block findNet u_config.saturated_frozen_n]
connect $image_inverter Y [new_net u_ring.image_saturated]
connect $image_gate A1 $load_image
connect $image_gate A2 [$block findNet u_ring.image_saturated]
connect $image_gate B $old_data
connect $chain86 D [new_net u_ring.chain_86_d]
connect $image_gate Y [$block findNet u_ring.chain_86_d]

# Clocks
# The free flip-flops go on the nearest leaf of clk_core, and the captured
# flag on the nearest leaf of the status fields' gated clock.
foreach {register leaves} [list $clamp_register $core_leaves $flag_register $core_leaves $frozen_register $status_leaves] {
  set leaf [nearest_net $leaves [center $register]]
  connect $register CLK $leaf
  note "[$register getName] clocked by [$leaf getName], driver [um [distance [center [[driver $leaf] getInst]] [center $register]]] um away"
}

# Scan
# Each new flip-flop goes into the nearest link, on a chain one short of the
# longest so that the chains stay balanced, between two flip-flops of its own
# leaf. Where no such link lies within 30 um, a link on other leaves serves if
# both its flip-flops are clocked within 15 ps of the spare's leaf at FF, and
# a spare buffer then pads each side that crosses leaves. Across leaves the
# clocks share less of their path, and links without a pad came out at 4.7
# and -3.4 ps of hold.
# The first flip-flop's QN, or the hold buffers behind it, then feeds the
# spare's SI, and the spare's QN feeds the second one's SI.
set skew_allowed 15.0
set cross_leaf_cost [expr {30 * $dbu}]
set chain_file [file join $build_dir scan chains.txt]
set channel [open $chain_file]
set chains {}
set headers {}
set members {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[string match "chain *" $line]} {
    if {[llength $members]} { lappend chains $members }
    lappend headers $line
    set members {}
  } else {
    lappend members $line
  }
}
lappend chains $members
close $channel
set by_name [dict create]
foreach instance [$block getInsts] { dict set by_name [plain $instance] $instance }
set longest 0
foreach members $chains { set longest [expr {max($longest, [llength $members])}] }

set spliced {}
foreach register [list $clamp_register $flag_register $frozen_register] {
  set leaf [pin_net $register CLK]
  set leaf_arrival ""
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $register} {
      set leaf_arrival [clock_arrival [pin_of $iterm]]
      break
    }
  }
  set best {}
  set best_cost inf
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] != $longest - 1 || $chain in $spliced} continue
    for {set position 1} {$position < [llength $members]} {incr position} {
      set second [dict get $by_name [lindex $members $position]]
      set first [dict get $by_name [lindex $members [expr {$position - 1}]]]
      set same_leaf [expr {[pin_net $first CLK] eq $leaf && [pin_net $second CLK] eq $leaf}]
      set cost [expr {[distance [center $second] [center $register]] + ($same_leaf ? 0 : $cross_leaf_cost)}]
      if {$cost >= $best_cost} continue
      if {!$same_leaf} {
        set first_late [lindex [clock_arrival [get_pins [$first getName]/CLK]] 1]
        set second_late [lindex [clock_arrival [get_pins [$second getName]/CLK]] 1]
        set leaf_late [lindex $leaf_arrival 1]
        if {abs($first_late - $leaf_late) > $skew_allowed || abs($second_late - $leaf_late) > $skew_allowed} continue
      }
      set best [list $chain $position]
      set best_cost $cost
    }
  }
  if {![llength $best]} { error "eco: no link for [$register getName] in a short chain" }
  lassign $best chain position
  set members [lindex $chains $chain]
  set first [lindex $members [expr {$position - 1}]]
  set second [dict get $by_name [lindex $members $position]]
  set link [pin_net $second SI]
  set output [pin_net $register QN]
  if {[pin_net [dict get $by_name $first] CLK] ne $leaf} {
    set pad [take_spare buf [center $register] "scan hold, into [$register getName]"]
    connect $pad A $link
    set link [new_net [$register getName]_scan_in]
    connect $pad Y $link
  }
  if {[pin_net $second CLK] ne $leaf} {
    set pad [take_spare buf [center $register] "scan hold, out of [$register getName]"]
    connect $pad A $output
    set output [new_net [$register getName]_scan_out]
    connect $pad Y $output
  }
  connect $register SI $link
  connect $second SI $output
  connect $register SE [nearest_net $enable_nets [center $register]]
  lset chains $chain [linsert $members $position [$register getName]]
  lappend spliced $chain
  note "[$register getName] spliced into chain $chain between $first and [$second getName], [um [distance [center $second] [center $register]]] um away, enable [[[$register findITerm SE] getNet] getName]"
}

set channel [open $eco_dir/scan/chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set header [lindex $headers $chain]
  set length [llength [lindex $chains $chain]]
  puts $channel "chain $chain [lindex $header 2] $length inversions $length"
  foreach member [lindex $chains $chain] { puts $channel $member }
}
close $channel

set channel [open $eco_dir/eco/spares_used.txt w]
foreach entry $spare_roles { puts $channel $entry }
close $channel

# Routing
# Only the nets whose pins changed are routed, incrementally.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[llength $touched] nets routed anew: [lsort [lmap net $touched { $net getName }]]"
set_routing_layers -signal M2-M7 -clock M5-M7

# The router takes the fill out while it routes. Every filler goes back under
# its own name, master and place, since the base layers may not change.
set fillers {}
foreach instance [$block getInsts] {
  if {[string match FILLER* [[$instance getMaster] getName]]} {
    lappend fillers [list [$instance getName] [[$instance getMaster] getName] {*}[$instance getLocation] \
      [$instance getOrient] [$instance getPlacementStatus]]
  }
}
# Every other net is held as a special net while the router works, so that
# it routes the ECO's nets around their wires and moves none of them. Left
# free, it moved 53 neighbouring nets to make way (run e03, attempt d).
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
  $net setSpecial
  lappend held $net
}
note "[llength $held] nets held"
set result [follow_edits -detailed \
  -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -skip_antennas -output_drc $eco_dir/eco/drc.rpt" \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"]
note "router: $result"
foreach net $held { $net clearSpecial }
set db [ord::get_db]
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  if {[$block findInst $name] ne "NULL"} continue
  set instance [odb::dbInst_create $block [$db findMaster $master] $name]
  $instance setOrient $orient
  $instance setLocation $x $y
  $instance setPlacementStatus $status
  $instance setSourceType DIST
  incr restored
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
note "[llength $fillers] fillers before routing, $restored put back"

# Timing of the new paths
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
foreach scene {func_ss func_ff shift_ss shift_ff} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
  note [format "%-8s worst setup %7.1f ps  hold %7.1f ps" $scene $setup $hold]
}
foreach register [list $clamp_register $flag_register $frozen_register $chain86] {
  foreach pin {D SI} {
    set endpoint [get_pins [$register getName]/$pin]
    foreach {scene side} {func_ss max func_ff min shift_ss max shift_ff min} {
      set path [find_timing_paths -to $endpoint -path_delay $side -scenes $scene]
      if {![llength $path]} continue
      note [format "%-18s %-2s %-8s %-5s slack %7.1f ps" [$register getName] $pin $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $path 0] slack]]
    }
  }
}
foreach register [list $clamp_register $flag_register $frozen_register] {
  set path [find_timing_paths -from [get_pins [$register getName]/CLK] -path_delay max -scenes func_ss]
  if {[llength $path]} {
    note [format "from %-18s func_ss setup slack %7.1f ps to %s" [$register getName] \
      [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}

close $log
write_def $eco_dir/eco.def
