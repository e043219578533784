# Kit, libraries and parasitics for every stage

foreach stage {design floorplan pdn place} {
  source [file join [file dirname [info script]] settings $stage.tcl]
}
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Fast XOR arcs
# The fast SIMPLE RVT library gives XOR2 and XNOR2 an A-to-Y arc that the slow
# one lacks, and a scene times only the arcs of the cell that the design links
# to. A stage that times FF therefore reads that fast library first, so that
# the fast scenes see every arc, as sign-off does with one corner a session.
# The slow scenes map onto it and time the same arcs as alone.
set fast_first {}
if {[info exists timing_scenes] && $timing_scenes} {
  set fast_first [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_*.lib*]] 0]
  read_liberty $fast_first
}

# Slow corner, every threshold flavour, macros last
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Same barred cells as synthesis. The scan flops are placed by the swap script.
# No repair may make a flip-flop SLVT: an SLVT flip-flop launches its scan link
# so early that half of such links needed a hold buffer, which put 820 on scan
# links where 500 are allowed (run g08). Synthesis keeps its own few.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFH*_ASAP7_75t_SL}

# Wire parasitics
source $platform/setRC.tcl

# Extraction options of the router, named by the make include
set extract_args $::env(EXTRACT_ARGS)

# Held cells
# dont_touch does not travel in DEF, so each stage sets it again after reading
# the design. The spare flip-flops stay free of it, because the tree builder
# stops at a dont_touch register, and their tie nets hold them instead.
proc hold_cells {} {
  set_dont_touch [get_cells -quiet {scan_en_buffer_* port_buffer*}]
  set_dont_touch [get_cells -quiet spare_* -filter "ref_name !~ SDF*"]
  set_dont_touch [get_nets -quiet spare_*]

  # Buffers that placement repair adds to the scan_en tree are held too.
  # Under the constant enable a later hold repair once sized one of them down
  # to a delay cell, which left 56 clock-gate test enables at 0.5 ns of slew.
  set block [ord::get_db_block]
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL"} return
  set nets [list [$scan_enable getNet]]
  set held {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      lappend held [sta::find_instance [$inst getName]]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  if {[llength $held]} { set_dont_touch $held }
}
