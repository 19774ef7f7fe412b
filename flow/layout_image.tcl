# Picture of the routed layout

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and signal wires, without the supply mesh and fill
# With IMAGE_ROUTING at 0 the signal and clock wires are left out too, so
# that the floorplan can be read: the memories, the placed logic and the
# pin edges.
set settings {Nets/Power false Nets/Ground false {Misc/Scale bar} true}
if {[info exists ::env(IMAGE_ROUTING)] && !$::env(IMAGE_ROUTING)} {
  lappend settings Nets/Signal false Nets/Clock false {Instances/Physical/Fill cell} false
}
set options {}
foreach {control value} $settings {
  lappend options -display_option [list $control $value]
}
# Draw the whole die, or the area IMAGE_AREA (left bottom right top, um)
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
