# Worst read and write-back paths of the transform's register file at SS and FF

set timing_scenes 1
source flow/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build_dir/reports"}]
read_def $layout
source scripts/scenes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args

# Reads start at the register file's flip-flops and pass its read muxes into
# data inputs. Write-backs run from the butterflies' registers into those
# flip-flops.
set regfile u_fht.u_regfile
set butterflies u_fht.u_butterfly*
set regfile_clocks [get_pins -quiet -hierarchical $regfile.*/CLK]
set regfile_data [get_pins -quiet -hierarchical $regfile.*/D]
set butterfly_clocks [get_pins -quiet -hierarchical $butterflies.*/CLK]
set data_inputs [get_pins -quiet -hierarchical */D]
if {![llength $regfile_clocks] || ![llength $butterfly_clocks]} {
  puts "regfile paths: no registers under $regfile or $butterflies in $layout"
  exit 1
}

set report_file [file join $report_dir regfile_paths.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-10s %-8s %-6s %9s  %s" path scene check slack_ps "start -> end"]
set found 0
foreach kind {read write_back} {
  set selection [expr {$kind eq "read" ? [list -from $regfile_clocks -to $data_inputs] : [list -from $butterfly_clocks -to $regfile_data]}]
  foreach scene {func_ss func_ff} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths {*}$selection -path_delay $side -scenes $scene -group_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      puts $report [format "%-10s %-8s %-6s %9.1f  %s -> %s" $kind $scene $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr found
    }
  }
}
close $report

# Full paths, setup and hold at both corners
set details [open [file rootname $report_file]_detail.txt w]
close $details
foreach kind {read write_back} {
  set selection [expr {$kind eq "read" ? [list -from $regfile_clocks -to $data_inputs] : [list -from $butterfly_clocks -to $regfile_data]}]
  foreach {scene side} {func_ss max func_ss min func_ff max func_ff min} {
    report_checks {*}$selection -path_delay $side -scenes $scene -fields {slew capacitance fanout} \
      >> [file rootname $report_file]_detail.txt
  }
}

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
if {$found != 8} {
  puts "regfile paths: $found of 8 path figures found"
  exit 1
}
