# Targets of ubedal_cse that sign-off does not measure, on the final layout

set timing_scenes 1
source flow/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build_dir/reports"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/floorplan.def"}]
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results {}

proc result {name passed figure} {
  global results
  lappend results [list $name $passed $figure]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Outline
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$width / $height}]
# The outline fixed at RTL freeze, which both speed grades keep
result outline [expr {abs($width - 199.26) < 0.001 && abs($height - 132.84) < 0.001}] \
  [format "%.3f x %.3f um, %.3f to 1" $width $height $ratio]

# Starting utilization
# The cells of the floorplan (scan flip-flops in, no taps) over the core less
# the macros. The outline was sized for 62%.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}] }
}
set channel [open $floorplan]
set text [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $text]
set stop [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $stop < 0} {
  result starting_utilization 0 "no components in $floorplan"
} else {
  set cell_area 0.0
  foreach {- name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} [string range $text $start $stop]] {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL" || [$found isBlock] || [string match TAPCELL* $master]} continue
    set cell_area [expr {$cell_area + [area_um2 $found]}]
  }
  set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
  result starting_utilization [expr {abs($utilization - 62) <= 1}] [format "%.1f %%" $utilization]
}

# Cells by threshold flavour
set cells 0
set slvt 0
set final_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set final_area [expr {$final_area + [area_um2 $master]}]
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100}]
result slvt_share [expr {$cells > 0 && $share <= 35}] [format "%.1f %% of %d cells" $share $cells]
result placed_cells [expr {$cells > 0}] [format "%d against 85000 planned (%+.1f %%)" $cells [expr {100.0 * $cells / 85000 - 100}]]
result final_utilization 1 [format "%.1f %%" [expr {100 * $final_area / ($core_area - $macro_area)}]]

# Signal layers
# Nothing but the supply may use M8 and M9, neither wires nor port pins.
set channel [open $layout]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text]
set high [regexp -all {(ROUTED|NEW|FIXED|COVER)\s+M[89]\s} [string range $text $start $stop]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} { incr high }
    }
  }
}
result signal_layers [expr {$start >= 0 && $high == 0}] "$high signal shapes on M8 or M9"

# Pass-through stages
# From each pt_in port the path may pass buffers and inverters only, and must
# meet exactly two flip-flops before its pt_out port. A scan_out port on the
# way is the end of a chain and does not count.
proc follow {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      if {$pin eq "D"} { lappend loads [list register $inst] }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend loads [list buffer $inst]
    } else {
      lappend loads [list other $inst]
    }
  }
  foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
  return $loads
}
proc stages_to_output {bterm} {
  set frontier [list [list [$bterm getNet] 0]]
  set ends {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net stages
    foreach load [follow $net] {
      lassign $load kind object
      switch $kind {
        register {
          if {$stages >= 2} { lappend ends "a third register [$object getName]"; continue }
          lappend frontier [list [[$object findITerm QN] getNet] [expr {$stages + 1}]]
        }
        buffer { lappend frontier [list [[lindex [lmap term [$object getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet] $stages] }
        other { lappend ends "logic [$object getName]" }
        port {
          if {[$object getIoType] eq "OUTPUT" && ![string match scan_out* [$object getName]]} {
            lappend ends [list [$object getName] $stages]
          }
        }
      }
    }
  }
  return $ends
}
set wrong {}
for {set bit 0} {$bit <= 256} {incr bit} {
  set in [expr {$bit < 256 ? "pt_in_data\[$bit\]" : "pt_in_valid"}]
  set out [expr {$bit < 256 ? "pt_out_data\[$bit\]" : "pt_out_valid"}]
  set bterm [$block findBTerm $in]
  if {$bterm eq "NULL"} { lappend wrong "$in missing"; continue }
  set ends [stages_to_output $bterm]
  if {$ends ne [list [list $out 2]]} { lappend wrong "$in reaches $ends" }
}
result passthrough_stages [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] of 257 bits wrong, first: [lindex $wrong 0]" : "257 bits through 2 registers each"}]

# Skew and insertion delay on extracted wires
# Every register of a clock is held within 5% of its period of the clock's
# mean arrival, as sign-off holds the registers of port paths. The core clock's
# period is the grade's that the constraints read (CORE_PERIOD).
source scripts/scenes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
set clock_report [file join $report_dir final_clocks.txt]
source scripts/clock_tree_report.tcl
set periods [dict create clk_core [expr {double($::env(CORE_PERIOD))}] clk_ring 10000.0]
foreach scene {func_ss func_ff} {
  foreach clock {clk_core clk_ring} {
    if {![dict exists $clock_figures $scene $clock]} {
      result "skew_${scene}_$clock" 0 "no tree"
      continue
    }
    lassign [dict get $clock_figures $scene $clock] low high mean
    set spread [expr {max($high - $mean, $mean - $low)}]
    result "skew_${scene}_$clock" [expr {$spread <= 0.05 * [dict get $periods $clock]}] \
      [format "latency %.1f to %.1f ps, mean %.1f, skew %.1f" $low $high $mean [expr {$high - $low}]]
  }
}

# Results
set report_file [file join $report_dir targets.txt]
set report [open $report_file w]
set failed 0
foreach entry $results {
  lassign $entry name passed figure
  if {!$passed} { incr failed }
  puts $report [format "%-24s %-6s %s" $name [expr {$passed ? "passed" : "FAILED"}] $figure]
}
puts $report "[expr {[llength $results] - $failed}] passed, $failed failed"
close $report
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
exit [expr {$failed > 0}]
