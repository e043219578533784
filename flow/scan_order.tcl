# Scan chains of ubedal_cse, ordered again once the clock trees stand
#
# A link QN -> SI holds at FF without a buffer when its launch register is
# slow enough and its capture register is clocked no later than the launch
# register, after the common part of their clock paths is taken out. The
# chains therefore run leaf by leaf through the tree: each leaf by its shortest
# path, the next leaf chosen by scan wire and estimated hold. A link still
# short of hold then takes in a register from a nearby, earlier leaf. The
# chain count, the scan ports and the balance stay as stitched after global
# placement.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_file [file join $build_dir scan chains.txt]
set order_report [file join $build_dir reports scan_order.txt]
set ring_chain 15

# Link model
# A link's hold at FF without a buffer is estimated from its launch register's
# clock-to-output at this point, the distance and the clock risk below. The
# figures were fitted on the routed links of an earlier layout of this block
# (16,000 links, 1.6 ps of scatter): fast launch registers (LVT, SLVT, strong
# drive on a light load) leave 9 to 15 ps, slow ones over 20. A link estimated
# under the target costs as much scan wire as 10 um for each picosecond short.
set hold_target 13.0
set risk_weight 10.0

proc inst_center {inst} {
  global centers
  if {![info exists centers($inst)]} {
    set box [$inst getBBox]
    set centers($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centers($inst)
}

# Early and late arrival of the active edge at a pin, in ps at FF
proc pin_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { error "scan order: no pin $pin_name" }
  with_output_to_variable text [list report_arrival -scene func_ff -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "scan order: no arrival of $clock at $pin_name"
  }
  return [list $early $late]
}

# Earliest arrival at an output pin, either edge, in ps at FF
proc output_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} { error "scan order: no pin $pin_name" }
  with_output_to_variable text [list report_arrival -scene func_ff -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):\\S+ f (\\S+):" $text -> rise fall] || ![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "scan order: no arrival of $clock at $pin_name"
  }
  return [expr {min($rise, $fall)}]
}

# Tree above a clock net
# Each net leads through its driver (buffer, inverter or clock gate) to the net
# above it. The list runs from the net itself up to the port's net, with the
# driver output's early and late arrival for each.
proc tree_path {net clock} {
  global tree_paths
  set key [$net getName]
  if {[info exists tree_paths($key)]} { return $tree_paths($key) }
  if {[$net getBTermCount] > 0} {
    set path [list [list $key 0.0 0.0]]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan order: clock net $key has no driver" }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq "NULL"} { error "scan order: [$inst getName] has no clock input" }
    set arrival [pin_arrival "[$inst getName]/[[$driver getMTerm] getName]" $clock]
    set path [concat [list [list $key {*}$arrival]] [tree_path [$input getNet] $clock]]
  }
  set tree_paths($key) $path
  return $path
}

# Credit of the common clock path between two leaves
# The late-minus-early spread at the deepest net that both paths share comes
# back as common path pessimism removal.
proc common_credit {path_a path_b} {
  set nets_b [lmap entry $path_b { lindex $entry 0 }]
  foreach entry $path_a {
    if {[lindex $entry 0] in $nets_b} { return [expr {[lindex $entry 2] - [lindex $entry 1]}] }
  }
  error "scan order: two leaves without a common clock net"
}

# Hold risk of a link: how much later the capture edge may come than the
# launch edge, after the common path credit
proc link_risk {launch capture} {
  global registers leaf_of leaf_paths
  lassign [dict get $registers $launch] early_launch late_launch
  lassign [dict get $registers $capture] early_capture late_capture
  set credit [common_credit $leaf_paths([dict get $leaf_of $launch]) $leaf_paths([dict get $leaf_of $capture])]
  return [expr {$late_capture - $early_launch - $credit}]
}

proc distance {inst_a inst_b} {
  lassign [inst_center $inst_a] xa ya
  lassign [inst_center $inst_b] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double([[ord::get_db_block] getDefUnits])}]
}

# Estimated hold of a link, and its cost: scan wire plus the weighted shortfall
proc link_hold {launch capture} {
  global registers
  set output [lindex [dict get $registers $launch] 2]
  set base [expr {min(22.0, max(9.0, $output - 15.0))}]
  return [expr {$base + 0.13 * [distance $launch $capture] - [link_risk $launch $capture] + 0.5}]
}

proc link_cost {launch capture} {
  global risk_weight hold_target
  return [expr {[distance $launch $capture] + $risk_weight * max(0.0, $hold_target - [link_hold $launch $capture])}]
}

# Path through a leaf
# It starts at the register that costs least after the previous leaf's last
# one, or at the latest register for the first leaf, goes on to the nearest
# register each time, and is then shortened by reversing stretches of it.
proc leaf_path {members previous} {
  global registers
  if {$previous eq ""} {
    set current [lindex [lsort -real -decreasing -index 1 [lmap inst $members { list $inst [lindex [dict get $registers $inst] 1] }]] 0 0]
  } else {
    set current ""
    foreach inst $members {
      set cost [link_cost $previous $inst]
      if {$current eq "" || $cost < $best} {
        set current $inst
        set best $cost
      }
    }
  }
  set path [list $current]
  set left [lsearch -all -inline -exact -not $members $current]
  while {[llength $left]} {
    set next ""
    foreach inst $left {
      set cost [distance $current $inst]
      if {$next eq "" || $cost < $best} {
        set next $inst
        set best $cost
      }
    }
    lappend path $next
    set left [lsearch -all -inline -exact -not $left $next]
    set current $next
  }

  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [lindex $path [expr {$first - 1}]]
        set head [lindex $path $first]
        set tail [lindex $path $last]
        set gain [expr {[distance $before $head] - [distance $before $tail]}]
        if {$last < $count - 1} {
          set after [lindex $path [expr {$last + 1}]]
          set gain [expr {$gain + [distance $tail $after] - [distance $head $after]}]
        }
        if {$gain > 1e-6} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] [lrange $path [expr {$last + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Order of the leaves
# From the latest leaf onwards, each time into the leaf whose best entry costs
# least. A leaf's box bounds its distance from below, so leaves are tried
# nearest box first and the search stops once no box can beat the best entry.
proc tree_order {by_leaf} {
  global registers
  set boxes [dict create]
  dict for {leaf members} $by_leaf {
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [inst_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    dict set boxes $leaf [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set latest ""
  dict for {leaf members} $by_leaf {
    foreach inst $members {
      set late [lindex [dict get $registers $inst] 1]
      if {$latest eq "" || $late > $latest_late} {
        set latest $leaf
        set latest_late $late
      }
    }
  }
  set order [leaf_path [dict get $by_leaf $latest] ""]
  set left [dict remove $by_leaf $latest]
  set dbu [[ord::get_db_block] getDefUnits]
  while {[dict size $left]} {
    set last [lindex $order end]
    lassign [inst_center $last] x y
    set bounds {}
    dict for {leaf members} $left {
      lassign [dict get $boxes $leaf] x0 y0 x1 y1
      set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      lappend bounds [list $leaf [expr {($dx + $dy) / double($dbu)}]]
    }
    set best ""
    foreach entry [lsort -real -index 1 $bounds] {
      lassign $entry leaf bound
      if {$best ne "" && $bound >= $best_cost} break
      foreach inst [dict get $left $leaf] {
        set cost [link_cost $last $inst]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
    }
    lappend order {*}[leaf_path [dict get $left $best] $last]
    set left [dict remove $left $best]
  }
  return $order
}

# Synchronizer first stages never end a chain, because scan_out would then
# read a register that may be metastable.
proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|_reg|$)} [$inst getName]]
}
proc end_clear_of_synchronizers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $order $index]]} break
  }
  if {$index < 0} { error "scan order: a chain holds synchronizer first stages only" }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Chains as stitched
# Each chain is traced from its scan_in port, through any repair buffers and
# inverters, from SI to SI until the scan_out port.
proc next_link {net chain} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found port }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  if {[llength $found] != 1} { error "scan order: chain $chain forks or ends after [$net getName] ($found)" }
  return [lindex $found 0]
}

set chains_before [dict create]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set clock_of($chain) [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set inst [next_link $net $chain]] ne "port"} {
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan order: [$inst getName] of chain $chain drives nothing" }
  }
  dict set chains_before $chain $order
}

proc scan_wire {chains} {
  set total 0.0
  dict for {chain order} $chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
      set total [expr {$total + [distance [lindex $order [expr {$index - 1}]] [lindex $order $index]]}]
    }
  }
  return $total
}

# Chain ends
# The head of a chain is the net at its first register's SI, which comes from
# the scan_in port, and its tail is the input of the scan_out port buffer.
set heads [dict create]
set tails [dict create]
dict for {chain order} $chains_before {
  dict set heads $chain [[[lindex $order 0] findITerm SI] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {$tail eq "" || $tail eq "NULL"} { error "scan order: scan_out\[$chain\] has no port buffer" }
  dict set tails $chain $tail
}

# Registers, leaves and arrivals
set registers [dict create]
set leaf_of [dict create]
set members_of [dict create]
array set tree_paths {}
array set leaf_paths {}
dict for {chain order} $chains_before {
  foreach inst $order {
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf [$clock_net getName]
    lassign [pin_arrival "[$inst getName]/CLK" $clock_of($chain)] early late
    dict set registers $inst [list $early $late [expr {[output_arrival "[$inst getName]/QN" $clock_of($chain)] - $early}]]
    dict set leaf_of $inst $leaf
    dict lappend members_of $clock_of($chain) $leaf $inst
    if {![info exists leaf_paths($leaf)]} { set leaf_paths($leaf) [tree_path $clock_net $clock_of($chain)] }
  }
}

# New order of each clock's registers
set chains_after [dict create]
foreach clock {clk_core clk_ring} {
  set by_leaf [dict create]
  foreach {leaf inst} [dict get $members_of $clock] { dict lappend by_leaf $leaf $inst }
  set order [tree_order $by_leaf]
  puts [format "scan order: %s, %d registers on %d leaves" $clock [llength $order] [dict size $by_leaf]]

  if {$clock eq "clk_ring"} {
    dict set chains_after $ring_chain [end_clear_of_synchronizers $order]
    continue
  }

  # Cut into the core chains, each taking the scan ports of the band whose
  # registers it mostly holds, so that the ports keep their places.
  set count [expr {[dict size $chains_before] - 1}]
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set start [expr {$piece * [llength $order] / $count}]
    set end [expr {($piece + 1) * [llength $order] / $count - 1}]
    set members [lrange $order $start $end]
    set y 0
    foreach inst $members { set y [expr {$y + [lindex [inst_center $inst] 1]}] }
    lappend pieces [list [expr {$y / [llength $members]}] $members]
  }
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
  }
  foreach port [lsort -integer -index 1 $ports] piece [lsort -real -index 0 $pieces] {
    dict set chains_after [lindex $port 0] [end_clear_of_synchronizers [lindex $piece 1]]
  }
}

# Short links
# A link still estimated under the repair margin, mostly one launched by a fast
# register inside a leaf, takes in a register of the same chain from within
# 10 um whose clock comes early enough, where the three links so changed end
# with fewer short ones.
proc short_link {launch capture} {
  global repair_margin
  return [expr {[link_hold $launch $capture] < $repair_margin}]
}
set repair_margin 12.5
set moved_in 0
dict for {chain order} $chains_after {
  set cells [dict create]
  foreach inst $order {
    lassign [inst_center $inst] x y
    dict lappend cells [list [expr {int($x / (10.0 * $dbu))}] [expr {int($y / (10.0 * $dbu))}]] $inst
  }
  for {set index 1} {$index < [llength $order] - 1} {incr index} {
    set launch [lindex $order [expr {$index - 1}]]
    set capture [lindex $order $index]
    if {![short_link $launch $capture]} continue
    lassign [inst_center $launch] x y
    set column [expr {int($x / (10.0 * $dbu))}]
    set row [expr {int($y / (10.0 * $dbu))}]
    set best ""
    set best_gain 0
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$column + $i}] [expr {$row + $j}]]
        if {![dict exists $cells $key]} continue
        foreach candidate [dict get $cells $key] {
          set at [lsearch -exact $order $candidate]
          if {$at <= 0 || $at >= [llength $order] - 1 || abs($at - $index) <= 1} continue
          set before [lindex $order [expr {$at - 1}]]
          set after [lindex $order [expr {$at + 1}]]
          set short_before [expr {1 + [short_link $before $candidate] + [short_link $candidate $after]}]
          set short_after [expr {[short_link $launch $candidate] + [short_link $candidate $capture] + [short_link $before $after]}]
          set wire [expr {[distance $launch $candidate] + [distance $candidate $capture] + [distance $before $after]
            - [distance $launch $capture] - [distance $before $candidate] - [distance $candidate $after]}]
          set gain [expr {$risk_weight * 2.0 * ($short_before - $short_after) - $wire}]
          if {$short_after < $short_before && $gain > $best_gain} {
            set best $candidate
            set best_gain $gain
          }
        }
      }
    }
    if {$best eq ""} continue
    set order [lsearch -all -inline -exact -not $order $best]
    set index [lsearch -exact $order $launch]
    set order [linsert $order [expr {$index + 1}] $best]
    incr moved_in
  }
  dict set chains_after $chain [end_clear_of_synchronizers $order]
}

# Stitching
# Every SI and every scan_out buffer input is taken off first, then the links
# are made again. Repair buffers that only served the old links go.
set feeders {}
dict for {chain order} $chains_before {
  [[dict get $tails $chain] getInst] setDoNotTouch 0
  foreach pin [concat [lmap inst $order { $inst findITerm SI }] [list [dict get $tails $chain]]] {
    set net [$pin getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
      lappend feeders $inst
      set net [[$inst findITerm A] getNet]
    }
    $pin disconnect
  }
}
dict for {chain order} $chains_after {
  set net [dict get $heads $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $net
    }
  }
  [dict get $tails $chain] connect $net
  [[dict get $tails $chain] getInst] setDoNotTouch 1
}

set removed 0
set pass 1
set feeders [lsort -unique $feeders]
set gone {}
while {$pass} {
  set pass 0
  foreach inst $feeders {
    if {[lsearch -exact $gone $inst] >= 0} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [$net getBTermCount]
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    lappend gone $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set pass 1
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} { odb::dbNet_destroy $net }
}

# Chain file and report
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains_after] {
  puts $channel "chain $chain $clock_of($chain) [llength $order] inversions [llength $order]"
  foreach inst $order { puts $channel [string map {\\ {}} [$inst getName]] }
  puts $channel ""
}
close $channel

set lengths [lmap chain [lsort -integer [dict keys $chains_after]] { llength [dict get $chains_after $chain] }]
set core_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
  error "scan order: core chains from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] registers"
}

set short 0
set links 0
set leaf_changes 0
dict for {chain order} $chains_after {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set launch [lindex $order [expr {$index - 1}]]
    set capture [lindex $order $index]
    incr links
    if {[dict get $leaf_of $launch] ne [dict get $leaf_of $capture]} { incr leaf_changes }
    if {[short_link $launch $capture]} { incr short }
  }
}
file mkdir [file dirname $order_report]
set channel [open $order_report w]
foreach line [list \
  [format "chains %s" $lengths] \
  [format "links %d, %d between leaves, %d estimated under %.1f ps of hold, %d registers moved in" $links $leaf_changes $short $repair_margin $moved_in] \
  [format "scan wire %.0f um, stitched order %.0f um" [scan_wire $chains_after] [scan_wire $chains_before]] \
  [format "buffers removed %d" $removed]] {
  puts $channel $line
  puts "scan order: $line"
}
close $channel
