# Slow and fast scenes of both modes, for a session that has sourced flow/setup.tcl

# setup.tcl reads the slow corner alone. The fast libraries are read after it
# and each scene names its own set, so that no scene mixes the two.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# The flow times the slow and fast corners. A check may ask for the typical
# one too by setting scene_corners first.
if {![info exists scene_corners]} { set scene_corners {SS FF} }
foreach corner $scene_corners {
  set libraries($corner) [corner_libraries $corner]
  if {$corner ne "SS"} {
    foreach file [lrange $libraries($corner) 0 end-4] {
      if {$file ne $fast_first} { read_liberty $file }
    }
  }
}

set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
  foreach corner $scene_corners {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libraries($corner)
  }
}
