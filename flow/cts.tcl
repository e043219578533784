# Clock trees of ubedal_cse

set timing_scenes 1
source [file join [file dirname [info script]] setup.tcl]
read_def $build_dir/place_detail.def
read_sdc constraints/func.sdc

# Held cells
# The scan_en tree and the port buffers lose dont_touch in the DEF. Without it
# the repairs below rebuild the tree under its constant enable (leaf nets of
# 90 um and 0.34 ns of slew at the flip-flops) and fold port buffers into logic.
hold_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Tree settings
# Clock wires are estimated on M5, where the trunks run, because the platform's
# default for clocks is several times M5's resistance. Trunks stay on M5 to M7
# above the SRAMs, which block M1 to M4.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
# The buffers are SLVT: they shorten every stage of the tree, and so the
# insertion delay whose unshared part the 5% derate charges to each path.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
set max_skew 30
set_cts_config -buf_list $clock_buffers -root_buf $root_buffer

# SRAM clock pins
# The tree builder would put the nine macros on a tree of their own, clocked
# well before the registers that feed them. We take them off the clock now and
# put each on the register leaf nearest to its pin once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend sram_clocks [list $inst $iterm $net]
    }
  }
}
foreach entry $sram_clocks {
  lassign $entry inst iterm net
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] macro clock pins taken off the clock"

# Register sinks beside each SRAM's former clock net, found before the tree
# replaces the nets.
set sram_neighbours {}
foreach entry $sram_clocks {
  lassign $entry inst iterm net
  set sinks {}
  foreach sink [$net getITerms] {
    if {[[$sink getInst] findITerm SI] ne "NULL" && [[$sink getMTerm] getName] eq "CLK"} { lappend sinks [$sink getInst] }
  }
  if {![llength $sinks]} { error "cts: no register shares the clock net of [$inst getName]" }
  lappend sram_neighbours $sinks
}

# clk_core root
# clk_core enters at the west edge. Its root buffer sits at the middle of the
# correlator lanes, the largest group of registers, and the tree fans out from
# there.
set lanes [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^u_correlator\..*lane}]
if {![llength $lanes]} {
  set lanes [lmap inst [$block getInsts] { expr {[$inst findITerm SI] ne "NULL" ? [$inst getName] : [continue]} }]
}
set x 0
set y 0
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set root_x [expr {$x / [llength $lanes] / $dbu}]
set root_y [expr {$y / [llength $lanes] / $dbu}]
set core_clock [[$block findBTerm clk_core] getNet]
insert_buffer -net [$core_clock getName] -buffer_cell $root_buffer -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_trunk
puts [format "cts: clk_core root at %.1f %.1f um" $root_x $root_y]

# Trees
# Leaf clusters of at most 30 sinks within 25 um give leaves with sharper
# edges than the builder's own 64 sinks: at 667 ps the tree then arrived 14 ps
# earlier on average and spread 17 ps less at FF (runs g02 and g04). The
# builder leaves the gated branches up to 70 ps apart, so the tree is evened
# out again before the SRAMs are hung on it (run g03: 10 ps less spread at SS
# and 900 fewer hold buffers).
clock_tree_synthesis -max_skew $max_skew -sink_clustering_size 30 -sink_clustering_max_diameter 25
source $::env(CLOCK_TREE_REPAIR)

# SRAMs onto the register tree
# A macro clock pin loads a leaf as much as twenty registers, so each SRAM gets
# a copy of the leaf buffer nearest to its pin. The SRAM inputs need 50 ps of
# hold at every corner and keep over 280 ps of setup at SS, so the copy hangs
# two levels above the registers' leaf and clocks the macro one buffer stage
# or more before the registers that feed it, in place of hold buffers at every
# input.
set sram_lead_levels 2
set sram_copies {}
set index 0
foreach entry $sram_clocks sinks $sram_neighbours {
  lassign $entry inst iterm net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach sink $sinks {
    set sink_box [$sink getBBox]
    set distance [expr {abs([$sink_box xMin] - $pin_x) + abs([$sink_box yMin] - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $sink
      set best $distance
    }
  }
  set leaf_buffer [[[$nearest findITerm CLK] getNet] getFirstOutput]
  set parent [[$leaf_buffer getInst] findITerm A]
  if {$parent eq "NULL"} { error "cts: the leaf next to [$inst getName] is not driven by a buffer" }
  for {set level 1} {$level < $sram_lead_levels} {incr level} {
    set driver [[$parent getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set above [[$driver getInst] findITerm A]
    if {$above eq "NULL"} { set above [[$driver getInst] findITerm CLK] }
    if {$above eq "NULL" || [$above getNet] eq "NULL"} break
    set parent $above
  }
  set buffer [odb::dbInst_create $block [[$leaf_buffer getInst] getMaster] clk_sram_buffer_$index]
  set net [odb::dbNet_create $block clk_sram_leaf_$index]
  [$buffer findITerm A] connect [$parent getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s" [$inst getName] [[$parent getNet] getName]]
  lappend sram_copies [list $inst $buffer]
  incr index
}

# Timing against the built tree
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the tree exists. Both modes are timed at both
# corners, so that the scan shift paths get their hold repair too.
source scripts/scenes.tcl
estimate_parasitics -placement

# Late gated branches
# The tree builder hangs the registers of a large clock gate two buffer levels
# below it where a lane's gate has one, and they then arrive about 40 ps after
# the rest of the tree. Such a gate is moved one level up, onto the input net
# of the buffer that drives it.
proc register_latency {pin} {
  with_output_to_variable text [list report_arrival -scene func_ss -digits 3 $pin]
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2}]
}

proc gate_registers {net} {
  set registers {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend registers {*}[gate_registers [$output getNet]]
    } elseif {[[$sink getMTerm] getName] eq "CLK"} {
      lappend registers [string map {\\ {}} [$inst getName]]
    }
  }
  return $registers
}

proc clock_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set latency [register_latency $pin]
    if {$latency ne ""} { dict set latencies [get_name [$pin instance]] $latency }
  }
  return $latencies
}

proc gate_latest {gate latencies} {
  set found {}
  foreach name [gate_registers [[$gate findITerm GCLK] getNet]] {
    if {[dict exists $latencies $name]} { lappend found [dict get $latencies $name] }
  }
  if {![llength $found]} { return "" }
  return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

# A gate moved onto the net above loads that net: on a leaf net of 16 sinks
# every ICGx8DC clock pin added made the other registers beneath it about 4 ps
# later, and the old rule then moved the rest of the register file's entry
# gates in two more passes, up to 180 ps late (run c01). So a late gate is
# hung on a buffer of its own beside the buffer above its driver, fed from
# that buffer's input, which skips the driver's stage as the move did. The
# buffer is a small SLVT one, since its input loads the net above: 0.54 fF
# against 2.34 fF for a tree buffer and 5.94 fF for an ICGx8DC clock pin. A
# gate is hung so once, the latest first, at most four on one net, and a buffer
# that brings its registers no earlier is taken out again.
set gate_buffer BUFx4_ASAP7_75t_SL
set late_gate_margin 25
set gate_step 45
set gates_per_net 4
set hung_gates {}
set copies_on_net {}
set gate_copy_index 0
set latencies [clock_latencies]
for {set pass 0} {$pass < 3} {incr pass} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set candidates {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $hung_gates [$gate getName]]} continue
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
    set span [gate_latest $gate $latencies]
    if {$span eq ""} continue
    lassign $span earliest latest
    if {$latest <= $mean + $late_gate_margin || $earliest - $gate_step < $mean - $late_gate_margin} continue
    set driver [[$gate_clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} continue
    set above [[$driver_input getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    set above_input [[$above getInst] findITerm A]
    if {$above_input eq "NULL" || [$above_input getNet] eq "NULL"} continue
    lappend candidates [list $latest $earliest $gate [$above getInst] [$above_input getNet]]
  }
  set hung {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate latest earliest gate above source
    if {[dict exists $copies_on_net [$source getName]] && [dict get $copies_on_net [$source getName]] >= $gates_per_net} continue
    dict incr copies_on_net [$source getName]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] clk_gate_buffer_$gate_copy_index]
    set copy_net [odb::dbNet_create $block clk_gate_leaf_$gate_copy_index]
    incr gate_copy_index
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $copy_net
    lassign [$above getLocation] copy_x copy_y
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    set gate_clock [$gate findITerm CLK]
    set old_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $copy_net
    dict set hung_gates [$gate getName] 1
    lappend hung [list $gate $old_net $copy $copy_net $latest]
    puts [format "cts: %s hung on a buffer beside %s, its registers %.1f to %.1f ps against a mean of %.1f ps" \
      [$gate getName] [$above getName] $earliest $latest $mean]
  }
  if {![llength $hung]} break
  estimate_parasitics -placement
  set latencies [clock_latencies]
  set kept 0
  foreach entry $hung {
    lassign $entry gate old_net copy copy_net latest
    set span [gate_latest $gate $latencies]
    if {$span ne "" && [lindex $span 1] < $latest} {
      incr kept
      continue
    }
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $old_net
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    puts [format "cts: %s back onto %s, its registers came no earlier than %.1f ps" [$gate getName] [$old_net getName] $latest]
  }
  if {$kept < [llength $hung]} {
    estimate_parasitics -placement
    set latencies [clock_latencies]
  }
}

# Late leaves
# Inside a gated branch the tree can still leave single leaves late: at 667 ps
# three leaves of a soft-value gate arrived 47 ps after the mean at SS and
# 44 ps at FF (run g05), past the 5% window. Such a leaf buffer moves one level
# up, onto the input net of the buffer that drives it, when all its registers
# arrive more than the margin after the mean and the earliest stays within the
# margin before it. A leaf driven straight by a clock gate stays.
set late_leaf_margin 25
for {set pass 0} {$pass < 3} {incr pass} {
  set latencies {}
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set latency [register_latency $pin]
    if {$latency ne ""} { dict set latencies [get_name [$pin instance]] $latency }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set moved 0
  foreach leaf [$block getInsts] {
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set leaf_input [$leaf findITerm A]
    set leaf_output [$leaf findITerm Y]
    if {[$leaf_input getNet] eq "NULL" || [$leaf_output getNet] eq "NULL" || [[$leaf_output getNet] getSigType] ne "CLOCK"} continue
    set leaf_latencies {}
    foreach sink [[$leaf_output getNet] getITerms] {
      set name [string map {\\ {}} [[$sink getInst] getName]]
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && [dict exists $latencies $name]} {
        lappend leaf_latencies [dict get $latencies $name]
      }
    }
    if {![llength $leaf_latencies]} continue
    set earliest [tcl::mathfunc::min {*}$leaf_latencies]
    if {$earliest <= $mean + $late_leaf_margin} continue
    set parent [[$leaf_input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    set parent_input [[$parent getInst] findITerm A]
    if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} continue
    set leaf_arrival [register_latency [sta::find_pin [$leaf getName]/A]]
    set parent_arrival [register_latency [sta::find_pin [[$parent getInst] getName]/A]]
    if {$leaf_arrival eq "" || $parent_arrival eq ""} continue
    set step [expr {$leaf_arrival - $parent_arrival}]
    if {$earliest - $step < $mean - $late_leaf_margin} continue
    $leaf_input disconnect
    $leaf_input connect [$parent_input getNet]
    incr moved
    puts [format "cts: leaf %s moved onto %s, its registers from %.1f ps against a mean of %.1f ps, %.1f ps earlier" \
      [$leaf getName] [[$parent_input getNet] getName] $earliest $mean $step]
  }
  if {!$moved} break
  estimate_parasitics -placement
}

# Port register leaves
source [file join [file dirname [info script]] port_leaves.tcl]

# SRAM clock lead
# Two levels are not always enough, since the tree's depth varies over the
# die: one capture SRAM hung so came 12 ps after the registers that feed it at
# FF. A copy whose SRAM leads those registers by less than sram_lead at FF
# moves one level up the tree at a time.
set sram_lead 20.0
set sram_levels_max 3
foreach copy $sram_copies {
  lassign $copy inst buffer
  set clock_pin [sta::find_pin [$inst getName]/clk]
  set launch_pins {}
  foreach pin [get_fanin -to [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]] && ![get_property [$pin instance] is_macro]} { lappend launch_pins $pin }
  }
  if {![llength $launch_pins]} { error "cts: no register feeds [$inst getName]" }
  for {set level 0} {$level <= $sram_levels_max} {incr level} {
    set arrivals [lmap pin $launch_pins { clock_arrival func_ff $pin }]
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival func_ff $clock_pin]}]
    if {$lead >= $sram_lead || $level == $sram_levels_max} break
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [is_gate [$driver getInst]]} break
    set above [[$driver getInst] findITerm A]
    if {$above eq "NULL" || [$above getNet] eq "NULL"} break
    $input disconnect
    $input connect [$above getNet]
    estimate_parasitics -placement
  }
  puts [format "cts: %s leads its %d input registers by %.1f ps at FF, levels moved up: %d" \
    [$inst getName] [llength $launch_pins] $lead $level]
}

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

# Setup repair
# Setup aims 15 ps over zero here and after global routing, since the ECO
# stage recovered no more than 8 ps on extracted wires when it started at
# 6.6 ps (run e02).
detailed_placement
repair_timing -setup -setup_margin 15

# Scan order from the tree
# The chains are ordered against the flip-flops that the setup repair leaves,
# since a resized flip-flop launches its scan link sooner or later.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Hold repair
# SRAM inputs need 50 ps of hold at every corner, which the fast corner's
# short paths into the macros do not give by themselves.
source $::env(HOLD_REPAIR)
detailed_placement
check_placement

# Tree figures
set clock_report [file join $build_dir reports cts_clocks.txt]
source scripts/clock_tree_report.tcl

write_def $build_dir/cts.def
