# Causes of the functional hold buffers on the final layout, at FF in functional mode

set timing_scenes 1
source flow/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build_dir/reports"}]
set endpoint_file [expr {[info exists ::env(HOLD_ENDPOINTS)] ? $::env(HOLD_ENDPOINTS) : "$report_dir/hold_endpoints.txt"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set report_file [file join $report_dir hold_causes.txt]
file mkdir [file dirname $report_file]
file delete $report_file

foreach file [list $layout $endpoint_file {*}[expr {$spef ne "" ? [list $spef] : {}}]] {
  if {![file readable $file]} {
    puts "hold causes: cannot read $file"
    exit 1
  }
}

# Endpoints
# scripts/hold_buffers.py --endpoints writes them, one a line with the hold
# buffers that protect it, so that the rule of what a buffer protects stays
# in that script.
set endpoints {}
set channel [open $endpoint_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
  if {[llength $fields] < 2} {
    puts "hold causes: $endpoint_file line $number: expected an endpoint and its hold buffers: $line"
    exit 1
  }
  if {[dict exists $endpoints [lindex $fields 0]]} {
    puts "hold causes: $endpoint_file line $number: [lindex $fields 0] is listed twice"
    exit 1
  }
  dict set endpoints [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {![dict size $endpoints]} {
  puts "hold causes: no endpoints in $endpoint_file"
  exit 1
}

read_def $layout
source scripts/scenes.tcl
set block [ord::get_db_block]

# Parasitics
# HOLD_SPEF reads the sign-off extraction of this layout in place of the
# router's own.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
  set parasitics "extracted by the router ($extract_args)"
}

# A SPEF cut off at the end of a net reads without an error and leaves the
# nets after it bare, so every driver that has a load must have parasitics.
# Open outputs have the net NULL and need none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "hold causes: unparsed parasitic annotation report"
  exit 1
}
set listed [regexp -all -inline -line {^\s+\S+$} $text]
if {[llength $listed] != $bare + $partial} {
  puts "hold causes: the annotation report lists [llength $listed] drivers for $bare bare and $partial partial"
  exit 1
}
set loaded {}
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded [string trim $name]
  }
}
if {[llength $loaded]} {
  puts "hold causes: [llength $loaded] drivers with loads lack parasitics, first [lindex $loaded 0]"
  exit 1
}

# Launch clock arrival
# Path ends give the capture clock's arrival but not the launch clock's, so it
# is read from the timer's JSON report of the same path: the last arrival of
# its source clock path, which for an input port is that of the reference pin
# of its input delay. The JSON report gives four significant digits, so this
# one figure comes to 0.1 ps above 100 ps.
proc json_field {text key pattern} {
  if {![regexp "\"$key\": $pattern" $text -> value]} { error "no $key" }
  return $value
}
proc launch_clock {pin start slack} {
  with_output_to_variable text { report_checks -to $pin -path_delay min -scenes func_ff -format json }
  if {[regexp -all {"type": "check"} $text] != 1} { error "no single path in the JSON report" }
  set json_start [json_field $text startpoint {"([^"]*)"}]
  set json_slack [expr {[json_field $text slack {([-+.0-9eE]+)}] * 1e12}]
  if {$json_start ne $start || abs($json_slack - $slack) > 0.1} {
    error "the JSON report gives another path, from $json_start with slack $json_slack ps"
  }
  set from [string first {"source_clock_path": [} $text]
  set to [string first {"source_path": [} $text]
  set arrivals [regexp -all -inline {"arrival": ([-+.0-9eE]+)} [string range $text $from $to]]
  if {$from < 0 || $to < $from || ![llength $arrivals]} { error "no source clock path in the JSON report" }
  return [expr {[lindex $arrivals end] * 1e12}]
}

# Worst hold path of each endpoint
# A hold cell's delay runs from the arrival at its input to that at its
# output, wire to the next cell not included.
set rows {}
set failures {}
set causes [dict create skew 0 short 0]
dict for {endpoint buffers} $endpoints {
  foreach buffer $buffers {
    if {![regexp {^hold\d+$} $buffer] || [$block findInst $buffer] eq "NULL"} {
      lappend failures "$endpoint: hold cell $buffer cannot be found"
    }
  }
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    lappend failures "$endpoint: no such pin"
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes func_ff -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    lappend failures "$endpoint: no hold path at func_ff"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set arrival [get_property $path arrival]
  set capture [expr {[$path target_clk_arrival] * 1e12}]
  set requirement [expr {[get_property $path required] - $capture}]

  set hold_cells 0.0
  set inputs {}
  foreach point [get_property $path points] {
    if {![regexp {^(hold\d+)/} [get_full_name [get_property $point pin]] -> instance]} continue
    set time [get_property $point arrival]
    if {[dict exists $inputs $instance]} {
      set hold_cells [expr {$hold_cells + $time - [dict get $inputs $instance]}]
      dict unset inputs $instance
    } else {
      dict set inputs $instance $time
    }
  }
  if {[dict size $inputs]} {
    lappend failures "$endpoint: hold cell [lindex [dict keys $inputs] 0] has one pin on the path"
    continue
  }

  if {[catch {launch_clock $pin $start $slack} launch]} {
    lappend failures "$endpoint: $launch"
    continue
  }

  set skew [expr {$capture - $launch}]
  set slack_without [expr {$slack - $hold_cells}]
  set cause [expr {$slack_without + $skew >= 0 ? "skew" : "short"}]
  dict incr causes $cause
  lappend rows [format "%s %s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %s" $endpoint $start $launch $capture \
    $requirement $arrival $slack $hold_cells $skew $slack_without $cause]
}

# Table
set report [open $report_file w]
puts $report "# Causes of the functional hold buffers of $design, worst hold path of each endpoint at func_ff"
puts $report "# layout $layout, endpoints $endpoint_file, parasitics $parasitics"
puts $report "# ps; hold_requirement = required - capture_clock (library hold, uncertainty, CRPR), hold_cells = delay of the hold<N> cells"
puts $report "# on the path, skew = capture_clock - launch_clock, slack_without = slack - hold_cells; the cause is skew when"
puts $report "# slack_without + skew >= 0, else short"
puts $report "endpoint launch launch_clock capture_clock hold_requirement data_arrival slack hold_cells skew slack_without cause"
puts $report [join $rows "\n"]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "# failed: $failure"
    puts "hold causes: $failure"
  }
  close $report
  puts "hold causes: [llength $failures] failures on [dict size $endpoints] endpoints, no count line written"
  exit 1
}
set total "endpoints [llength $rows] skew [dict get $causes skew] short [dict get $causes short]"
puts $report $total
close $report
puts "hold causes: $total ($report_file)"
