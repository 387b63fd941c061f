source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_verilog $run_dir/synth.v
link_design $design_top
read_constraints
check_constrained $run_dir/floorplan_unconstrained.txt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# measured area, flops at their scan twin's size
proc scan_area {inst} {
  global scan_twins db dbu
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [scan_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [scan_area $inst]}]
  }
}

# outline: whole rows and sites at 4:1, the most rows whose die fits the limit
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {int(sqrt($die_area_limit / $core_aspect) / $row_height)}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$site_width * round($core_aspect * $core_height / $site_width)}]
  set die_right [expr {$core_width + 2 * $core_margin_x}]
  set die_top [expr {$core_height + 2 * $core_margin_y}]
  if {$die_right * $die_top <= $die_area_limit} break
  incr rows -1
}
puts [format "outline: %d rows, core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2)" \
  $rows $core_width $core_height $die_right $die_top [expr {$die_right * $die_top}]]
puts [format "outline: cells %.0f um2 and macros %.0f um2 at scan-flop size fill %.2f%% of the core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_right - $core_margin_x}] [expr {$die_top - $core_margin_y}]]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}
proc width_of {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc height_of {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc snap {value grid} {
  expr {$grid * floor($value / $grid + 1e-9)}
}
proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-9)}
}

set preamble_memories [macros_of [dict get $macro_masters preamble]]
set descriptor_memories [macros_of [dict get $macro_masters descriptor]]
set queue_memories [macros_of [dict get $macro_masters queue]]
if {[llength $preamble_memories] != 3 || [llength $descriptor_memories] != 2 || [llength $queue_memories] != 2} {
  error "expected 3 preamble, 2 descriptor and result, and 2 queue memories"
}

# north strip: preamble memories flush with the east end, pins facing south
set strip_length [expr {-$macro_channel}]
foreach inst $preamble_memories {
  set strip_length [expr {$strip_length + [width_of $inst] + $macro_channel}]
}
set x [snap [expr {$core_right - $strip_length}] $site_width]
foreach inst $preamble_memories {
  set y [expr {$core_top - [height_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [snap_up [expr {$x + [width_of $inst] + $macro_channel}] $site_width]
}

# south strip: descriptor and result memories at the west end, queue memories at the east end
# beside the decoder pins, all with pins facing north
set x $core_left
foreach inst $descriptor_memories {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  set x [snap_up [expr {$x + [width_of $inst] + $macro_channel}] $site_width]
}
set descriptor_east [expr {$x - $macro_channel}]
set x [expr {$core_right - $decoder_pin_span}]
foreach inst [lreverse $queue_memories] {
  set x [snap [expr {$x - [width_of $inst]}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  set x [expr {$x - $macro_channel}]
}
set queue_west [expr {$x + $macro_channel}]
if {$queue_west - $descriptor_east < $macro_channel} {
  error "the south strip does not fit in a core of [format %.1f $core_width] um"
}

# macros legal: inside the core, on the grid, apart by the channel
set macros [concat $preamble_memories $descriptor_memories $queue_memories]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left * $dbu || [$box yMin] < $core_bottom * $dbu
      || [$box xMax] > $core_right * $dbu || [$box yMax] > $core_top * $dbu} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set gap [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax],
                       [[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
    if {$gap < $macro_channel * $dbu - 1} {
      error "[$inst getName] and [$other getName] are closer than $macro_channel um"
    }
  }
  $inst setPlacementStatus FIRM
}

# rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set band_bottom [expr {$core_bottom + [height_of [lindex $descriptor_memories 0]] + $macro_halo}]
set band_top [expr {$core_top - [height_of [lindex $preamble_memories 0]] - $macro_halo}]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins keep release 2.3's edges, layers and order: channelizer north, west of the preamble
# strip; decoder south, east of the queue strip; register port, clocks, resets and scan west,
# within the band. pins.tcl holds the places that pin_places.py derived from release 2.3's
# abstract for this outline.
source [file join [file dirname [info script]] pins.tcl]

# register file region across the band in the middle of the length
set regfile_cells {}
set regfile_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_regfile.* [$inst getName]]} continue
  lappend regfile_cells $inst
  set regfile_area [expr {$regfile_area + [scan_area $inst]}]
}
if {![llength $regfile_cells]} {
  error "no cell of u_regfile found"
}
set region_width [expr {$regfile_area / $regfile_density / ($band_top - $band_bottom)}]
set region_left [snap [expr {$core_left + ($core_width - $region_width) / 2}] $site_width]
set region_right [snap [expr {$region_left + $region_width}] $site_width]
set region [odb::dbRegion_create $block regfile]
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round($region_right * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_cells {
  $group addInst $inst
}
puts [format "regfile region: %d cells, %.0f um2, x %.1f to %.1f um" [llength $regfile_cells] $regfile_area $region_left $region_right]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 crosses the memories' Metal4 supply pins and meets the TopMetal1 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [dict values $macro_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen
check_supplies

save_stage floorplan
