source [file join [file dirname [info script]] settings.tcl]

set def_file $env(CHECK_DEF)
if {![file readable $def_file]} {
  error "can't read $def_file"
}
source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}
proc microns {value} {
  expr {double($value) / $::dbu}
}

# settings against the specification's targets
if {$core_aspect != 4.0} { fail "settings: aspect $core_aspect, target 4" }
if {$die_area_limit > 2720000.0} { fail "settings: die area limit $die_area_limit um2, at most 2720000" }
if {$macro_channel < 40.0} { fail "settings: macro channel $macro_channel um, at least 40" }
if {2 * $macro_halo < 40.0} { fail "settings: macro halo $macro_halo um leaves channels under 40 um" }
if {$signal_layers ne "Metal2-TopMetal1"} { fail "settings: signal layers $signal_layers, expected Metal2-TopMetal1" }
if {$scan_chains_core != 7 || $scan_chains_port != 1} { fail "settings: $scan_chains_core + $scan_chains_port scan chains, expected 7 + 1" }
pass "settings: aspect, die area, channels, layers and chains"

# outline: 4:1 in whole rows and sites, the die within 2.72 mm2
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set aspect [expr {$core_width / $core_height}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set rows [expr {[$core dy] / [$site getHeight]}]
set sites [expr {[$core dx] / [$site getWidth]}]
set failed_before [llength $failures]
if {abs($aspect - 4.0) > 0.01} {
  fail [format "outline: aspect %.3f, target 4" $aspect]
}
if {$die_area > 2720000.0} {
  fail [format "outline: die %.2f x %.2f um, %.0f um2, over 2720000 um2" [microns [$die dx]] [microns [$die dy]] $die_area]
}
if {[$core dy] % [$site getHeight] || [$core dx] % [$site getWidth]} {
  fail [format "outline: core %.2f x %.2f um is not whole rows and sites" $core_width $core_height]
}
if {[llength $failures] == $failed_before} {
  pass [format "outline: core %.2f x %.2f um (%d rows of %d sites), aspect %.3f, die %.0f um2" \
    $core_width $core_height $rows $sites $aspect $die_area]
}
# flops not yet swapped count at their scan twin's size, as the floorplan sized the outline
set cell_area 0.0
set macros {}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set sized $master
  if {[dict exists $scan_twins [$master getName]]} {
    set sized [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$sized getWidth]] * [microns [$sized getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
# Cells at scan-flop size and the macros fill 61% of the core at the floorplan. Repairs and the
# clock tree add up to a sixth of the cell area on this kit, so a later stage may read up to 70%.
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$utilization < 0.60 || $utilization > 0.70} {
  fail [format "utilization: %.1f%%, expected 61%% at the floorplan and at most 70%% later" [expr {100 * $utilization}]]
} else {
  pass [format "utilization: %.1f%%" [expr {100 * $utilization}]]
}

# macros: count, strips, orientation, legality, channels
proc kind_of {inst} {
  dict for {kind master} $::macro_masters {
    if {[[$inst getMaster] getName] eq $master} { return $kind }
  }
  return other
}
set counts [dict create preamble 0 descriptor 0 queue 0 other 0]
foreach inst $macros {
  dict incr counts [kind_of $inst]
}
if {$counts ne {preamble 3 descriptor 2 queue 2 other 0}} {
  fail "macros: found $counts, expected 3 preamble, 2 descriptor and result, 2 queue"
}
set failed_before [llength $failures]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set kind [kind_of $inst]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro $name is off the 5 nm grid"
  }
  if {$kind eq "preamble" && [$box yMax] != [$core yMax]} {
    fail "macro $name is not on the north edge"
  }
  if {$kind ne "preamble" && [$box yMin] != [$core yMin]} {
    fail "macro $name is not on the south edge"
  }
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_y [expr {$pin_y + [[$iterm getBBox] yCenter]}]
    incr pins
  }
  set pin_y [expr {$pin_y / $pins}]
  set facing_core [expr {$kind eq "preamble" ? $pin_y < [$box yCenter] : $pin_y > [$box yCenter]}]
  if {!$facing_core} {
    fail "macro $name has its pins away from the core ([$inst getOrient])"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax],
                       [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {[microns $gap] < 40.0} {
      fail [format "channel: %s and %s are %.1f um apart" $name [$other getName] [microns $gap]]
    }
  }
}
# strip ends: preamble memories at the east end, descriptor and result memories at the west end
set preamble_east [$core xMin]
set descriptor_west [$core xMax]
foreach inst $macros {
  switch [kind_of $inst] {
    preamble { set preamble_east [expr {max($preamble_east, [[$inst getBBox] xMax])}] }
    descriptor { set descriptor_west [expr {min($descriptor_west, [[$inst getBBox] xMin])}] }
  }
}
if {[microns [expr {[$core xMax] - $preamble_east}]] > 1.0} {
  fail "macros: the preamble strip ends [format %.1f [microns [expr {[$core xMax] - $preamble_east}]]] um short of the east edge"
}
if {$descriptor_west != [$core xMin]} {
  fail "macros: the descriptor and result memories do not start at the west edge"
}
if {[llength $failures] == $failed_before} {
  pass "macros: [llength $macros] on their strips, facing the core, on the grid and 40 um apart"
}

# keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "keep-out: [$inst getName] lies within $macro_halo um of [$macro getName]" }
    }
  }
}
if {!$intruders} { pass "keep-outs: no cell within $macro_halo um of a macro" }

# pins: sides and layers
set die [$block getDieArea]
set preamble_west [$core xMax]
set queue_east [$core xMin]
foreach inst $macros {
  if {[kind_of $inst] eq "preamble"} { set preamble_west [expr {min($preamble_west, [[$inst getBBox] xMin])}] }
  if {[kind_of $inst] eq "queue"} { set queue_east [expr {max($queue_east, [[$inst getBBox] xMax])}] }
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { fail "pin $name on $layer, expected TopMetal1"; incr misplaced }
        continue
      }
      if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} { fail "pin $name on $layer"; incr misplaced }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[string match in_* $name]} {
        set ok [expr {[$shape yMax] == [$die yMax] && $x < $preamble_west}]
        set side "north, west of the preamble memories"
      } elseif {[string match out_* $name]} {
        set ok [expr {[$shape yMin] == [$die yMin] && $x > $queue_east}]
        set side "south, east of the queue memories"
      } else {
        set ok [expr {[$shape xMin] == [$die xMin]}]
        set side "west"
      }
      if {!$ok} { fail "pin $name is not on the $side edge"; incr misplaced }
    }
  }
}
if {!$misplaced} { pass "pins: [llength [$block getBTerms]] on their edges and layers" }

# pins: release 2.3's order along each edge
set order_file [file join [file dirname [info script]] pin_order.txt]
set reference [open $order_file]
set edges_checked 0
foreach line [split [read $reference] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set expected [lassign $line edge]
  set placed {}
  foreach name $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin order: $name is missing"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$edge eq "west" ? [$box yCenter] : [$box xCenter]}]
    lappend placed [list $along $name]
  }
  set found [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
  if {$found ne $expected} {
    set index 0
    while {[lindex $found $index] eq [lindex $expected $index]} { incr index }
    fail "pin order: the $edge edge differs from release 2.3 at position $index ([lindex $found $index] for [lindex $expected $index])"
  } else {
    incr edges_checked
  }
}
close $reference
if {$edges_checked != 3} {
  fail "pin order: $edges_checked of 3 edges in release 2.3's order"
} else {
  pass "pin order: north, south and west edges in release 2.3's order"
}

# supply grid layers, TopMetal2 left to the chip
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}

# register file inside its region, which spans the band in the middle
set region [$block findRegion regfile]
if {$region eq "NULL"} {
  fail "region regfile is missing"
} else {
  set region_box [lindex [$region getBoundaries] 0]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax]
          || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
        incr outside
        if {$outside <= 5} { fail "region: [$inst getName] lies outside the register file region" }
      }
    }
  }
  set strays 0
  foreach inst [$block getInsts] {
    if {[string match u_regfile.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
      incr strays
      if {$strays <= 5} { fail "region: [$inst getName] belongs to no group" }
    }
  }
  set centre_offset [expr {abs(([$region_box xMin] + [$region_box xMax]) / 2.0 - [$core xCenter]) / [$core dx]}]
  if {$centre_offset > 0.1} {
    fail [format "region: centre %.0f%% of the length away from the middle" [expr {100 * $centre_offset}]]
  }
  if {[microns [$region_box dy]] < 0.6 * $core_height} {
    fail "region: [format %.0f [microns [$region_box dy]]] um high, it must span the band"
  }
  if {!$members} {
    fail "region: no cells in it"
  } elseif {!$outside && !$strays} {
    pass "region: $members register file cells inside"
  }
}

# cell density, without decap and fill, in the band between the strips' keep-outs and in the
# register file's region
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[kind_of $inst] eq "preamble"} {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  }
}
set spacers [concat [dict keys $decap_cells] $fill_cells]
set band_area 0.0
set region_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $spacers || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$box yCenter] > $band_bottom && [$box yCenter] < $band_top} {
    set band_area [expr {$band_area + $area}]
  }
  if {$region ne "NULL" && [$box xCenter] > [$region_box xMin] && [$box xCenter] < [$region_box xMax]
      && [$box yCenter] > [$region_box yMin] && [$box yCenter] < [$region_box yMax]} {
    set region_area [expr {$region_area + $area}]
  }
}
set band_box_area [expr {[microns [$core dx]] * [microns [expr {$band_top - $band_bottom}]]}]
puts [format "density: band %.2f x %.2f um holds %.0f um2 of cells, %.1f%%" \
  [microns [$core dx]] [microns [expr {$band_top - $band_bottom}]] $band_area [expr {100 * $band_area / $band_box_area}]]
if {$region ne "NULL"} {
  set region_box_area [expr {[microns [$region_box dx]] * [microns [$region_box dy]]}]
  puts [format "density: register file region %.2f x %.2f um holds %.0f um2 of cells, %.1f%%" \
    [microns [$region_box dx]] [microns [$region_box dy]] $region_area [expr {100 * $region_area / $region_box_area}]]
}

# scan chains, traced from scan_in to scan_out through buffers, delay cells and inverters,
# which repairs may share with the functional fanout of a flop
proc repeater_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { return [list [$inst findITerm X] 0] }
  if {[string match sg13g2_inv_* $name]} { return [list [$inst findITerm Y] 1] }
  return {}
}
proc loads_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set repeater [repeater_output [$iterm getInst]]
    if {[llength $repeater]} {
      lassign $repeater output inverts
      if {[$output getNet] ne "NULL"} {
        set found [concat $found [loads_through_buffers [$output getNet] [expr {$inverted ^ $inverts}]]]
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inverted]
    }
  }
  return $found
}
proc driver_through_buffers {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    if {![llength [repeater_output $cell]]} { return $driver }
    set net [[$cell findITerm A] getNet]
  }
}
proc clock_root {net} {
  set driver [driver_through_buffers $net]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set gate [$driver getInst]
    if {[$gate findITerm GCLK] ne "NULL"} {
      set driver [driver_through_buffers [[$gate findITerm CLK] getNet]]
    } else {
      return NULL
    }
  }
  if {$driver eq "NULL"} { return NULL }
  $driver getName
}
set scan_masters [dict values $scan_twins]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flop_count
    set root([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
  }
}
proc first_stage {flop} {
  global root
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_through_buffers $net]
  if {$driver eq "NULL"} { return 0 }
  if {[$driver getTypeName] eq "dbBTerm"} { return 1 }
  set source [[$driver getInst] getName]
  expr {[info exists root($source)] && $root($source) ne $root([$flop getName])}
}
set chained 0
set chains 0
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan chain $k: scan_in\[$k\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last NULL
  while 1 {
    set loads [lmap entry [loads_through_buffers $net] {
      set load [lindex $entry 0]
      if {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] ne "SCD"} continue
      if {[$load getTypeName] eq "dbBTerm" && ![string match scan_out* [$load getName]]} continue
      set entry
    }]
    if {[llength $loads] != 1} {
      fail "scan chain $k breaks after $length flops ([llength $loads] shift loads)"
      break
    }
    lassign [lindex $loads 0] load inverted
    if {$inverted} {
      fail "scan chain $k inverts after $length flops"
    }
    if {[$load getTypeName] eq "dbBTerm"} {
      if {[$load getName] ne "scan_out\[$k\]"} { fail "scan chain $k ends at [$load getName]" }
      break
    }
    set last [$load getInst]
    incr length
    lappend clocks $root([$last getName])
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $length > $flop_count} {
      fail "scan chain $k: [$last getName] has no output"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$k < $scan_chains_core ? "clk" : "reg_clk"}]
  if {$clocks ne $expected} { fail "scan chain $k runs on clocks $clocks, expected $expected" }
  if {$last ne "NULL" && [first_stage $last]} { fail "scan chain $k ends on a synchronizer's first stage, [$last getName]" }
  incr chained $length
  incr chains
  puts "scan chain $k: $length flops on $clocks"
}
if {$chained != $flop_count} {
  fail "scan: $chained of $flop_count flops in chains"
} elseif {$chains == 8} {
  pass "scan: 8 chains hold all $flop_count flops"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: all passed"
