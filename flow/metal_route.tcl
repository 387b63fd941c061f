source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] hook.tcl]

set start [clock milliseconds]
set run_dir $env(FLOW_RUN_DIR)
file mkdir $run_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $env(METAL_BASE_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# edits
source $env(METAL_EDITS_TCL)
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "can't connect $inst_name/$pin to $net_name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed [concat $new_nets $tapped $rerouted]
puts "edits: [llength $connections] pins moved, [llength $changed] nets to route"

# The router moves ordinary neighbours to make way, dont_touch or not, so in this scratch
# session every net that the edit leaves is made special, with its wiring as special wires.
set held {}
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  lappend held $net
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "held: [llength $held] nets, $shapes shapes"

proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# A tapped net's old wire, fixed in this session, can reach Metal5 or TopMetal1. The router
# joined a branch to such a wire by a Via4 (run t1), and with the top layer at Metal4 it no
# longer saw the upper wire and joined the pieces below it again, in loops. The cut layers
# above each tapped net's upper wire are therefore blocked by a thin line along the wire's
# middle, which every cut onto the wire must cross and which stays clear of the neighbours'
# cuts, with windows at the net's own cuts and at the wire's ends, where a neighbour's cut can
# stand close, so that a branch joins it on Metal4 or below. The compare check proves the
# layers.
set cut_above {Metal5 Via4 TopMetal1 TopVia1}
set blocked 0
foreach name $tapped {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set rects {}
  set cuts {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      lappend cuts $x $y
    } elseif {[dict exists $cut_above [[$shape getTechLayer] getName]]} {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    set cut_layer [[ord::get_db_tech] findLayer [dict get $cut_above $layer]]
    set window [expr {[$cut_layer getWidth] / 2 + 2 * [$cut_layer getSpacing]}]
    set along [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
    set line 10
    if {$along eq "x"} {
      set middle [expr {($y0 + $y1) / 2}]
      set y0 [expr {$middle - $line}]
      set y1 [expr {$middle + $line}]
    } else {
      set middle [expr {($x0 + $x1) / 2}]
      set x0 [expr {$middle - $line}]
      set x1 [expr {$middle + $line}]
    }
    set edges {}
    foreach {x y} $cuts {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend edges [expr {$along eq "x" ? $x : $y}]
      }
    }
    set clear [expr {2 * [$cut_layer getSpacing]}]
    set from [expr {($along eq "x" ? $x0 : $y0) + $clear}]
    set end [expr {($along eq "x" ? $x1 : $y1) - $clear}]
    foreach centre [concat [lsort -integer $edges] [expr {$end + $window}]] {
      set to [expr {min($centre - $window, $end)}]
      if {$to > $from} {
        if {$along eq "x"} {
          odb::dbObstruction_create $block $cut_layer $from $y0 $to $y1
        } else {
          odb::dbObstruction_create $block $cut_layer $x0 $from $x1 $to
        }
        incr blocked
      }
      set from [expr {$centre + $window}]
    }
  }
}
puts "cut blockages above tapped nets' upper wire: $blocked"

# the changed nets on Metal2-Metal4, which the hook also gives them as a layer range
set route_options {}
set antenna_options {}
set_routing_layers -signal $signal_layers
hook metal_routing
global_route -congestion_report_file $run_dir/metal_congestion.rpt
detailed_route {*}$route_options -output_drc $run_dir/metal_route_drc.rpt
if {[route_violations $run_dir/metal_route_drc.rpt]} {
  error "routing left violations, see $run_dir/metal_route_drc.rpt"
}

# antennas on the changed nets, mended by jumpers alone
proc antenna_violations {names} {
  set count 0
  foreach name $names {
    incr count [check_antennas -net $name]
  }
  return $count
}
set antenna_rounds 0
while {[antenna_violations $changed] > 0} {
  if {[incr antenna_rounds] > 3} {
    error "antenna violations left on the changed nets after three rounds of jumpers"
  }
  repair_antennas $antenna_diode -jumper_only {*}$antenna_options -ratio_margin $antenna_margin
  detailed_route {*}$route_options -output_drc $run_dir/metal_route_drc.rpt
  if {[route_violations $run_dir/metal_route_drc.rpt]} {
    error "routing after the jumpers left violations, see $run_dir/metal_route_drc.rpt"
  }
}
puts "antenna rounds: $antenna_rounds, violations on the changed nets: 0"

if {[llength [$block getInsts]] != $cells} {
  error "the cell count went from $cells to [llength [$block getInsts]]"
}

# the changed nets' wire by layer
set list_file [open $env(METAL_NET_LIST) w]
foreach name $changed {
  set net [$block findNet $name]
  set kind [expr {$name in $new_nets ? "new" : ($name in $tapped ? "tapped" : "rerouted")}]
  set lengths [dict create]
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
      } else {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  set layers {}
  dict for {layer length} $lengths {
    lappend layers [format "%s %.2f" $layer [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
  puts $list_file [join [list $kind $name [llength [$net getITerms]] $vias {*}$layers] "\t"]
}
close $list_file

# The DEF writer refuses a special wire that is an odd number of database units wide in both
# directions, as some pin patches are, so the held nets lose their special wires before the
# scratch DEF is written. It carries the changed nets' wiring only.
foreach net $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $env(METAL_SCRATCH_DEF)
puts [format "metal route: %d nets routed in %.1f s" [llength $changed] [expr {([clock milliseconds] - $start) / 1000.0}]]
