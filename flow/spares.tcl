# Spare cell clusters for metal-only changes, made after the first global placement and before
# the scan chains are stitched, so that the spare flops join the chains. Each cluster is set on
# legal rows at its grid point and held there (FIRM) through the timing-driven placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: port $name has no net"
  }
  $bterm getNet
}
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# nets that the spare flops and gates share with the design
set clock_net [port_net clk]
set scan_mode_net [port_net scan_mode]
set scan_enable_net [port_net scan_en]

# The core domain's synchronized reset is the net that the reset synchronizer's last stage
# feeds and that most of the core's flops take at RESET_B.
set reset_register ""
foreach inst [$block getInsts] {
  if {[string match $spare_reset_register* [$inst getName]]} {
    set reset_register $inst
  }
}
if {$reset_register eq ""} {
  error "spares: no register $spare_reset_register*"
}
set reset_net NULL
set reset_loads 0
foreach sink [[[$reset_register findITerm Q] getNet] getITerms] {
  if {![$sink isInputSignal]} continue
  foreach iterm [[$sink getInst] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "RESET_B"} { incr loads }
    }
    if {$loads > $reset_loads} {
      set reset_net [$iterm getNet]
      set reset_loads $loads
    }
  }
}
if {$reset_net eq "NULL"} {
  error "spares: no reset net behind $spare_reset_register"
}
puts "spares: reset net [$reset_net getName] with $reset_loads flops"

# geometry: the band between the memory strips and the free ends of the strips
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set north_macros {}
set south_macros {}
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set span [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
  if {[microns [$box yCenter]] > $core_middle} {
    lappend north_macros $span
    set band_top [expr {min($band_top, [microns [$box yMin]] - $macro_halo)}]
  } else {
    lappend south_macros $span
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $macro_halo)}]
  }
}

# stretches of a strip not covered by its memories and their halos
proc free_ends {spans left right minimum} {
  set ends {}
  set x $left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    if {$from - $x >= $minimum} {
      lappend ends [list $x $from]
    }
    set x [expr {max($x, $to)}]
  }
  if {$right - $x >= $minimum} {
    lappend ends [list $x $right]
  }
  return $ends
}

# cluster centres, named by row and column
set site [[master_of sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set centres {}

# The band's rows are staggered by half the pitch, and spaced so that a site on the band's edge
# and one midway between two rows are equally far from the nearest cluster. The rows whose
# columns stop half a pitch short of the band's ends get one more cluster at each end, since
# a site there between two rows is otherwise the farthest of all from a spare.
set band_length [expr {$core_right - $core_left}]
set band_height [expr {$band_top - $band_bottom}]
set columns [expr {int(ceil($band_length / $spare_pitch - 1e-9))}]
set pitch [expr {$band_length / $columns}]
set row_spacing [expr {($band_height + $pitch / 2) / $spare_band_rows}]
set edge_spacing [expr {$row_spacing / 2 - $pitch / 4}]
for {set row 0} {$row < $spare_band_rows} {incr row} {
  set y [expr {$band_bottom + $edge_spacing + $row * $row_spacing}]
  if {$row % 2} {
    set places {}
    for {set column 0} {$column <= $columns} {incr column} {
      lappend places [expr {$column * $pitch}]
    }
  } else {
    set places [list 0.0]
    for {set column 0} {$column < $columns} {incr column} {
      lappend places [expr {($column + 0.5) * $pitch}]
    }
    lappend places $band_length
  }
  set column 0
  foreach place $places {
    lappend centres [format b%d_%02d $row $column] [expr {$core_left + $place}] $y
    incr column
  }
}

# one row of clusters along each free end, at its middle height
set strips [list n $north_macros $band_top $core_top s $south_macros $core_bottom $band_bottom]
foreach {side spans bottom top} $strips {
  set index 0
  foreach end [free_ends $spans $core_left $core_right $spare_cluster_width] {
    lassign $end from to
    set count [expr {int(ceil(($to - $from) / $spare_pitch - 1e-9))}]
    for {set column 0} {$column < $count} {incr column} {
      lappend centres [format %s%d_%02d $side $index $column] \
        [expr {$from + ($column + 0.5) * ($to - $from) / $count}] [expr {($bottom + $top) / 2}]
    }
    incr index
  }
}

# register file region
set region [$block findRegion regfile]
set region_box [lindex [$region getBoundaries] 0]
set region_group [lindex [$region getGroups] 0]
set region_left [microns [$region_box xMin]]
set region_right [microns [$region_box xMax]]
set region_bottom [microns [$region_box yMin]]
set region_top [microns [$region_box yMax]]

set rows [lsort -real -index 1 [lmap row [$block getRows] {
  list $row [microns [lindex [$row getOrigin] 1]]
}]]
proc row_at {x y width} {
  foreach entry $::rows {
    lassign $entry row row_y
    if {abs($row_y - $y) > 1e-3} continue
    set box [$row getBBox]
    if {$x >= [microns [$box xMin]] - 1e-6 && $x + $width <= [microns [$box xMax]] + 1e-6} {
      return $row
    }
  }
  return NULL
}

# A cluster is laid in five shelves: the gates side by side in the middle of the middle one and
# the other cells in the four quadrants around them, a flop in each outer corner. Each gate's
# flops lie on its own side, so that its gated clock stays short. The instances of any other
# kind go round the quadrants, a pair on a diagonal, so that from every side some instance of
# each kind is no farther than the cluster's centre.
if {$spare_flops % $spare_gates} {
  error "spares: $spare_flops flops don't share out over $spare_gates gates"
}
set flops_per_gate [expr {$spare_flops / $spare_gates}]
set tie_masters [dict create low $spare_tie_low high $spare_tie_high]
set quadrant_orders {{0 3 1 2} {1 2 0 3}}
set flop_quadrants {0 2 1 3}
set shelves_per_half 2
set cluster_sites [expr {int(ceil($spare_cluster_width / $site_width - 1e-9))}]
set half_sites [expr {$cluster_sites / 2}]
set cluster_length [expr {$cluster_sites * $site_width}]
set block_height [expr {(2 * $shelves_per_half + 1) * $row_height}]
proc sites_of {inst} {
  set master [$inst getMaster]
  expr {int(round([$master getWidth] / double([[$master getSite] getWidth])))}
}

set created 0
set spare_places [dict create]
set cluster_report [open $run_dir/spare_clusters.txt w]
foreach {cluster centre_x centre_y} $centres {
  set prefix spare_${cluster}

  # cells, each with its quadrant: 0 lower left, 1 lower right, 2 upper left, 3 upper right
  set quadrants [dict create 0 {} 1 {} 2 {} 3 {}]
  set gates {}
  for {set k 0} {$k < $spare_gates} {incr k} {
    lappend gates [odb::dbInst_create $block [master_of $spare_gate] ${prefix}_gate_$k]
  }
  set flops {}
  for {set k 0} {$k < $spare_flops} {incr k} {
    set flop [odb::dbInst_create $block [master_of $spare_flop] ${prefix}_flop_$k]
    lappend flops $flop
    dict lappend quadrants [lindex $flop_quadrants [expr {$k % 4}]] $flop
  }

  # tied inputs: the gates' enable, the flops' data and every input of the logic spares
  set tied [dict create low [lmap gate $gates { $gate findITerm GATE }] high {}]
  set untouched {}
  foreach flop $flops {
    dict lappend tied low [$flop findITerm D]
  }
  set kind_index 0
  foreach {kind master count polarity} $spare_logic {
    set order [lindex $quadrant_orders [expr {$kind_index % 2}]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [master_of $master] ${prefix}_${kind}_$k]
      lappend untouched $inst
      dict lappend quadrants [lindex $order [expr {$k % 4}]] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend tied $polarity $iterm
        }
      }
    }
    incr kind_index
  }

  # gates, each clocking its own flops
  set gated_clocks {}
  foreach gate $gates {
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_mode_net
    set gated_clock [odb::dbNet_create $block ${prefix}_gclk_[llength $gated_clocks]]
    [$gate findITerm GCLK] connect $gated_clock
    lappend gated_clocks $gated_clock
  }
  set k 0
  foreach flop $flops {
    [$flop findITerm CLK] connect [lindex $gated_clocks [expr {$k / $flops_per_gate}]]
    [$flop findITerm SCE] connect $scan_enable_net
    [$flop findITerm RESET_B] connect $reset_net
    incr k
  }

  # ties, none holding more than the fanout limit
  set polarity_index 0
  dict for {polarity iterms} $tied {
    set count [llength $iterms]
    set ties [expr {int(ceil(double($count) / $spare_tie_fanout))}]
    set order [lindex $quadrant_orders [expr {$polarity_index % 2}]]
    for {set k 0} {$k < $ties} {incr k} {
      set tie [odb::dbInst_create $block [master_of [dict get $tie_masters $polarity]] ${prefix}_tie${polarity}_$k]
      lappend untouched $tie
      dict lappend quadrants [lindex $order [expr {$k % 4}]] $tie
      set net [odb::dbNet_create $block ${prefix}_${polarity}_$k]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      set first [expr {$k * $count / $ties}]
      set last [expr {($k + 1) * $count / $ties - 1}]
      foreach iterm [lrange $iterms $first $last] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
    incr polarity_index
  }

  # Logic spares and ties are kept from repair; the gates and flops stay free, since the tree
  # builder stops on a flop or gate that it may not touch.
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }

  # the cluster's corner, inside or outside the register file region as its centre lies
  set in_region [expr {$centre_x >= $region_left && $centre_x <= $region_right
                       && $centre_y >= $region_bottom && $centre_y <= $region_top}]
  set left [expr {$centre_x - $cluster_length / 2}]
  set left [expr {max($core_left, min($core_right - $cluster_length, $left))}]
  if {$in_region} {
    set left [expr {max($region_left, min($region_right - $cluster_length, $left))}]
  } elseif {$left + $cluster_length > $region_left && $left < $region_right
            && $centre_y >= $region_bottom && $centre_y <= $region_top} {
    set left [expr {$centre_x < ($region_left + $region_right) / 2 ? $region_left - $cluster_length : $region_right}]
  }
  set left [expr {$core_left + $site_width * ceil(($left - $core_left) / $site_width - 1e-9)}]
  set bottom [expr {$core_bottom + $row_height * round(($centre_y - $block_height / 2 - $core_bottom) / $row_height)}]

  # places in sites from the cluster's corner: the gates abutting about the centre, each
  # quadrant filled widest first from its outer shelf and outer edge
  set places [dict create]
  set column [expr {$half_sites - [tcl::mathop::+ {*}[lmap gate $gates { sites_of $gate }]] / 2}]
  foreach gate $gates {
    dict set places $gate [list $column $shelves_per_half]
    incr column [sites_of $gate]
  }
  dict for {quadrant members} $quadrants {
    set used [lrepeat $shelves_per_half 0]
    set members [lsort -integer -decreasing -command {apply {{a b} {expr {[sites_of $a] - [sites_of $b]}}}} $members]
    foreach inst $members {
      set width [sites_of $inst]
      set placed 0
      for {set shelf 0} {$shelf < $shelves_per_half} {incr shelf} {
        if {[lindex $used $shelf] + $width > $half_sites} continue
        set offset [lindex $used $shelf]
        set column [expr {$quadrant % 2 ? $cluster_sites - $offset - $width : $offset}]
        set row [expr {$quadrant < 2 ? $shelf : 2 * $shelves_per_half - $shelf}]
        dict set places $inst [list $column $row]
        lset used $shelf [expr {$offset + $width}]
        set placed 1
        break
      }
      if {!$placed} {
        error "spares: the recipe does not fit a cluster [format %.2f $cluster_length] um long"
      }
    }
  }

  dict for {inst place} $places {
    lassign $place column shelf
    set x [expr {$left + $column * $site_width}]
    set y [expr {$bottom + $shelf * $row_height}]
    set row [row_at $x $y [microns [[$inst getMaster] getWidth]]]
    if {$row eq "NULL"} {
      error [format "spares: %s at (%.2f, %.2f) lies on no row" [$inst getName] $x $y]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set spare_places [$inst getName] [$inst getLocation]
    if {$in_region} {
      $region_group addInst $inst
    }
    incr created
  }
  puts $cluster_report [format "%s %.2f %.2f %d %s" $cluster $left $bottom [dict size $places] [expr {$in_region ? "regfile" : "-"}]]
}
close $cluster_report
global_connect
set band_clusters [llength [lsearch -all -glob [lmap {name x y} $centres { set name }] b*]]
puts [format "spares: %d clusters (%d in the band, %d in the free ends), %d cells" [expr {[llength $centres] / 3}] \
  $band_clusters [expr {[llength $centres] / 3 - $band_clusters}] $created]
puts [format "spares: band %.2f um high, rows %.1f um apart and %.1f um from its edges at a pitch of %.1f um,\
  sites on its edges and midway between rows %.1f um from the nearest cluster centre" $band_height $row_spacing \
  $edge_spacing $pitch [expr {$edge_spacing + $pitch / 2}]]
save_stage spares
