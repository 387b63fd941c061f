# A functional patch on a routed database. Every unchanged cell keeps its place, fill makes
# room only where a new cell goes, and only the nets whose pins changed are routed again. A
# database is written after each step.
source [file join [file dirname [info script]] setup.tcl]

set start_db $env(ECO_START_DB)
set edits $env(ECO_EDITS)
set summary_file $env(ECO_SUMMARY)

read_db $start_db
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

set fill_masters $fill_cells
set decap_masters [dict keys $decap_cells]

# the start layout's cells and their places
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# patch
set ::eco_new_cells {}
set ::eco_nets {}
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}
proc eco_add_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::eco_new_cells $name
}
proc eco_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin"
  }
  return $iterm
}
proc eco_connect {inst_name pin net_name} {
  set net [eco_find_net $net_name]
  [eco_iterm $inst_name $pin] connect $net
  lappend ::eco_nets $net_name
}
proc eco_disconnect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [[eco_find_net $net_name] getName]} {
    error "$inst_name/$pin is not on $net_name"
  }
  $iterm disconnect
  lappend ::eco_nets $net_name
}
# a new cell that takes over a removed cell's output starts at its place
set ::eco_hints [dict create]
proc eco_place_at {name old} {
  set inst [eco_find_inst $old]
  set box [$inst getBBox]
  dict set ::eco_hints $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ::eco_removed_cells {}
proc eco_remove_cell {name} {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets [$net getName]
    }
  }
  lappend ::eco_removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
source $edits
global_connect

# nets left without a pin go, with their wires
set touched {}
foreach name [lsort -unique $::eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend touched $name
}
puts "patch: [llength $::eco_new_cells] cells added, [llength $::eco_removed_cells] removed, [llength $touched] nets touched"
write_db $run_dir/patched.odb

# placement: the start layout's cells are locked, and each new cell goes near the cells it connects
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set dbu [$block getDbUnitsPerMicron]

proc eco_target {inst} {
  if {[dict exists $::eco_hints [$inst getName]]} {
    return [dict get $::eco_hints [$inst getName]]
  }
  # a net that fans out widely says little about where the cell belongs, unless it has no other
  foreach fanout_limit {12 1000000} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      return [list $x $y]
    }
  }
  return {}
}

# fill that overlaps a window around the target: plain fill first, and decap only where the
# plain fill there is narrower than twice the cell
set removed_fill {}
set targets [dict create]
proc eco_window_fill {x y width masters} {
  global block row_height
  set half [expr {max(3 * $width, 4 * [$block getDbUnitsPerMicron])}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x - $half || [$box xMin] >= $x + $half} continue
    if {[$box yMax] <= $y - $row_height / 2 || [$box yMin] >= $y + $row_height / 2} continue
    lappend found $inst
  }
  return $found
}
# the targets are found again with the new cells at theirs, so that a chain of new cells
# draws together instead of stretching between its ends
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $::eco_new_cells {
    set target [eco_target [$block findInst $name]]
    if {[llength $target]} {
      dict set targets $name $target
    }
  }
  foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    if {![dict exists $targets $name]} {
      if {$pass == 2} {
        error "$name connects to no placed cell"
      }
      continue
    }
    lassign [dict get $targets $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
  }
}
# Each row's occupied spans, from every cell but the new ones. A new cell goes into a free span
# near its target, such as a removed cell's, and fill is taken out only where there is none.
# Rows are keyed by their lower edge, since a macro splits a row into segments.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set row_bottom [lindex [lsort -integer [dict keys $segments]] 0]
set spans [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set first [expr {$row_bottom + max(0, ([$box yMin] - $row_bottom) / $row_height) * $row_height}]
  for {set row_y $first} {$row_y < [$box yMax]} {incr row_y $row_height} {
    dict lappend spans $row_y [list [$box xMin] [$box xMax]]
  }
}
proc eco_free_place {x y width} {
  global segments row_bottom row_height spans block
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set centre [expr {$row_bottom + (($y - $row_bottom) / $row_height) * $row_height}]
  set best {}
  foreach row_y [list $centre [expr {$centre - $row_height}] [expr {$centre + $row_height}]] {
    if {![dict exists $segments $row_y]} continue
    set taken {}
    if {[dict exists $spans $row_y]} {
      foreach span [dict get $spans $row_y] {
        lassign $span a b
        if {$b > $x - $reach && $a < $x + $reach} {
          lappend taken $span
        }
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach segment [dict get $segments $row_y] {
      lassign $segment xlo xhi site orient yhi
      set lo [expr {max($xlo, $x - $reach)}]
      set hi [expr {min($xhi, $x + $reach)}]
      if {$hi <= $lo} continue
      set cursor $lo
      set gaps {}
      foreach span $taken {
        lassign $span a b
        if {$b <= $lo || $a >= $hi} continue
        if {$a > $cursor} {
          lappend gaps [list $cursor $a]
        }
        set cursor [expr {max($cursor, $b)}]
      }
      if {$hi > $cursor} {
        lappend gaps [list $cursor $hi]
      }
      foreach gap $gaps {
        lassign $gap a b
        set position [expr {min(max($x - $width / 2, $a), $b - $width)}]
        set position [expr {$xlo + (($position - $xlo + $site - 1) / $site) * $site}]
        if {$position < $a || $position + $width > $b} continue
        set cost [expr {abs($position + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $position $orient]
        }
      }
    }
  }
  return $best
}
set in_gaps 0
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  lassign [dict get $targets $name] x y
  set width [[$inst getMaster] getWidth]
  set place [eco_free_place $x $y $width]
  if {[llength $place]} {
    lassign $place cost row_y position orient
    $inst setOrient $orient
    $inst setLocation $position $row_y
    $inst setPlacementStatus PLACED
    dict lappend spans $row_y [list $position [expr {$position + $width}]]
    incr in_gaps
    continue
  }
  set plain [eco_window_fill $x $y $width $fill_masters]
  set plain_width 0
  foreach fill $plain {
    incr plain_width [[$fill getMaster] getWidth]
  }
  set chosen $plain
  if {$plain_width < 2 * $width} {
    lappend chosen {*}[eco_window_fill $x $y $width $decap_masters]
  }
  foreach fill $chosen {
    lappend removed_fill [list [$fill getName] [[$fill getMaster] getName]]
    odb::dbInst_destroy $fill
  }
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
puts "new cells placed in free spans: $in_gaps of [llength $::eco_new_cells]"
puts "fill taken out for the new cells: [llength $removed_fill]"
detailed_placement
check_placement -verbose
filler_placement $fill_cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_supplies
write_db $run_dir/placed.odb

# routing: the touched nets and those of the new cells, from scratch
foreach name $::eco_new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $run_dir/grt.odb
detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
check_antennas -report_file $run_dir/route_antennas.txt

# moved cells: none of the start layout's may move
set moved {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  incr kept
  if {[lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "start cells kept: $kept, moved: [llength $moved]"

set out [open $summary_file w]
puts $out "cells_added [llength $::eco_new_cells]"
puts $out "cells_removed [llength $::eco_removed_cells]"
puts $out "fill_removed [llength $removed_fill]"
puts $out "cells_moved [llength $moved]"
puts $out "nets_routed [llength $touched]"
foreach item $::eco_removed_cells {
  puts $out "removed_cell [join $item { }]"
}
foreach item $removed_fill {
  puts $out "removed_fill [join $item { }]"
}
foreach name $moved {
  puts $out "moved_cell $name"
}
foreach name $touched {
  puts $out "routed_net $name"
}
close $out

report_cell_usage
check_placement -verbose
save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage final
write_spef $run_dir/final.spef
