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

# fields of a CSV line, quoted where they hold a comma or a quote
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  for {set k 0} {$k < [string length $line]} {incr k} {
    set char [string index $line $k]
    if {$quoted && $char eq "\"" && [string index $line [expr {$k + 1}]] eq "\""} {
      append field $char
      incr k
    } elseif {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    return {}
  }
  lappend fields $field
  return $fields
}

# spares that a metal-only change uses, none at release 2.2
set used [dict create]
set used_file [expr {[info exists env(CHECK_USED)] ? $env(CHECK_USED) : ""}]
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    fail spares_used "no list of used spares $used_file"
    exit 1
  }
  set source [open $used_file]
  set text [read $source]
  close $source
  set header ""
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {$header eq "" && [string match #* $line]} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "instance,cluster,kind,use"} {
        fail spares_used "$used_file has the header '$header', not 'instance,cluster,kind,use'"
        exit 1
      }
      continue
    }
    set fields [csv_fields $line]
    if {[llength $fields] != 4 || [string trim [lindex $fields 0]] eq "" || [string trim [lindex $fields 3]] eq ""} {
      fail spares_used "can't read line $number of $used_file: $line"
      exit 1
    }
    set name [lindex $fields 0]
    if {[dict exists $used $name]} {
      fail spares_used "line $number of $used_file lists $name again"
      exit 1
    }
    dict set used $name [list $number {*}[lrange $fields 1 end]]
  }
  if {$header eq ""} {
    fail spares_used "$used_file has no header"
    exit 1
  }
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
set counts [dict create gate $spare_gates flop $spare_flops]
set flops_per_gate [expr {$spare_flops / $spare_gates}]
set polarities {}
set tied [dict create low [expr {$spare_gates + $spare_flops}] high 0]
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
  if {[regexp {^spare_([bns]\d+_\d\d)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
    if {![dict exists $masters $kind]} {
      set kind ""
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
        lappend problems "spare_${cluster}_${kind}_$k is missing"
      }
    }
  }
}
report spares_complete [lsort -unique $problems] \
  "[llength $listed] clusters, $cluster_size cells each, $spare_gates gates of $flops_per_gate flops"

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

# spares that the list leaves free
proc free {insts} {
  lmap inst $insts {
    if {[dict exists $::used [$inst getName]]} continue
    set inst
  }
}
set free_label [expr {$used_file eq "" ? "" : "free "}]

# logic spares: inputs tied, outputs free
set problems {}
set logic [free [spares_of [dict keys $polarities]]]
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
report spares_logic $problems "[llength $logic] ${free_label}cells, $inputs inputs tied as the recipe gives, outputs unloaded"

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

# loads of a flop's output other than the next scan input of its chain
proc functional_loads {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach entry [loads_through_repeaters $net] {
    set load [lindex $entry 0]
    if {[$load getTypeName] eq "dbITerm" ? [[$load getMTerm] getName] ne "SCD" : ![string match scan_out* [$load getName]]} {
      lappend found [describe $load]
    }
  }
  return $found
}

# the gate in front of a spare flop, and the flops behind a spare gate, by the recipe
proc gate_of {name} {
  regexp {^(.*)_flop_(\d+)$} $name -> prefix index
  return ${prefix}_gate_[expr {$index / $::flops_per_gate}]
}
proc flops_of {name} {
  regexp {^(.*)_gate_(\d+)$} $name -> prefix index
  set flops {}
  for {set k 0} {$k < $::flops_per_gate} {incr k} {
    lappend flops ${prefix}_flop_[expr {$index * $::flops_per_gate + $k}]
  }
  return $flops
}

# scan enable, core reset, its own gate's clock and a place on a chain, as every spare flop has
proc flop_problems {flop} {
  set name [$flop getName]
  set problems {}
  if {![info exists ::chain_of($name)]} {
    lappend problems "$name is on no scan chain"
  }
  set gate [[ord::get_db_block] findInst [gate_of $name]]
  set clock [expr {$gate eq "NULL" ? "[gate_of $name]/GCLK" : [describe [$gate findITerm GCLK]]}]
  foreach {pin expected} [list SCE "port scan_en" RESET_B [describe $::reset_driver] CLK $clock] {
    set problem [source_problem [$flop findITerm $pin] $expected]
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
  return $problems
}

# test enable and clock, as every spare gate has, and a gated clock that reaches its own flops
# alone
proc gate_problems {gate} {
  set problems {}
  foreach {pin expected} {SCE "port scan_mode" CLK "port clk"} {
    set problem [source_problem [$gate findITerm $pin] $expected]
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
  set output [$gate findITerm GCLK]
  set expected [lsort [lmap flop [flops_of [$gate getName]] { string cat $flop /CLK }]]
  set found [expr {[$output getNet] eq "NULL" ? {} : [lsort [lmap entry [loads_through_repeaters [$output getNet]] {
    describe [lindex $entry 0]
  }]]}]
  if {$found ne $expected} {
    lappend problems "[pin_name $output] clocks [expr {[llength $found] ? [join $found {, }] : "nothing"}],\
      not [join $expected {, }]"
  }
  return $problems
}

# spare flops
set flops [free [spares_of flop]]
if {![llength $flops]} {
  lappend problems "no spare flops"
}
set chains {}
foreach flop $flops {
  set name [$flop getName]
  if {[info exists chain_of($name)]} {
    lappend chains [lindex $chain_of($name) 0]
  }
  lappend problems {*}[flop_problems $flop]
  set problem [tie_problem [$flop findITerm D] $cluster_of($name) low]
  if {$problem ne ""} {
    lappend problems $problem
  }
  set loads [functional_loads $flop]
  if {[llength $loads]} {
    lappend problems "$name/Q drives [lindex $loads 0] beyond its chain"
  }
}
set chains [lsort -integer -unique $chains]
report spares_flops $problems "[llength $flops] ${free_label}flops on scan chains [join $chains {, }], with scan enable, the core reset [describe $reset_driver], data tied low, their gate's clock and no load beyond the chain"

# spare gates
set problems {}
set gates [free [spares_of gate]]
if {![llength $gates]} {
  lappend problems "no spare gates"
}
foreach gate $gates {
  set problem [tie_problem [$gate findITerm GATE] $cluster_of([$gate getName]) low]
  if {$problem ne ""} {
    lappend problems $problem
  }
  lappend problems {*}[gate_problems $gate]
}
report spares_gates $problems "[llength $gates] ${free_label}gates, enable tied low, test enable from scan_mode, clock from clk through the tree, each clocking its own $flops_per_gate flops"

# an input of a used spare, driven by a port or by a cell that is no tie
proc drive_problem {iterm} {
  set pin [pin_name $iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin is unconnected"
  }
  set drivers [concat [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bterm
  }] [lmap other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set other
  }]]
  if {![llength $drivers]} {
    return "$pin is on [$net getName], which nothing drives"
  }
  foreach driver $drivers {
    if {[$driver getTypeName] eq "dbITerm" && [[[$driver getInst] getMaster] getName] in [list $::spare_tie_low $::spare_tie_high]} {
      return "$pin is still tied by [[$driver getInst] getName]"
    }
  }
  return ""
}

# each pin of a used spare with its net, inputs first, and the loads of each output
proc connections {inst} {
  set pins {}
  set iterms [concat [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]]
  foreach iterm $iterms {
    set net [$iterm getNet]
    set text "[[$iterm getMTerm] getName] -> [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [lmap other [$net getITerms] {
        if {$other eq $iterm} continue
        pin_name $other
      }]
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      set shown [join [lrange $loads 0 3] ", "]
      if {[llength $loads] > 4} {
        append shown ", ..."
      }
      append text [expr {[llength $loads] == 1 ? " (1 load: $shown)" : " ([llength $loads] loads[expr {[llength $loads] ? ": $shown" : ""}])"}]
    }
    lappend pins $text
  }
  return [join $pins ", "]
}

# Used spares: inputs off their ties and outputs loaded. A used flop keeps its chain, scan
# enable, reset and clock, and needs its own gate in use too, since a closed gate never clocks
# it. The cluster's other gate and its flops may stay free.
if {$used_file ne ""} {
  set problems {}
  set described {}
  set used_kinds [dict create]
  set used_clusters {}
  set idle 0
  foreach name [dict keys $used] {
    lassign [dict get $used $name] number cluster kind use
    if {![info exists kind_of($name)]} {
      lappend problems "$name on line $number of $used_file is no spare"
    } elseif {$cluster ne $cluster_of($name) || $kind ne $kind_of($name)} {
      lappend problems "line $number gives $name as $cluster $kind, not $cluster_of($name) $kind_of($name)"
    }
  }
  foreach name [lsort -dictionary [dict keys $used]] {
    if {![info exists kind_of($name)]} continue
    set use [lindex [dict get $used $name] 3]
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [dict get $masters $kind_of($name)]} continue
    set cluster $cluster_of($name)
    set found {}
    switch $kind_of($name) {
      tielow - tiehigh {
        lappend found "$name is a tie, which a change leaves as it is"
      }
      gate {
        # the enable is tied high, or comes from logic that the change adds
        set enable [$inst findITerm GATE]
        set problem [tie_problem $enable $cluster high]
        if {$problem ne "" && [drive_problem $enable] eq ""} {
          set problem ""
        }
        lappend found $problem {*}[gate_problems $inst]
        foreach flop [free [spares_of flop]] {
          if {[gate_of [$flop getName]] eq $name} {
            incr idle
          }
        }
      }
      flop {
        lappend found [drive_problem [$inst findITerm D]] {*}[flop_problems $inst]
        if {![dict exists $used [gate_of $name]]} {
          lappend found "$name is used behind [gate_of $name], which the list leaves free"
        }
        if {![llength [functional_loads $inst]]} {
          lappend found "$name/Q drives nothing beyond its chain"
        }
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend found [drive_problem $iterm]
          } elseif {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || ![loads_of [$iterm getNet]])} {
            lappend found "[pin_name $iterm] drives nothing"
          }
        }
      }
    }
    foreach problem $found {
      if {$problem ne ""} {
        lappend problems $problem
      }
    }
    dict incr used_kinds $kind_of($name)
    if {$cluster ni $used_clusters} {
      lappend used_clusters $cluster
    }
    lappend described "$name \"$use\": [connections $inst]"
  }

  file mkdir $folder
  set listing [open $folder/used_spares.txt w]
  foreach line $described {
    puts $listing $line
    puts "used $line"
  }
  close $listing

  set count [llength $described]
  if {!$count} {
    set summary "no spare is used"
  } else {
    set kinds [join [lmap {kind number} $used_kinds {
      expr {$number == 1 ? "1 $kind" : "$number ${kind}s"}
    }] ", "]
    set summary "[expr {$count == 1 ? "1 spare" : "$count spares"}] ($kinds) in\
      [expr {[llength $used_clusters] == 1 ? "cluster" : "clusters"}] [join [lsort -dictionary $used_clusters] {, }],\
      inputs off their ties and outputs loaded, [expr {$idle == 1 ? "1 idle flop" : "$idle idle flops"}] behind\
      the used gates checked as free"
  }
  report spares_used $problems $summary
}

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
  # a tie whose inputs all went to used spares holds none
  set least [expr {[info exists used_clusters] && $cluster_of($name) in $used_clusters ? 0 : 1}]
  if {$held < $least || $held > $spare_tie_fanout} {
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
puts $cells "name cluster kind master x y orientation region chain position gate"
foreach name [lsort -dictionary [array names kind_of]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" || [$group getRegion] eq "NULL" ? "-" : [[$group getRegion] getName]}]
  set chain [expr {[info exists chain_of($name)] ? $chain_of($name) : "- -"}]

  # a flop's gate as wired, which the flop check has held to the recipe
  set gate -
  set clock [$inst findITerm CLK]
  if {$kind_of($name) eq "flop" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set driver [lindex [source_of [$clock getNet]] 0]
    if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
      set gate [[$driver getInst] getName]
    }
  }
  puts $cells [join [list $name $cluster_of($name) $kind_of($name) [[$inst getMaster] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    [$inst getOrient] $region {*}$chain $gate]]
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
