# What a metal-only change made: the macros, the spares that it uses, marked, and the wiring of
# the nets that it changed, over the area that holds them. Everything else is taken out of this
# session's copy of the design.
source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
source $env(PICTURE_EDITS)
set block [ord::get_db_block]

set changed [dict create]
foreach key {new_nets tapped rerouted} {
  foreach name [dict get $spare_edits $key] {
    dict set changed $name 1
  }
}
set used [dict create]
foreach item [dict get $spare_edits connect] {
  dict set used [lindex $item 0] 1
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# each used cell marked by an obstruction on TopMetal2, which the block leaves free
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set mark [expr {6 * $dbu}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $used [$inst getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [expr {[$box xMin] - $mark}] [expr {[$box yMin] - $mark}] \
    [expr {[$box xMax] + $mark}] [expr {[$box yMax] + $mark}]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
if {![llength $xs]} {
  error "no used cell of the edit file in $env(PICTURE_DEF)"
}

# the die's whole height, over the length that holds the used cells
set margin [expr {60 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]]
puts "used cells lie within $area um"
save_image -area $area -width 2400 $env(PICTURE_IMAGE)
