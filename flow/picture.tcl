set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would cover the cells, so this session drops them before
# the picture. Display controls are not available without the GUI.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.1 $::env(PICTURE_PNG)
if {[info exists ::env(PICTURE_SMALL)]} {
  save_image -resolution 0.4 $::env(PICTURE_SMALL)
}
