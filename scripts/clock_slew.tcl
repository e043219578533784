# Slew at every pin of the clock trees, at every corner and mode, on the final layout

set timing_scenes 1
source flow/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build_dir/reports"}]
read_def $layout
set scene_corners {SS TT FF}
source scripts/scenes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set block [ord::get_db_block]

# Limit from the constraints
# Only a set_max_transition with -clock_path counts. Without one there is
# nothing to hold the tree to, and the figures are reported alone.
set limit ""
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
foreach file [glob $constraints/*.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  close $channel
}

# Pins of the trees
# From each clock port through buffers, inverters and clock gates down to the
# register and macro clock pins, both sides of every cell on the way.
set pins {}
set sinks {}
foreach port {clk_core clk_ring} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SI] ne "NULL" || [[$inst getMaster] isBlock]} {
        dict set sinks $name 1
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
if {![llength $pins]} {
  puts "clock slew: no clock tree found in $layout"
  exit 1
}

set report_file [file join $report_dir clock_slew.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "limit: [expr {$limit eq "" ? "none in $constraints" : "$limit ps"}], [llength $pins] clock pins"
set over 0
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set worst 0
  set worst_pin ""
  set worst_sink 0
  set scene_over 0
  foreach name $pins {
    with_output_to_variable text [list report_slews -scenes $scene -digits 2 [get_pins $name]]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      puts "clock slew: no slew at $name in $scene"
      exit 1
    }
    set slew [expr {max($rise, $fall)}]
    if {[dict exists $sinks $name]} { set worst_sink [expr {max($worst_sink, $slew)}] }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} { incr scene_over }
  }
  incr over $scene_over
  puts $report [format "%-9s worst %6.1f ps at %s, %6.1f ps at a register or macro, %d over the limit" \
    $scene $worst $worst_pin $worst_sink $scene_over]
}
puts $report [expr {$over ? "0 passed, 1 failed" : "1 passed, 0 failed"}]
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
exit [expr {$over > 0}]
