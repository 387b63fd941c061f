set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# clock root of a net, through clock gates and buffers
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "can't trace the clock through [$cell getName]"
    }
    set net [$input getNet]
  }
}

proc named_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [named_net "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# the tie and buffers that held a scan output low
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# flops by clock root
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root([$inst getName]) $inst
}
if {[lsort [dict keys $domains]] ne {clk reg_clk}} {
  error "scan flops on clocks [dict keys $domains], expected clk and reg_clk"
}

# A flop loaded from a port or from another clock may be a synchronizer's first stage; no chain
# ends on one, because its output would then leave the block unsynchronized.
proc first_stage {flop} {
  global root
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [[$driver getInst] getName]
  expr {[info exists root($source)] && $root($source) ne $root([$flop getName])}
}

# Chains run in bands along the length: east on the upper half of a band and back west on the
# lower half, so that both ends lie near the scan pins on the west edge.
proc band_order {flops} {
  set by_height [lsort -real -index 1 [lmap flop $flops {
    list $flop [expr {[lindex [$flop getLocation] 1]}] [lindex [$flop getLocation] 0]
  }]]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -real -decreasing -index 2 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 2 [lrange $by_height $half end]]
  lmap entry [concat $upper $lower] { lindex $entry 0 }
}

proc split_bands {flops count} {
  set by_height [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] }]]
  set bands {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $by_height] / $count}]
    set last [expr {($k + 1) * [llength $by_height] / $count - 1}]
    lappend bands [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
  }
  return $bands
}

set chains {}
foreach band [split_bands [dict get $domains clk] $scan_chains_core] {
  lappend chains [band_order $band]
}
foreach band [split_bands [dict get $domains reg_clk] $scan_chains_port] {
  lappend chains [band_order $band]
}

# stitch: scan_in[k], each Q to the next SCD, the last Q to scan_out[k] in place of its tie
set report [open $run_dir/scan_chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  # A spare flop has no clock in the functional mode, so no chain starts or ends on one
  # either, which would leave the chain's scan input or output without a timed path there.
  for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
    set flop [lindex $chain $j]
    if {![first_stage $flop] && ![string match spare_* [$flop getName]]} break
  }
  if {$j < 0} {
    error "scan chain $k holds only first stages of synchronizers and spare flops"
  }
  set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
  for {set j 0} {$j < [llength $chain] - 1} {incr j} {
    if {![string match spare_* [[lindex $chain $j] getName]]} break
  }
  set chain [concat [list [lindex $chain $j]] [lreplace $chain $j $j]]

  set input_port [$block findBTerm "scan_in\[$k\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [named_net "scan_in\[$k\]"]
    $input_port connect $input_net
  }
  set previous $input_net
  foreach flop $chain {
    set shift_input [$flop findITerm SCD]
    if {[$shift_input getNet] ne "NULL"} {
      $shift_input disconnect
    }
    $shift_input connect $previous
    set previous [output_net $flop]
  }

  set output_port [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$output_port getNet]
  if {$tie_net ne "NULL"} {
    $output_port disconnect
    remove_unloaded $tie_net
  }
  $output_port connect $previous

  puts $report "chain $k clock $root([[lindex $chain 0] getName]) flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $report
puts "scan: [llength $chains] chains stitched"
