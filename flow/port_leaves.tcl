# Earlier clock leaves for the port registers, once the tree stands

set block [ord::get_db_block]

# Target arrival
# With a minimum input delay of 0 against the mean register, the hold slack of
# an input-port register at FF is
#
#   port-to-D delay - (register arrival - reference arrival) - hold time - 10 ps
#
# and the repair that follows keeps a margin of 12 ps on top. The port buffer
# and its wire give 11 to 30 ps, and the early and late derates alone put about
# 15 ps between two registers that share the mean arrival, so these registers
# miss hold by up to 55 ps before the margin. The port skew limit allows 5% of
# the period from the mean at SS (33.35 ps at 667 ps). Less 3 ps kept in hand
# and 1 ps for legalization and repair that leaves about 29 ps, about 17 ps at
# FF, which closes none of the larger misses. The target is therefore as early
# as the window allows, as far as the paths that the register launches can give
# up the same shift.
set port_window [expr {0.05 * $::env(CORE_PERIOD) - 4.0}]
set hold_margin 12.0
set group_limit 24

proc clock_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2}]
}

# Worst hold slack at FF, or setup slack at SS, of a pin
proc pin_slack {pin {side hold}} {
  set scene [expr {$side eq "hold" ? "func_ff" : "func_ss"}]
  set pattern [expr {$side eq "hold" ? {[rf] (-?[0-9.]+):} : {[rf] [-0-9.]+:(-?[0-9.]+)}}]
  with_output_to_variable text [list report_slack -scene $scene -digits 3 $pin]
  set worst ""
  foreach {match value} [regexp -all -inline $pattern $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers whose D pin a net reaches through buffers and inverters alone,
# and with macros, the macro pins it reaches so
proc reached_registers {net {macros 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[reached_registers $output $macros] }
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$macros && [[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# Output port that a net reaches through buffers and inverters alone
proc reached_output {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set bterm [reached_output $output]
    if {$bterm ne ""} { return $bterm }
  }
  return ""
}

proc register_output {inst} {
  foreach name {Q QN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Clock sinks below a net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[clock_sinks [$output getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Clock arrivals of the rising-edge registers, midway between early and late
# as sign-off takes them. Macros and clock gates stay out of the mean.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {1 in [lmap output [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $output }]} continue
    foreach scene {func_ss func_ff} {
      set arrival [clock_arrival $scene $pin]
      if {$arrival ne ""} { dict set arrivals $scene [get_full_name $pin] $arrival }
    }
  }
  foreach scene {func_ss func_ff} {
    set values [dict values [dict get $arrivals $scene]]
    dict set arrivals mean_$scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $arrivals
}

proc arrival_of {arrivals scene inst} {
  return [dict get $arrivals $scene [get_full_name [pin_of [$inst findITerm CLK]]]]
}

proc offsets {arrivals scene members} {
  set mean [dict get $arrivals mean_$scene]
  return [lmap inst $members { expr {[arrival_of $arrivals $scene $inst] - $mean} }]
}

set arrivals [register_arrivals]

# Input-port registers
# A register counts when its D pin is reached from the output of an input
# port's buffer through buffers and inverters alone.
set port_registers {}
foreach inst [$block getInsts] {
  if {![string match port_buffer* [$inst getName]]} continue
  set port_net [[$inst findITerm A] getNet]
  if {$port_net eq "NULL" || [$port_net getBTermCount] == 0} continue
  if {[[lindex [$port_net getBTerms] 0] getIoType] ne "INPUT"} continue
  foreach register [reached_registers [[$inst findITerm Y] getNet]] {
    if {![catch {arrival_of $arrivals func_ss $register}]} { lappend port_registers $register }
  }
}

# Hold at the input-port registers
# Those that already meet the hold margin stay where they are.
set port_slacks {}
set inputs {}
foreach register $port_registers {
  set slack [pin_slack [pin_of [$register findITerm D]]]
  dict set port_slacks $register $slack
  if {$slack ne "" && $slack < $hold_margin} { dict set inputs $register $slack }
}
if {![llength [lmap slack [dict values $port_slacks] { expr {$slack eq "" ? [continue] : $slack} }]]} {
  error "port leaves: no hold slack read at [llength $port_registers] input-port registers"
}

# Stage 2 registers
# A register that takes its D from an input-port register through buffers
# alone and drives an output port the same way may move as well. For the
# pass-through the three checks (input to stage 1, stage 1 to stage 2, stage 2
# to output) add up to the same sum whatever the clocks do, so stage 2 moves
# where its output check can spare what stage 1 takes from it.
set movable {}
foreach register [dict keys $inputs] {
  set output [register_output $register]
  if {$output eq "NULL"} continue
  foreach next [reached_registers $output] {
    if {[dict exists $port_slacks $next] || [catch {arrival_of $arrivals func_ss $next}]} continue
    set next_output [register_output $next]
    if {$next_output ne "NULL" && [reached_output $next_output] ne ""} { dict set movable $next 1 }
  }
}
puts [format "port leaves: %d input-port registers, %d under %.0f ps of hold at FF, %d stage 2 registers at output ports" \
  [llength $port_registers] [dict size $inputs] $hold_margin [dict size $movable]]
lappend port_registers {*}[dict keys $movable]

# Hold around the registers that may move
# For each one, the hold slack at FF in both modes of its own D and SI pins,
# and of every endpoint that it launches to within 40 ps of the margin. A
# register clocked x ps earlier gains x at its own pins and loses x at the
# endpoints that it launches to; where such an endpoint belongs to a register
# that moves as well, that one's shift comes back. An endpoint may be listed
# from several launches, and its worst entry counts.
proc endpoint_slacks {args} {
  set found {}
  set reach [expr {[llength $args] ? $::hold_margin + 40 : $::hold_margin}]
  foreach scene {func_ff shift_ff} {
    with_output_to_variable text [list report_checks {*}$args -path_delay min -scenes $scene -format end \
      -slack_max $reach -group_path_count 100000 -endpoint_path_count 1]
    foreach {line endpoint slack} [regexp -all -inline -line {^(\S+)\s.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
      if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} { dict set found $endpoint $slack }
    }
  }
  return $found
}

# Hold that the repair must find over the whole design, in ps at FF
proc hold_deficit {} {
  set total 0.0
  dict for {endpoint slack} [endpoint_slacks] { set total [expr {$total + max(0.0, $::hold_margin - $slack)}] }
  return $total
}
set deficit_before [hold_deficit]

set entries {}
set owners {}
set touching {}
proc note_register {register} {
  global entries owners touching
  set pins {}
  foreach name {D SI} {
    set iterm [$register findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [pin_of $iterm] }
  }
  dict for {endpoint slack} [endpoint_slacks -to $pins] {
    dict lappend entries $endpoint [list "" $slack]
    dict set owners $endpoint $register
    dict lappend touching $register $endpoint
  }
  dict for {endpoint slack} [endpoint_slacks -from [pin_of [$register findITerm CLK]]] {
    dict lappend entries $endpoint [list $register $slack]
    dict lappend touching $register $endpoint
  }
}

# Hold that the repair must still find at an endpoint, in ps at FF, with the
# shifts that are set
proc endpoint_deficit {endpoint} {
  global entries owners shifts hold_margin
  set back [expr {[dict exists $owners $endpoint] && [dict exists $shifts [dict get $owners $endpoint]] ? [dict get $shifts [dict get $owners $endpoint]] : 0.0}]
  set worst ""
  foreach entry [dict get $entries $endpoint] {
    lassign $entry launch slack
    set lost [expr {$launch ne "" && [dict exists $shifts $launch] ? [dict get $shifts $launch] : 0.0}]
    set value [expr {$slack - $lost + $back}]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return [expr {max(0.0, $hold_margin - $worst)}]
}

proc group_cost {members shift} {
  global shifts touching
  set saved {}
  set endpoints {}
  foreach inst $members {
    dict set saved $inst [expr {[dict exists $shifts $inst] ? [dict get $shifts $inst] : 0.0}]
    dict set shifts $inst $shift
    if {[dict exists $touching $inst]} { lappend endpoints {*}[dict get $touching $inst] }
  }
  set cost 0.0
  foreach endpoint [lsort -unique $endpoints] { set cost [expr {$cost + [endpoint_deficit $endpoint]}] }
  dict for {inst shift} $saved { dict set shifts $inst $shift }
  return $cost
}

# Hang points
# Every net of the tree that a buffer drives and that feeds further buffers or
# clock gates, with its arrival at SS and FF, the places of its pins and the
# clock gate above it, if any. A group may only hang below its own gate. A net
# that feeds the leaf copy of an SRAM clock is left out, because a later SRAM
# clock costs hold at the SRAM inputs.
set hang_points {}
set net_domains {}
proc collect_points {net domain} {
  global hang_points net_domains
  dict set net_domains [$net getName] $domain
  set sinks {}
  set internal 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      incr internal
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { collect_points $output [$inst getName] }
    } elseif {[is_clock_buffer $inst]} {
      incr internal
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      collect_points $output $domain
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {[info exists macro] || !$internal || $driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} return
  set pin [pin_of [lindex $sinks 0]]
  lappend hang_points [list $net $domain [clock_arrival func_ss $pin] [clock_arrival func_ff $pin] \
    [lmap iterm [$net getITerms] { inst_center [$iterm getInst] }]]
}
collect_points [[$block findBTerm clk_core] getNet] ""

# Options of a group
# Option 0 leaves it where it is. The others are the hang points below the same
# gate within reach of the group's centre, each with the shift that its
# measured arrival gives against the group's present hang point. A moved clock
# gate is one small load, so it may look twice as far.
set reach [expr {30 * [$block getDefUnits]}]
set gate_reach [expr {60 * [$block getDefUnits]}]
proc group_options {here domain center {reach ""}} {
  global hang_points
  if {$reach eq ""} { set reach $::reach }
  lassign $here here_ss here_ff
  set options {}
  foreach point $hang_points {
    lassign $point net point_domain point_ss point_ff places
    if {$point_domain ne $domain || $point_ss >= $here_ss} continue
    set nearest ""
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - [lindex $center 0]) + abs([lindex $place 1] - [lindex $center 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} continue
    lappend options [list $net [expr {$here_ss - $point_ss}] [expr {$here_ff - $point_ff}]]
  }
  return [lsort -real -decreasing -index 1 $options]
}

proc group_center {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [inst_center $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]]
}

# Gated groups
# The port registers behind a clock gate sit two buffers below it, and the
# gate cannot drive leaf buffers of its own without slowing them all. Where
# every register under a gate is an input-port register and some miss the
# margin, the gate itself moves to an earlier net, as long as its enable
# keeps its setup at SS.
set groups {}
set gated {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set clock [$inst findITerm CLK]
  set output [$inst findITerm GCLK]
  if {[$clock getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  set members [clock_sinks [$output getNet]]
  if {![llength $members]} continue
  set ours 1
  set short 0
  foreach member $members {
    if {![dict exists $port_slacks $member]} { set ours 0; break }
    if {[dict exists $inputs $member]} { incr short }
  }
  if {!$ours || !$short} continue
  set net [$clock getNet]
  set here [list [clock_arrival func_ss [pin_of $clock]] [clock_arrival func_ff [pin_of $clock]]]
  set enable [pin_slack [pin_of [$inst findITerm ENA]] setup]
  set options {}
  foreach option [group_options $here [dict get $net_domains [$net getName]] [inst_center $inst] $gate_reach] {
    if {$enable eq "" || [lindex $option 1] <= $enable} { lappend options $option }
  }
  lappend groups [dict create kind gate role input leaves [list $net] gate $inst members $members \
    options [linsert $options 0 [list $net 0.0 0.0]] choice 0 buffer "" cap "" error_ss 0.0 error_ff 0.0]
  foreach member $members { dict set gated $member 1 }
}

# Leaf groups
# The other registers of one leaf and one role form a group, halved along its
# longer side until it holds no more than group_limit. Small groups of
# neighbouring leaves that arrive within 5 ps of each other are then merged,
# so that they share one new load. A group gets a leaf buffer of its own, so
# its shift counts from the input of the leaf buffers that it leaves.
proc split_group {members limit} {
  if {[llength $members] <= $limit} { return [list $members] }
  set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_group [lrange $sorted $half end] $limit]]
}

set by_leaf {}
foreach register [dict keys $inputs] {
  if {[dict exists $gated $register]} continue
  dict lappend by_leaf [list [[$register findITerm CLK] getNet] input] $register
}
foreach register [dict keys $movable] {
  dict lappend by_leaf [list [[$register findITerm CLK] getNet] output] $register
}

set pieces {}
dict for {key members} $by_leaf {
  lassign $key leaf role
  if {![dict exists $net_domains [$leaf getName]]} continue
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  set input [pin_of [[$driver getInst] findITerm A]]
  set here [list [clock_arrival func_ss $input] [clock_arrival func_ff $input]]
  foreach part [split_group $members $group_limit] {
    lappend pieces [dict create role $role domain [dict get $net_domains [$leaf getName]] leaves [list $leaf] \
      members $part here $here]
  }
}

set merge_reach [expr {20 * [$block getDefUnits]}]
proc piece_offset {piece} {
  global arrivals
  set values [offsets $arrivals func_ss [dict get $piece members]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
while {1} {
  set best ""
  for {set first 0} {$first < [llength $pieces]} {incr first} {
    set one [lindex $pieces $first]
    for {set second [expr {$first + 1}]} {$second < [llength $pieces]} {incr second} {
      set two [lindex $pieces $second]
      if {[dict get $one role] ne [dict get $two role] || [dict get $one domain] ne [dict get $two domain]} continue
      if {[llength [dict get $one members]] + [llength [dict get $two members]] > $group_limit} continue
      if {abs([piece_offset $one] - [piece_offset $two]) > 5.0} continue
      lassign [group_center [dict get $one members]] x1 y1
      lassign [group_center [dict get $two members]] x2 y2
      set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$distance > $merge_reach || ($best ne "" && $distance >= [lindex $best 0])} continue
      set best [list $distance $first $second]
    }
  }
  if {$best eq ""} break
  lassign $best distance first second
  set one [lindex $pieces $first]
  set two [lindex $pieces $second]
  set count_one [llength [dict get $one members]]
  set count_two [llength [dict get $two members]]
  set here {}
  foreach a [dict get $one here] b [dict get $two here] {
    lappend here [expr {($a * $count_one + $b * $count_two) / ($count_one + $count_two)}]
  }
  set merged [dict create role [dict get $one role] domain [dict get $one domain] \
    leaves [lsort -unique [concat [dict get $one leaves] [dict get $two leaves]]] \
    members [concat [dict get $one members] [dict get $two members]] here $here]
  set pieces [lreplace [lreplace $pieces $second $second] $first $first $merged]
}

foreach piece $pieces {
  set members [dict get $piece members]
  set options [group_options [dict get $piece here] [dict get $piece domain] [group_center $members]]
  set homes {}
  foreach inst $members { dict set homes $inst [[$inst findITerm CLK] getNet] }
  lappend groups [dict create kind leaf role [dict get $piece role] leaves [dict get $piece leaves] \
    members $members homes $homes options [linsert $options 0 [list [lindex [dict get $piece leaves] 0] 0.0 0.0]] \
    choice 0 buffer "" cap "" error_ss 0.0 error_ff 0.0]
}

set groups [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $a members]] - [llength [dict get $b members]]}
}}} $groups]

# Hold around every member
set shifts {}
set taken {}
foreach group $groups {
  foreach inst [dict get $group members] { note_register $inst }
}

# Choices
# An option's shift is its measured one plus the group's own error from the
# last time it was hung. An option is allowed while it keeps every register of
# the group inside the window with 2 ps to spare, and while its net takes no
# other new load, since each one slows its net by 1 to 3 ps and with it every
# register below. Groups are chosen in turn, twice over, each against the
# shifts of the others. Of two options that cost about the same, the smaller
# shift is taken.
set estimate_guard 2.0
set least_shift 5.0
proc shift_of {group option} {
  lassign [lindex [dict get $group options] $option] net shift_ss shift_ff
  if {$option == 0} { return {0.0 0.0} }
  return [list [expr {$shift_ss + [dict get $group error_ss]}] [expr {$shift_ff + [dict get $group error_ff]}]]
}

proc allowed {group option} {
  global port_window estimate_guard arrivals least_shift taken
  if {$option == 0} { return 1 }
  set net [lindex [dict get $group options] $option 0]
  lassign [shift_of $group $option] shift_ss
  if {[lindex [dict get $group options] $option 1] < $least_shift} { return 0 }
  if {[dict exists $taken $net]} { return 0 }
  set cap [dict get $group cap]
  if {$cap ne "" && [lindex [dict get $group options] $option 1] >= $cap} { return 0 }
  set earliest [tcl::mathfunc::min {*}[offsets $arrivals func_ss [dict get $group members]]]
  return [expr {$earliest - $shift_ss >= $estimate_guard - $port_window}]
}

proc choose {group} {
  set options [dict get $group options]
  set values {}
  for {set option 0} {$option < [llength $options]} {incr option} {
    if {![allowed $group $option]} continue
    dict set values $option [group_cost [dict get $group members] [lindex [shift_of $group $option] 1]]
  }
  set best [tcl::mathfunc::min {*}[dict values $values]]
  set choice ""
  dict for {option value} $values {
    if {$value > $best + 0.5} continue
    if {$choice eq "" || [lindex [shift_of $group $option] 0] < [lindex [shift_of $group $choice] 0]} { set choice $option }
  }
  return $choice
}

proc choose_all {} {
  global groups shifts taken
  set before [lmap group $groups { dict get $group choice }]
  for {set round 0} {$round < 2} {incr round} {
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set current [dict get $group choice]
      if {$current > 0} { dict unset taken [lindex [dict get $group options] $current 0] }
      set choice [choose $group]
      dict set group choice $choice
      if {$choice > 0} { dict set taken [lindex [dict get $group options] $choice 0] 1 }
      foreach inst [dict get $group members] { dict set shifts $inst [lindex [shift_of $group $choice] 1] }
      lset groups $index $group
    }
  }
  set changed {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {[dict get [lindex $groups $index] choice] != [lindex $before $index]} { lappend changed $index }
  }
  return $changed
}

# Hanging a group
# A gate is moved by its clock pin. A group that is one whole leaf takes its
# leaf buffer along; any other gets a copy of the leaf buffer at its centre,
# which detailed placement then legalizes.
proc hang_group {index} {
  global groups block
  set group [lindex $groups $index]
  set target [lindex [dict get $group options] [dict get $group choice] 0]
  set leaf [lindex [dict get $group leaves] 0]
  set members [dict get $group members]

  if {[dict get $group kind] eq "gate"} {
    set pin [[dict get $group gate] findITerm CLK]
    $pin disconnect
    $pin connect $target
    return
  }

  # Back to the leaves
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set buffer [dict get $group buffer]
  if {$buffer eq $leaf_driver} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [dict get $group parent]
  } elseif {$buffer ne ""} {
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect [dict get $group homes $inst]
    }
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  dict set group buffer ""
  if {[dict get $group choice] == 0} {
    lset groups $index $group
    return
  }

  # Whole leaf
  set sinks [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength [dict get $group leaves]] == 1 && [llength $sinks] == [llength $members]} {
    dict set group parent [[$leaf_driver findITerm A] getNet]
    [$leaf_driver findITerm A] disconnect
    [$leaf_driver findITerm A] connect $target
    dict set group buffer $leaf_driver
    lset groups $index $group
    return
  }

  # Copy of the leaf buffer
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clk_port_buffer_$index]
  set net [odb::dbNet_create $block clk_port_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation {*}[group_center $members]
  $buffer setPlacementStatus PLACED
  dict set group buffer $buffer
  lset groups $index $group
}

choose_all
for {set index 0} {$index < [llength $groups]} {incr index} {
  if {[dict get [lindex $groups $index] choice] > 0} { hang_group $index }
}
estimate_parasitics -placement

proc span {values} {
  return [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Measured window
# After each hanging the tree is measured. A moved group keeps the error of
# its estimate for the next choice, and one that lands outside the window at
# SS may only take a smaller shift from then on. Groups that still land
# outside after the last pass go back to their leaves.
set passes 4
for {set pass 1} {$pass <= $passes} {incr pass} {
  set after [register_arrivals]
  set outside {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set choice [dict get $group choice]
    if {$choice == 0} continue
    set members [dict get $group members]
    foreach scene {func_ss func_ff} side {error_ss error_ff} column {1 2} {
      set moved [expr {[tcl::mathop::+ {*}[offsets $arrivals $scene $members]] - [tcl::mathop::+ {*}[offsets $after $scene $members]]}]
      dict set group $side [expr {$moved / [llength $members] - [lindex [dict get $group options] $choice $column]}]
    }
    set now [offsets $after func_ss $members]
    if {[tcl::mathfunc::min {*}$now] < -$port_window || [tcl::mathfunc::max {*}$now] > $port_window} {
      dict set group cap [lindex [dict get $group options] $choice 1]
      lappend outside $index
    }
    lset groups $index $group
  }
  if {$pass == $passes} {
    foreach index $outside {
      lset groups $index [dict replace [lindex $groups $index] choice 0]
      hang_group $index
    }
    set changed $outside
  } else {
    set changed [choose_all]
    foreach index $changed { hang_group $index }
  }
  puts "port leaves: pass $pass, [llength $outside] groups outside the window, [llength $changed] hung again"
  if {![llength $changed]} break
  estimate_parasitics -placement
}

if {[llength $changed]} { set after [register_arrivals] }

# Report
# Clock slew at the moved registers is read at SS, where the tree is built to
# its limit.
proc clock_slew {inst} {
  with_output_to_variable text [list report_slews -scenes func_ss -digits 2 [pin_of [$inst findITerm CLK]]]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} { error "port leaves: no clock slew at [$inst getName]" }
  return [expr {max($rise, $fall)}]
}

set moved 0
set moved_groups 0
set buffers 0
set worst_slew 0.0
foreach group $groups {
  set members [dict get $group members]
  set option [lindex [dict get $group options] [dict get $group choice]]
  if {[dict get $group choice] > 0} {
    foreach inst $members { set worst_slew [expr {max($worst_slew, [clock_slew $inst])}] }
    incr moved [llength $members]
    incr moved_groups
    if {[dict get $group kind] eq "leaf" && [string match clk_port_buffer_* [[dict get $group buffer] getName]]} { incr buffers }
  }
  set from [expr {[dict get $group kind] eq "gate" ? "gate [[dict get $group gate] getName]" : "leaf [join [lmap net [dict get $group leaves] { $net getName }] {, }]"}]
  puts [format "port leaves: %-6s %3d registers (%s) from %s on %s: SS %s -> %s ps, FF %s -> %s ps" \
    [dict get $group role] [llength $members] [[lindex $members 0] getName] $from [[lindex $option 0] getName] \
    [span [offsets $arrivals func_ss $members]] [span [offsets $after func_ss $members]] \
    [span [offsets $arrivals func_ff $members]] [span [offsets $after func_ff $members]]]
}
set worst_ss [tcl::mathfunc::max {*}[lmap value [offsets $after func_ss $port_registers] { expr {abs($value)} }]]
set worst_ff [tcl::mathfunc::max {*}[lmap value [offsets $after func_ff $port_registers] { expr {abs($value)} }]]
puts [format "port leaves: %d registers moved in %d of %d groups, %d new leaf buffers, clock slew at them up to %.1f ps at SS; %d port registers within %.1f ps of the mean at SS (%.1f ps) and %.1f ps at FF (%.1f ps); hold to find under the margin %.0f ps before, %.0f ps after" \
  $moved $moved_groups [llength $groups] $buffers $worst_slew [llength $port_registers] \
  $worst_ss [dict get $after mean_func_ss] $worst_ff [dict get $after mean_func_ff] $deficit_before [hold_deficit]]
