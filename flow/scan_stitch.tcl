# Scan chains of ubedal_cse, stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 15
set ring_chain 15
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24
set chain_file [file join $build_dir scan chains.txt]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock source of a register
# Walk from the clock pin's net back through buffers, inverters and clock gates
# to a port. An odd number of inverters on the way means a falling-edge
# register, which would need a lockup latch in a chain, so it stops the script.
proc clock_source {net} {
  set inverted 0
  while {1} {
    if {[$net getBTermCount] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan stitch: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || $input eq ""} { set input $iterm }
    }
    if {$input eq ""} { error "scan stitch: no clock input on $master [$inst getName]" }
    if {[string match {INV*} $master] || [string match {CKINV*} $master]} { set inverted [expr {!$inverted}] }
    set net [$input getNet]
  }
}

# Scan flip-flops by clock
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [dict create clk_core {} clk_ring {}]
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  if {[$inst findITerm SI] eq "NULL"} {
    error "scan stitch: [$inst getName] ([$master getName]) is a register without scan"
  }
  set clock_net [$clock_pin getNet]
  if {![dict exists $clock_of_net $clock_net]} {
    dict set clock_of_net $clock_net [clock_source $clock_net]
  }
  lassign [dict get $clock_of_net $clock_net] clock inverted
  if {$inverted || ![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked by [expr {$inverted ? "the falling edge of " : ""}]$clock"
  }
  dict lappend flops $clock $inst
  set enable_pin [$inst findITerm SE]
  if {[$enable_pin getNet] ne $scan_enable} {
    $enable_pin disconnect
    $enable_pin connect $scan_enable
  }
}
puts [format "scan stitch: %d clk_core and %d clk_ring scan flip-flops" \
  [llength [dict get $flops clk_core]] [llength [dict get $flops clk_ring]]]

# Order within a band
# A chain runs east along the lower half of its band and comes back west along
# the upper half, so both of its ends lie at the west edge with the scan pins.
proc band_order {insts} {
  set points [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[inst_center $inst] }]]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 -decreasing [lrange $points $half end]]
  return [lmap point [concat $lower $upper] { lindex $point 0 }]
}

# Synchronizer first stages
# Such a stage must never be the last register of a chain, because scan_out
# would then read a register that may be metastable. The last other register
# of the chain takes the end instead.
proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|_reg|$)} [$inst getName]]
}
proc end_clear_of_synchronizers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $order $index]]} break
  }
  if {$index < 0} { error "scan stitch: a chain holds synchronizer first stages only" }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Core chains
# The clk_core registers are cut into bands of equal count from south to north,
# and the bands go to the chains in the order of their scan_in pins along the
# west edge.
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk_core] { list $inst [lindex [inst_center $inst] 1] }]]
set total [llength $core_flops]
set pin_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend pin_order [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
}
set pin_order [lsort -integer -index 1 $pin_order]
set chains [dict create]
set start 0
set band 0
foreach item $pin_order {
  set chain [lindex $item 0]
  set end [expr {($band + 1) * $total / $core_chains}]
  set members [lmap entry [lrange $core_flops $start [expr {$end - 1}]] { lindex $entry 0 }]
  dict set chains $chain [end_clear_of_synchronizers [band_order $members]]
  set start $end
  incr band
}

# Ring chain
dict set chains $ring_chain [end_clear_of_synchronizers [band_order [dict get $flops clk_ring]]]

# Dangling port logic
# Until now scan_out was driven by constant logic, which goes once the port
# moves to its chain.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

# Stitching
# SDFH has only QN, so every stage inverts. The chain file gives the number of
# inversions, which the shift test allows for.
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $net
    }
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_unloaded $old

  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
  puts $out "chain $chain $clock [llength $order] inversions [llength $order]"
  foreach inst $order { puts $out [string map {\\ {}} [$inst getName]] }
  puts $out ""
  puts [format "scan stitch: chain %2d on %s, %d registers" $chain $clock [llength $order]]
}
close $out

# Chain balance
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend lengths [llength [dict get $chains $chain]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} { error "scan stitch: core chains from $shortest to $longest registers" }

# scan_en buffer tree
# The enable reaches every scan flip-flop and clock gate. Its loads are split
# in halves by location, along the longer side, until a group is small enough
# for one buffer at its centre. The buffers' inputs are grouped the same way
# until the port can drive what is left.
proc split_groups {pins fanout} {
  if {[llength $pins] <= $fanout} { return [list $pins] }
  set points [lmap pin $pins { list $pin {*}[inst_center [$pin getInst]] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]]
}

set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set loads [lmap iterm [$scan_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set inputs {}
  set index 0
  foreach group [split_groups $loads $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $group {
      lassign [inst_center [$pin getInst]] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    lappend inputs [$buffer findITerm A]
    incr index
    incr buffers
  }
  set loads $inputs
  incr level
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

# The enable is held constant in both modes, so repair would take the tree for
# idle buffers.
set_dont_touch [get_cells scan_en_buffer_*]
