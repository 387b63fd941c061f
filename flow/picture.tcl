source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# The display controls need the GUI, which writes no image here, so the supply grid is taken
# out of this session's copy of the design instead, to let the cells show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  $net destroySWires
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

save_image -width 2400 $env(PICTURE_IMAGE)
