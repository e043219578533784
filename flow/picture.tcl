# Picture of a saved stage, for openroad with an offscreen display

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn from inside the viewer's event loop, which has no window
# here.
gui::show "source [file join [file dirname [info script]] picture_draw.tcl]" false
