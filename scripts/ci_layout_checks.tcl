# Layout checks of the routed ubedal_cse for continuous integration

source flow/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set layout [setting CI_LAYOUT_DEF $build_dir/final/$design.def]
set constraints [setting CI_CONSTRAINTS constraints]
set drc_report [setting CI_ROUTE_DRC $build_dir/reports/eco_drc.rpt]
set pending_file [setting CI_PENDING signoff/pending]
# The flow closes the layout at the grade in the environment, the 1.5 GHz one
# by default, whose configuration is named ubedal_cse-1500.
set configuration [setting CI_CONFIGURATION [expr {$::env(CORE_PERIOD) == 741 ? $design : "$design-1500"}]]
set failures 0

proc result {name count text} {
  global failures
  if {$count == 0} {
    puts "ci_layout: PASS $name: $text"
  } else {
    puts "ci_layout: FAIL $name: $text"
    incr failures
  }
}

proc show {lines {limit 10}} {
  foreach line [lrange $lines 0 [expr {$limit - 1}]] { puts "  $line" }
  if {[llength $lines] > $limit} { puts "  ... and [expr {[llength $lines] - $limit}] more" }
}

# Open items
# A router violation or a negative slack may stand when signoff/pending lists
# it under the key that sign-off gives the same miss.
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key ne "" && ![string match "#*" $key]} { lappend pending $key }
  }
  close $channel
}

proc listed {item} {
  foreach key $::pending {
    if {[string match $key $item]} { return 1 }
  }
  return 0
}

read_def $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macros
# A pin off the routing tracks of its layer leaves the router no clean access,
# so every macro pin centre must lie on a track.
proc on_track {layer axis position} {
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if {$tracks eq "NULL"} { return 0 }
  set patterns [expr {$axis eq "y" ? [$tracks getNumGridPatternsY] : [$tracks getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$axis eq "y" ? [$tracks getGridPatternY $index] : [$tracks getGridPatternX $index]}] origin count step
    set offset [expr {$position - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} { return 1 }
  }
  return 0
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set standard_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend standard_cells $inst }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults [format "%s is off the manufacturing grid at %.3f %.3f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {![on_track $layer y [expr {([$pin yMin] + [$pin yMax]) / 2}]]} { incr off_track }
    } elseif {![on_track $layer x [expr {([$pin xMin] + [$pin xMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track} { lappend faults "$name has $off_track pins off the routing tracks" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [[lindex $macros $j] getName]"
    }
  }
  set covered 0
  foreach cell $standard_cells {
    set b [$cell getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr covered }
  }
  if {$covered} { lappend faults "$covered cells lie on [$first getName]" }
}
result macros [llength $faults] "[llength $faults] faults in [llength $macros] macros"
show $faults

# Supply pins
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
}
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "[$net getName]: $message"
  }
}
result supply [llength $faults] "[llength $faults] unconnected supply pins or broken grids on [llength $supplies] supply nets"
show $faults

# Routed nets
set faults {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals > 1 && [$net getWire] eq "NULL"} { lappend faults [$net getName] }
}
result routed [llength $faults] "[llength $faults] nets with two or more pins have no wires"
show $faults

# Router violations
# The report is rewritten by each detailed routing pass, so it holds the
# markers left by the last one.
if {![file exists $drc_report]} {
  result drc 1 "no router report $drc_report"
} else {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline {violation type: ([^\n]*)\n[^\n]*\n[^\n]* on Layer (\S+)} $text]
  set faults {}
  set listed {}
  set unread [expr {[regexp -all {violation type:} $text] - [llength $markers] / 3}]
  if {$unread} { lappend faults "$unread markers in a form that this check cannot read" }
  foreach {- type layer} $markers {
    set item "$design:routing:rules/$type/$layer"
    if {[listed $item]} { lappend listed $item } else { lappend faults $item }
  }
  result drc [llength $faults] "[llength $faults] router violations in $drc_report not listed in $pending_file, [llength $listed] listed"
  show [concat $faults $listed]
}

# Constraints
# Names that match nothing give a warning and an empty list, and the command
# then does nothing, so those warnings are counted. Library and scene notes
# printed while the modes are set up are not.
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
    lappend libraries($corner) $platform/lib/NLDM/$macro.lib
  }
}
foreach file [lrange $libraries(FF) 0 end-4] { read_liberty $file }

set ::clock_tree_built 1
set faults {}
foreach mode {func shift} {
  utl::redirectStringBegin
  set status [catch {read_sdc -mode $mode $constraints/$mode.sdc} message]
  set text [utl::redirectStringEnd]
  if {$status} { lappend faults "$mode: $message" }
  foreach line [split $text "\n"] {
    if {[regexp {ERROR|Error|not found|does nothing|matches nothing|is empty} $line]} { lappend faults "$mode: [string trim $line]" }
  }
  foreach corner {SS FF} {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libraries($corner)
  }
}
result sdc [llength $faults] "[llength $faults] constraints that match nothing or fail"
show $faults 20

# Unconstrained endpoints
# Two kinds are expected. The scan input of a flip-flop whose scan enable the
# mode holds at 0 carries no data. The reset synchronizers' first stages have
# a maximum delay from the reset pin and no hold check.
set faults {}
foreach mode {func shift} {
  sta::set_cmd_mode $mode
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
      lappend faults "$mode: $name, which the timer cannot find again"
      continue
    }
    if {[regexp {^(.*)/SI$} $name -> inst]} {
      set enable [get_pins -quiet $inst/SE]
      if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} continue
    }
    set bounded 0
    foreach end [find_timing_paths -to $pin -path_delay max -scenes ${mode}_ss] {
      if {![$end is_unconstrained]} { set bounded 1 }
    }
    if {!$bounded} { lappend faults "$mode: $name" }
  }
}
result constrained [llength $faults] "[llength $faults] unconstrained endpoints"
show $faults 20

# Slack on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set faults {}
set listed {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set scene [sta::find_scene ${mode}_[string tolower $corner]]
    foreach {check min_max} {setup max hold min} {
      set slack [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      set item "$configuration:slack:$check/$mode/$corner"
      set text [format "%s %.1f ps" $item $slack]
      puts "ci_layout: slack $text"
      if {$slack >= 0} continue
      if {[listed $item]} { lappend listed $text } else { lappend faults $text }
    }
  }
}
result slack [llength $faults] "[llength $faults] negative slacks not listed in $pending_file, [llength $listed] listed"
show [concat $faults $listed]

puts "ci_layout: $failures checks failed"
if {$failures} { exit 1 }
