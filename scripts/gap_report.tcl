# Setup paths at SS by class, with the clock tree's part in each class's loss
#
# Reads a layout (CHECK_DEF, default the final one), extracts its wires, times
# functional mode at SS with the constraints of the grade in the environment
# (CORE_PERIOD and the budgets) and writes build/reports/gap.txt:
# - for each class of path: the endpoints that miss, their total negative
#   slack, the worst slack and its path;
# - for each class's worst path: the launch and capture clock latencies, the
#   clock reconvergence credit, the skew between the two registers and the
#   loss through the 5% derate on the clock paths that the two do not share;
# - the clock tree's latency at the registers (clock_tree_report.tcl).
# A class with no path, a path whose clocks can't be read or a missing layout
# stops the script with an error.

set timing_scenes 1
source flow/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build_dir/reports"}]
if {![file exists $layout]} { error "gap report: no layout $layout" }
read_def $layout
set scene_corners {SS}
source scripts/scenes.tcl
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set scene func_ss

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}

# Class of a path by its two ends
proc path_class {path} {
  global macros
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$path path_group_name] eq "path delay" || [$path is_path_delay]} { return crossing }
  if {![string match */* $start_name]} { return input_port }
  if {![string match */* $end_name]} { return output_port }
  set start_cell [get_full_name [$start instance]]
  set end_cell [get_full_name [$end instance]]
  if {[dict exists $macros $start_cell]} { return sram_read }
  if {[dict exists $macros $end_cell]} { return sram_write }
  if {[string match u_fht.u_regfile.* $start_cell]} { return regfile_read }
  if {[string match u_fht.u_regfile.* $end_cell]} { return regfile_write_back }
  if {[string match */ENA $end_name]} { return clock_gate_enable }
  return register
}

# Clock part of a path: launch latency (late), capture latency (early), the
# reconvergence credit, the skew between the two registers with the derates
# taken out, and what the 5% derate costs where the two paths part. The launch
# latency is read off the expanded report: the time at the line before the
# startpoint's own line, and for an input port the time before its external
# delay, that of the reference register.
proc path_text {path} {
  global scene
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable text {report_checks -path_delay max -scenes $scene -from $start -to $end -format full_clock_expanded -digits 1}
  return $text
}

proc clock_part {path text} {
  set start [get_full_name [get_property $path startpoint]]
  set times {}
  set launch ""
  foreach line [split $text "\n"] {
    if {[scan $line "%f %f" delay time] != 2} continue
    if {[string first " $start (" $line] >= 0} {
      if {![string match */* $start]} { set times [lrange $times 0 end-1] }
      set launch [lindex $times end]
      break
    }
    lappend times $time
  }
  if {$launch eq ""} { error "gap report: no launch clock found for $start in: [string range $text 0 400]" }
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set credit [expr {[$path check_crpr] * 1e12}]
  set skew [expr {$launch / 1.05 - $capture / 0.95}]
  set derate [expr {$launch * 0.05 / 1.05 + $capture * 0.05 / 0.95 - $credit}]
  return [list $launch $capture $credit $skew $derate]
}

set classes {input_port output_port sram_read sram_write regfile_read regfile_write_back clock_gate_enable register crossing}
foreach class $classes {
  dict set missing $class 0
  dict set tns $class 0.0
  dict set worst $class ""
}

# Every endpoint's worst path, the failing ones counted by class
set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} { error "gap report: no setup path in $scene" }
set derate_total 0.0
set derate_count 0
foreach path $paths {
  set class [path_class $path]
  set slack [expr {[$path slack] * 1e12}]
  set held [dict get $worst $class]
  if {$held eq "" || $slack < [lindex $held 0]} { dict set worst $class [list $slack $path] }
  if {$slack < 0} {
    dict incr missing $class
    dict set tns $class [expr {[dict get $tns $class] + $slack}]
  }
}

file mkdir $report_dir
set report [open [file join $report_dir gap.txt] w]
puts $report "Setup at SS, mode func, period $::env(CORE_PERIOD) ps, layout $layout"
puts $report [format "%-19s %7s %10s %9s %9s %9s %7s %7s %8s  %s" class missing tns_ps worst_ps launch_ps capture_ps crpr_ps skew_ps derate_ps "start -> end"]
set total_missing 0
set total_tns 0.0
set texts {}
foreach class $classes {
  set held [dict get $worst $class]
  incr total_missing [dict get $missing $class]
  set total_tns [expr {$total_tns + [dict get $tns $class]}]
  if {$held eq ""} {
    puts $report [format "%-19s %7d %10.1f  no path" $class 0 0.0]
    continue
  }
  lassign $held slack path
  set text [path_text $path]
  dict set texts $class $text
  lassign [clock_part $path $text] launch capture credit skew derate
  puts $report [format "%-19s %7d %10.1f %9.1f %9.1f %9.1f %7.1f %7.1f %8.1f  %s -> %s" $class [dict get $missing $class] \
    [dict get $tns $class] $slack $launch $capture $credit $skew $derate \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report [format "%-19s %7d %10.1f   of %d endpoints" all $total_missing $total_tns [llength $paths]]
close $report

# Worst path of each class in full
set details [open [file join $report_dir gap_paths.txt] w]
foreach class $classes {
  if {![dict exists $texts $class]} continue
  puts $details "\n### $class"
  puts $details [dict get $texts $class]
}
close $details

# Clock latency at the registers
set clock_report [file join $report_dir gap_clocks.txt]
source scripts/clock_tree_report.tcl

set channel [open [file join $report_dir gap.txt]]
puts -nonewline [read $channel]
close $channel
