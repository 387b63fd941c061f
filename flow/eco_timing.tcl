# Timing ECO on the routed database, timed as sign-off times it. The routed repair before it
# reads the nominal extraction, while sign-off scales every capacitance by 1.12 at the slow corner
# and 0.88 at the fast one. Here the routed layout is timed on those two corners' parasitics,
# and each path that misses the setup margin gets its slowest resizable cell one size larger,
# until every endpoint meets the margin or no cell on its path can grow. Only the resized
# cells move, plain fill beside them makes room, and only their nets are routed again. Without
# a miss, the routed database passes through unchanged.
source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/routed.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc read_corner_parasitics {nominal prefix} {
  global corner_capacitance_scales
  foreach corner {slow fast} {
    set spef ${prefix}_$corner.spef
    write_corner_spef $nominal $spef [dict get $corner_capacitance_scales $corner]
    read_spef -corner $corner $spef
  }
}
read_corner_parasitics $run_dir/routed.spef $run_dir/routed
report_stage routed_corners

# the next size of a cell, within its family (sg13g2_NAME_DRIVE) and outside the dont-use list
proc next_size {master_name} {
  global db
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.*)_([0-9]+)$} $name -> other other_drive]} continue
      if {$other ne $family || $other_drive <= $drive} continue
      if {$best eq "" || $other_drive < $best_drive} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  if {$best ne "" && [llength [get_lib_cells -quiet */$best]] == 0} {
    return ""
  }
  return $best
}

# a cell on the data part of a path that may grow: a standard cell, not on a clock net, not
# driving a net that is kept as wired, and not sized already in this round
proc resizable {inst_name sized} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[dict exists $sized $inst_name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[next_size [[$inst getMaster] getName]] ne ""}]
}

# the slowest stage on a path's data part that may grow, or "" if none may
proc slowest_stage {end sized} {
  set pins [[$end path] pins]
  set best ""
  set best_delay -1
  # pins run from the endpoint back to the clock source: the data part ends at the launching
  # register's clock pin or at an input port
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin is_register_clock]} break
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set input [lindex $pins [expr {$i + 1}]]
    if {[get_property $input is_register_clock]} continue
    set delay [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]
    set inst_name [get_full_name [get_property $pin instance]]
    if {$delay > $best_delay && [resizable $inst_name $sized]} {
      set best $inst_name
      set best_delay $delay
    }
  }
  return $best
}

global_route -start_incremental

set sized [dict create]
set start_masters [dict create]
set rounds 0
set unresolved {}
while {$rounds < $eco_rounds} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack]
  if {![llength $ends]} break
  incr rounds
  set round_sized [dict create]
  set unresolved {}
  foreach end $ends {
    set name [slowest_stage $end $round_sized]
    if {$name eq ""} {
      lappend unresolved [get_full_name [$end pin]]
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if {![dict exists $start_masters $name]} {
      dict set start_masters $name $master
    }
    replace_cell $name $bigger
    dict set round_sized $name $bigger
    dict set sized $name $bigger
  }
  puts [format "eco round %d: %d endpoints below %.3f ns, %d cells sized up, worst %.4f ns" \
    $rounds [llength $ends] $eco_setup_margin [dict size $round_sized] [worst_slack -max -corner slow]]
  if {![dict size $round_sized]} break
}
set left [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_setup_margin]]
puts "eco: [dict size $sized] cells sized up in $rounds rounds, $left endpoints still below\
  $eco_setup_margin ns on the routed wires"
foreach name $unresolved {
  puts "eco: no cell left to size on the path to $name"
}

if {[dict size $sized]} {
  # Room for each resized cell: the fill and decap cells that overlap its row within three times
  # its new width on either side. A cell among decap cells found no room when only plain fill
  # was taken out (DPL-0036, run fx2). Every other cell is locked while the resized ones are
  # legalized.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed_fill 0
  dict for {name master} $sized {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    foreach other [$block getInsts] {
      set other_master [[$other getMaster] getName]
      if {$other_master ni $fill_cells && ![string match sg13g2_decap_* $other_master]} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} continue
      if {[$other_box xMax] <= [$box xMin] - 3 * $width || [$other_box xMin] >= [$box xMin] + 4 * $width} continue
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  filler_placement $fill_cells
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  check_supplies
  check_placement -verbose
  puts "eco: $removed_fill fill and decap cells taken out for the resized cells"

  # the resized cells' nets, routed again from scratch
  set nets {}
  dict for {name master} $sized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $run_dir/eco_drc.rpt -verbose 1
  check_antennas -report_file $run_dir/eco_antennas.txt
  puts "eco: [llength $nets] nets routed again"
} else {
  global_route -end_incremental
}

set summary [open $run_dir/eco_summary.txt w]
puts $summary "cells_sized [dict size $sized]"
puts $summary "rounds $rounds"
puts $summary "endpoints_below_margin $left"
dict for {name master} $sized {
  puts $summary "sized $name [dict get $start_masters $name] $master"
}
close $summary

report_cell_usage
save_stage final

# the flow's final figures, on the extraction scaled as sign-off scales it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/final.spef
read_corner_parasitics $run_dir/final.spef $run_dir/final
report_stage final
