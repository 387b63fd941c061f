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

# Each spare cluster is marked by an obstruction on TopMetal2, which the block leaves free,
# drawn a little larger than the cluster.
if {[info exists env(PICTURE_SPARES)]} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z][0-9]+_[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] left bottom right top
      set corners [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set boxes $cluster $corners
  }
  if {![dict size $boxes]} {
    error "no spare cells in $env(PICTURE_DEF)"
  }
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  dict for {cluster corners} $boxes {
    lassign $corners left bottom right top
    odb::dbObstruction_create $block $layer [expr {$left - $margin}] [expr {$bottom - $margin}] \
      [expr {$right + $margin}] [expr {$top + $margin}]
  }
}

save_image -width 2400 $env(PICTURE_IMAGE)
