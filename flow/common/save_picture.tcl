# Picture of a placed level for the run records (openroad, offscreen)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the macros and pins, so they leave this session's
# copy, and M6, which holds the supply pins, is not drawn.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) -display_option {Layers/M6 false} $::env(PICTURE_PNG)
