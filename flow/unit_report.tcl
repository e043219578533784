# Worst slack and the worst paths by unit, for the RTL owners

proc unit_of {name} {
  set unit [lindex [split $name .] 0]
  return [expr {[string match u_* $unit] && [string first . $name] > 0 ? $unit : "top"}]
}

proc report_units {out_dir} {
  file mkdir $out_dir
  set report [open $out_dir/timing.txt w]
  puts $report [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report ""
  puts $report [format "%-8s %-14s %-14s %s" slack from to "start -> end"]
  set rows {}
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set start [regsub {/[^/]*$} [get_full_name [$path startpoint]] ""]
    set end [regsub {/[^/]*$} [get_full_name [$path endpoint]] ""]
    if {[dict exists $seen $end]} continue
    dict set seen $end 1
    lappend rows [list [sta::time_sta_ui [$path slack]] $start $end]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lassign $row slack start end
    puts $report [format "%-8.1f %-14s %-14s %s -> %s" $slack [unit_of $start] [unit_of $end] $start $end]
  }
  close $report
  set report [open $out_dir/timing.txt]
  puts [read $report]
  close $report
}
