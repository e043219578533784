# Clock latency and skew at the registers, for every scene of a timing session

# A pin's latency is taken midway between its early and late arrival, as
# sign-off takes it. Macro clock pins are listed against the register mean.
set clock_figures {}
file mkdir [file dirname $clock_report]
set report [open $clock_report w]
set scenes [lmap scene [sta::scenes] { $scene name }]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [get_full_name [get_cells [$inst getName]]] 1 }
}
puts $report [format "%-10s %-9s %9s %9s %9s %9s %7s" scene clock registers min_ps max_ps mean_ps skew_ps]

foreach scene $scenes {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set head "($clock ^) r "
    set latencies {}
    set macro_pins {}
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    foreach pin $pins {
      set inst [$pin instance]
      if {[lsearch -exact [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }] 1] >= 0} continue
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set latency [expr {($early + $late) / 2}]
      if {[dict exists $macros [get_full_name $inst]]} {
        lappend macro_pins [list [get_full_name $pin] $latency]
      } else {
        lappend latencies $latency
      }
    }
    if {![llength $latencies]} {
      puts $report [format "%-10s %-9s %9d  no tree" $scene $clock 0]
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%-10s %-9s %9d %9.1f %9.1f %9.1f %7.1f" $scene $clock [llength $latencies] $low $high $mean [expr {$high - $low}]]
    dict set clock_figures $scene $clock [list $low $high $mean]
    foreach entry $macro_pins {
      lassign $entry name latency
      puts $report [format "%-10s %-9s   macro %s at %.1f ps, %+.1f ps from the mean" $scene $clock $name $latency [expr {$latency - $mean}]]
    }
  }
}
close $report
puts "clock tree report in $clock_report"
