# Read-back of the hand-off views

source flow/settings/design.tcl
set views_dir $build_dir/views
set corners {ss tt ff}
set failures 0

proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

# Presence
set files [list $design.lef $design.sdc ${design}_shift.sdc $design.v $design.gds]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach file $files {
  if {![file isfile $views_dir/$file] || [file size $views_dir/$file] == 0} {
    fail "$views_dir/$file is missing or empty"
  }
}
if {$failures} { exit 1 }

# Liberty
# Every corner's model must read, and its arcs must move with the corner. The
# figures are the first table entries, at the least slew and load. A late
# clock-to-output that does not fall from SS to FF means that the model was
# written with another corner's delays.
proc pin_text {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} { return "" }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}

proc first_entry {text pin timing_type table {early 0}} {
  foreach group [lrange [split [string map [list "timing() \{" \x01] [pin_text $text $pin]] \x01] 1 end] {
    if {![regexp "timing_type : $timing_type;" $group]} continue
    if {[string match "*sdf_cond*" $group] != $early} continue
    if {[regexp "$table\\(\[^)\]*\\)\[^v\]*values\\(\"(\[-0-9.eE\]+)" $group -> value]} { return $value }
  }
  return ""
}

set clock_to_output res_valid
set constrained_input res_ready
puts [format "%-6s %8s %16s %16s %10s %10s" corner pins "$clock_to_output late" "$clock_to_output early" \
  "$constrained_input setup" "$constrained_input hold"]
foreach corner $corners {
  set file $views_dir/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    fail "$file does not read: $message"
    continue
  }
  set pin_count [llength [get_lib_pins -quiet ${design}_$corner/$design/*]]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set late($corner) [first_entry $text $clock_to_output rising_edge cell_rise]
  set early($corner) [first_entry $text $clock_to_output rising_edge cell_rise 1]
  set setup($corner) [first_entry $text $constrained_input setup_rising rise_constraint]
  set hold($corner) [first_entry $text $constrained_input hold_rising rise_constraint]
  puts [format "%-6s %8d %16s %16s %10s %10s" $corner $pin_count $late($corner) $early($corner) $setup($corner) $hold($corner)]
  set pins($corner) $pin_count
  foreach figure {late early setup hold} {
    if {[set ${figure}($corner)] eq ""} { fail "$file has no $figure arc on $clock_to_output or $constrained_input" }
  }
}
if {$failures} { exit 1 }
if {!($late(ss) > $late(tt) && $late(tt) > $late(ff))} {
  fail "clock-to-output does not fall from SS to TT to FF: $late(ss) $late(tt) $late(ff)"
}
if {$setup(ss) == $setup(tt) && $setup(tt) == $setup(ff)} {
  fail "setup is the same at every corner: $setup(ss)"
}

# Cells, macros and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_lef $views_dir/$design.lef} message]} {
  fail "$views_dir/$design.lef does not read: $message"
  exit 1
}

# Netlist
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[catch {read_verilog $views_dir/$design.v; link_design $design} message]} {
  fail "$views_dir/$design.v does not link: $message"
  exit 1
}
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]

# Pins of the abstract against the netlist's ports
# Signal pins must lie on M2 to M7 and the supply pins on M8 and M9 alone.
set master [[ord::get_db] findMaster $design]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    set allowed {M8 M9}
  } else {
    lappend signal_pins $name
    set allowed {M2 M3 M4 M5 M6 M7}
  }
  foreach layer $layers {
    if {$layer ni $allowed} { fail "pin $name of the abstract lies on $layer" }
  }
}
set signal_pins [lsort $signal_pins]
puts "abstract: [llength $signal_pins] signal pins, supply pins [lsort $supply_pins]; netlist: [llength $ports] ports"
if {$signal_pins ne $ports} {
  fail "the abstract's signal pins differ from the netlist's ports"
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  fail "the abstract's supply pins are [lsort $supply_pins], not VDD and VSS"
}
foreach corner $corners {
  if {$pins($corner) != [llength $ports]} {
    fail "the $corner model has $pins($corner) pins for [llength $ports] ports"
  }
}

# Constraints on the netlist
foreach {mode file} [list func $design.sdc shift ${design}_shift.sdc] {
  if {[catch {read_sdc -mode $mode $views_dir/$file} message]} {
    fail "$views_dir/$file does not read: $message"
  }
}

# Parasitics
# Each file is parsed whole under its own name. The net counts must agree, and
# the slow corner's file must cover every driver that has a load.
foreach corner $corners {
  set file $views_dir/${design}_$corner.spef
  if {[catch {read_spef -name $corner $file} message]} {
    fail "$file does not read: $message"
    continue
  }
  set channel [open $file]
  set nets($corner) [regexp -all -line {^\*D_NET } [read $channel]]
  close $channel
  puts "parasitics $corner: $nets($corner) nets"
}
if {$failures} { exit 1 }
if {$nets(ss) != $nets(tt) || $nets(tt) != $nets(ff)} {
  fail "the corners' parasitics hold different nets: $nets(ss) $nets(tt) $nets(ff)"
}
read_spef $views_dir/${design}_ss.spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "$name has no parasitics and is not in the netlist"
    continue
  }
  # An output that is left open has the net NULL.
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    fail "$name drives a load but has no parasitics"
    continue
  }
  incr bare
}
puts "parasitics: $bare open drivers without parasitics"

if {$failures} {
  puts "views: $failures checks failed"
  exit 1
}
puts "views: every view reads back"
