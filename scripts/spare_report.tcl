set failures {}
proc fail {name reason} {
  dict incr ::failures $name
  puts "FAIL $name $reason"
}

# one line a check, with the first few problems
proc report {name problems summary} {
  set count [llength $problems]
  if {!$count} {
    puts "pass $name $summary"
    return
  }
  set examples [join [lrange $problems 0 2] "; "]
  if {$count > 3} {
    append examples "; ..."
  }
  fail $name "[expr {$count == 1 ? "1 problem" : "$count problems"}]: $examples"
}

proc given {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail spares_complete "no $variable given"
    exit 1
  }
  return $::env($variable)
}

source [file join [file dirname [info script]] .. flow settings.tcl]

set db_file [given CHECK_DB]
set clusters_file [given CHECK_CLUSTERS]
set folder [given CHECK_FOLDER]
if {![file readable $db_file]} {
  fail spares_complete "no database $db_file"
  exit 1
}

# cluster list of the run
if {![file readable $clusters_file]} {
  fail spares_complete "no cluster list $clusters_file"
  exit 1
}
set source [open $clusters_file]
set text [read $source]
close $source
set listed {}
set number 0
foreach line [split [string trimright $text \n] \n] {
  incr number
  if {![regexp {^([bns]\d+_\d\d)(\s|$)} $line -> cluster]} {
    fail spares_complete "can't read line $number of $clusters_file: $line"
    exit 1
  }
  if {$cluster in $listed} {
    fail spares_complete "line $number of $clusters_file lists $cluster again"
    exit 1
  }
  lappend listed $cluster
}
if {![llength $listed]} {
  fail spares_complete "$clusters_file lists no clusters"
  exit 1
}

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# recipe: master and count of each kind, and the tied inputs of each polarity
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail spares_complete "no cell $name in $::db_file"
    exit 1
  }
  return $master
}
proc inputs_of {name} {
  set master [master_of $name]
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set masters [dict create gate $spare_gate flop $spare_flop]
set counts [dict create gate 1 flop $spare_flops]
set polarities {}
set tied [dict create low [expr {1 + $spare_flops}] high 0]
foreach {kind master count polarity} $spare_logic {
  dict set masters $kind $master
  dict set counts $kind $count
  dict set polarities $kind $polarity
  dict incr tied $polarity [expr {$count * [inputs_of $master]}]
}
foreach polarity {low high} master [list $spare_tie_low $spare_tie_high] {
  dict set masters tie$polarity $master
  dict set counts tie$polarity [expr {int(ceil(double([dict get $tied $polarity]) / $spare_tie_fanout))}]
}
foreach master [dict values $masters] {
  master_of $master
}
set cluster_size [tcl::mathop::+ {*}[dict values $counts]]

# spare cells by name
set unknown {}
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set kind ""
  if {[regexp {^spare_([bns]\d+_\d\d)_(.+)$} $name -> cluster role]} {
    if {$role eq "gate"} {
      set kind gate
      set index 0
    } elseif {[regexp {^([a-z0-9]+)_(\d+)$} $role -> kind index]} {
      if {![dict exists $masters $kind] || $kind eq "gate"} {
        set kind ""
      }
    }
  }
  if {$kind eq ""} {
    lappend unknown "$name is no cell of the recipe"
    continue
  }
  set cluster_of($name) $cluster
  set kind_of($name) $kind
  dict lappend members $cluster [list $kind $index $name]
}
if {![dict size $members]} {
  fail spares_complete "no spare cells in $db_file"
  exit 1
}

# complete clusters
set problems $unknown
foreach cluster [lsort -dictionary [dict keys $members]] {
  if {$cluster ni $listed} {
    lappend problems "cluster $cluster is not in $clusters_file"
  }
}
foreach cluster $listed {
  if {![dict exists $members $cluster]} {
    lappend problems "cluster $cluster has no cells"
    continue
  }
  set indices [dict create]
  foreach member [dict get $members $cluster] {
    lassign $member kind index name
    dict lappend indices $kind $index
    set master [[[$block findInst $name] getMaster] getName]
    if {$master ne [dict get $masters $kind]} {
      lappend problems "$name is $master, not [dict get $masters $kind]"
    }
    if {$index >= [dict get $counts $kind]} {
      lappend problems "$name is beyond the recipe's [dict get $counts $kind]"
    }
  }
  dict for {kind count} $counts {
    for {set k 0} {$k < $count} {incr k} {
      if {![dict exists $indices $kind] || $k ni [dict get $indices $kind]} {
        lappend problems "[expr {$kind eq "gate" ? "spare_${cluster}_gate" : "spare_${cluster}_${kind}_$k"}] is missing"
      }
    }
  }
}
report spares_complete [lsort -unique $problems] "[llength $listed] clusters, $cluster_size cells each"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads_of {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# a pin held by a spare tie of its cluster
proc tie_problem {iterm cluster polarity} {
  set pin [pin_name $iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin is untied"
  }
  set drivers [concat [$net getBTerms] [lmap other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set other
  }]]
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getTypeName] ne "dbITerm"} {
    return "$pin is on [$net getName] with [llength $drivers] drivers or ports"
  }
  set tie [[lindex $drivers 0] getInst]
  set name [$tie getName]
  if {![info exists ::kind_of($name)] || $::kind_of($name) ni {tielow tiehigh}} {
    return "$pin is driven by $name, not a spare tie"
  }
  if {$::cluster_of($name) ne $cluster} {
    return "$pin is tied by $name of another cluster"
  }
  if {$::kind_of($name) ne "tie$polarity"} {
    return "$pin is tied by $name, not $polarity"
  }
  return ""
}

# repeaters that a trace passes through, with their output and whether they invert
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_\d+$} $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

proc source_of {net} {
  set inverted 0
  set steps 0
  while {$net ne "NULL" && [incr steps] < 1000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set repeater [repeater_output [$driver getInst]]
    if {![llength $repeater] || [lindex $repeater 0] ne $driver} {
      return [list $driver $inverted]
    }
    set inverted [expr {$inverted ^ [lindex $repeater 1]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL $inverted]
}

proc describe {object} {
  if {$object eq "NULL"} {
    return nothing
  }
  if {[$object getTypeName] eq "dbBTerm"} {
    return "port [$object getName]"
  }
  return [pin_name $object]
}

# pin traced back through repeaters to a port or a pin, without inversion
proc source_problem {iterm expected} {
  if {[$iterm getNet] eq "NULL"} {
    return "[pin_name $iterm] has no net"
  }
  lassign [source_of [$iterm getNet]] driver inverted
  set found [describe $driver]
  if {$found ne $expected} {
    return "[pin_name $iterm] comes from $found, not $expected"
  }
  if {$inverted} {
    return "[pin_name $iterm] is inverted from $expected"
  }
  return ""
}

proc loads_through_repeaters {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set repeater [repeater_output [$iterm getInst]]
    if {[llength $repeater] && [[$iterm getMTerm] getName] eq "A"} {
      lassign $repeater output inverts
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_through_repeaters [$output getNet] [expr {$inverted ^ $inverts}]]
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

# spares of the given kinds on the recipe's masters, which the completeness check reports
proc spares_of {kinds} {
  set found {}
  foreach name [lsort -dictionary [array names ::kind_of]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$::kind_of($name) in $kinds && [[$inst getMaster] getName] eq [dict get $::masters $::kind_of($name)]} {
      lappend found $inst
    }
  }
  return $found
}

# logic spares: inputs tied, outputs free
set problems {}
set logic [spares_of [dict keys $polarities]]
if {![llength $logic]} {
  lappend problems "no spare logic cells"
}
set inputs 0
foreach inst $logic {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set problem [tie_problem $iterm $cluster_of($name) [dict get $polarities $kind_of($name)]]
      if {$problem ne ""} {
        lappend problems $problem
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
      set loads [loads_of [$iterm getNet]]
      lappend problems "[pin_name $iterm] drives [expr {$loads == 1 ? "a load" : "$loads loads"}]"
    }
  }
}
report spares_logic $problems "[llength $logic] cells, $inputs inputs tied as the recipe gives, outputs unloaded"

# scan chains from scan_in to scan_out through repeaters
set problems {}
set flop_limit [llength [$block getInsts]]
for {set k 0} {$k < $scan_chains_core + $scan_chains_port} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$k\] drives nothing"
    continue
  }
  set net [$port getNet]
  set position 0
  while 1 {
    set loads {}
    foreach entry [loads_through_repeaters $net] {
      set load [lindex $entry 0]
      if {[$load getTypeName] eq "dbITerm" ? [[$load getMTerm] getName] eq "SCD" : [string match scan_out* [$load getName]]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      lappend problems "scan chain $k breaks after $position flops ([llength $loads] shift loads)"
      break
    }
    set load [lindex $loads 0]
    if {[$load getTypeName] eq "dbBTerm"} {
      if {[$load getName] ne "scan_out\[$k\]"} {
        lappend problems "scan chain $k ends at [$load getName]"
      }
      break
    }
    # positions count from scan_in, the first flop being 1
    set flop [$load getInst]
    incr position
    set chain_of([$flop getName]) [list $k $position]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || $position > $flop_limit} {
      lappend problems "scan chain $k stops at [$flop getName]"
      break
    }
  }
}

# core reset: the driver behind the reset register that the core's own flops take
set registers [lmap inst [$block getInsts] {
  if {![string match $spare_reset_register* [$inst getName]]} continue
  set inst
}]
set reset_driver NULL
if {[llength $registers] != 1 || [[lindex $registers 0] findITerm Q] eq "NULL"} {
  lappend problems "[llength $registers] registers $spare_reset_register* with a Q"
} else {
  set register [lindex $registers 0]
  set candidates {}
  foreach entry [loads_through_repeaters [[$register findITerm Q] getNet]] {
    set load [lindex $entry 0]
    if {[$load getTypeName] ne "dbITerm"} continue
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set candidates $iterm 0
      }
    }
  }
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [info exists kind_of([$inst getName])] || [$pin getNet] eq "NULL"} continue
    set driver [lindex [source_of [$pin getNet]] 0]
    if {[dict exists $candidates $driver]} {
      dict incr candidates $driver
    }
  }
  set most 0
  dict for {driver flops} $candidates {
    if {$flops > $most} {
      set reset_driver $driver
      set most $flops
    }
  }
  if {$reset_driver eq "NULL"} {
    lappend problems "no core flop takes its reset from behind [$register getName]"
  }
}

# spare flops
set flops [spares_of flop]
if {![llength $flops]} {
  lappend problems "no spare flops"
}
set chains {}
foreach flop $flops {
  set name [$flop getName]
  set cluster $cluster_of($name)
  if {[info exists chain_of($name)]} {
    lappend chains [lindex $chain_of($name) 0]
  } else {
    lappend problems "$name is on no scan chain"
  }
  set gate [$block findInst spare_${cluster}_gate]
  set clock [expr {$gate eq "NULL" ? "spare_${cluster}_gate/GCLK" : [describe [$gate findITerm GCLK]]}]
  set pins [list SCE "port scan_en" RESET_B [describe $reset_driver] CLK $clock]
  foreach {pin expected} $pins {
    set problem [source_problem [$flop findITerm $pin] $expected]
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
  set problem [tie_problem [$flop findITerm D] $cluster low]
  if {$problem ne ""} {
    lappend problems $problem
  }
}
set chains [lsort -integer -unique $chains]
report spares_flops $problems "[llength $flops] flops on scan chains [join $chains {, }], with scan enable, the core reset [describe $reset_driver], data tied low and their gate's clock"

# spare gates
set problems {}
set gates [spares_of gate]
if {![llength $gates]} {
  lappend problems "no spare gates"
}
foreach gate $gates {
  set found [list [tie_problem [$gate findITerm GATE] $cluster_of([$gate getName]) low]]
  foreach {pin expected} {SCE "port scan_mode" CLK "port clk"} {
    lappend found [source_problem [$gate findITerm $pin] $expected]
  }
  foreach problem $found {
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
}
report spares_gates $problems "[llength $gates] gates, enable tied low, test enable from scan_mode, clock from clk through the tree"

# spare ties
set problems {}
set ties [spares_of {tielow tiehigh}]
if {![llength $ties]} {
  lappend problems "no spare ties"
}
set most 0
foreach tie $ties {
  set name [$tie getName]
  set outputs [lmap iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    lappend problems "$name drives nothing"
    continue
  }
  set net [[lindex $outputs 0] getNet]
  set held 0
  foreach iterm [$net getITerms] {
    if {$iterm eq [lindex $outputs 0]} continue
    set load [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || ![info exists cluster_of($load)] || $cluster_of($load) ne $cluster_of($name)} {
      lappend problems "$name drives [pin_name $iterm]"
    }
    incr held
  }
  if {[llength [$net getBTerms]]} {
    lappend problems "$name drives a port"
  }
  if {$held < 1 || $held > $spare_tie_fanout} {
    lappend problems "$name drives $held inputs"
  }
  set most [expr {max($most, $held)}]
}
report spares_ties $problems "[llength $ties] ties, none holding more than $most inputs (at most $spare_tie_fanout)"

# cells and rows for the distance check and the spare map
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
file mkdir $folder
set cells [open $folder/spare_cells.txt w]
puts $cells "name cluster kind master x y orientation region chain position"
foreach name [lsort -dictionary [array names kind_of]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" || [$group getRegion] eq "NULL" ? "-" : [[$group getRegion] getName]}]
  set chain [expr {[info exists chain_of($name)] ? $chain_of($name) : "- -"}]
  puts $cells [join [list $name $cluster_of($name) $kind_of($name) [[$inst getMaster] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    [$inst getOrient] $region {*}$chain]]
}
close $cells

# The distance check takes the sites of a row as abutting, so a row with gaps between its sites
# leaves it without a rows file.
foreach row [$block getRows] {
  if {[$row getSpacing] != [[$row getSite] getWidth] || [$row getDirection] ne "HORIZONTAL"} {
    fail spares_distance "row [$row getName] is not a horizontal row of abutting sites"
    exit 1
  }
}
set rows [open $folder/rows.txt w]
puts $rows "row x y site_width site_height sites"
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $rows [join [list [$row getName] [microns $x] [microns $y] [microns [$site getWidth]] \
    [microns [$site getHeight]] [$row getSiteCount]]]
}
close $rows

exit [expr {[dict size $failures] > 0}]
