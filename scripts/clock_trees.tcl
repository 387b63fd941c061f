source flow/setup.tcl

set db_file $env(CHECK_DB)
if {![file readable $db_file]} {
  puts "FAIL clock_trees no database $db_file"
  exit 1
}
read_db $db_file
read_sdc $sdc_file
# the spare flops as sinks of the tree
clock_spare_flops
source $platform/setRC.tcl
set block [ord::get_db_block]

# the flow builds the trees after detailed placement
set stage [file rootname [file tail $db_file]]
set tree_expected [expr {$stage ni {floorplan scan global placed}}]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

set failures 0
set parasitics ""
set built {}
foreach clock {clk reg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL clock_tree_$clock no net on port $clock"
    incr failures
    continue
  }

  # a built tree leaves only its root buffers on the port's net
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} { incr direct }
  }
  if {$direct} {
    if {$tree_expected} {
      puts "FAIL clock_tree_$clock no tree at stage $stage, $direct sinks on the port's net"
      incr failures
    } else {
      puts "pass clock_tree_$clock none yet at stage $stage, $direct sinks on the port's net"
    }
    continue
  }

  if {$parasitics eq ""} {
    set_propagated_clock [all_clocks]
    if {[info exists env(CHECK_SPEF)]} {
      read_spef $env(CHECK_SPEF)
      set parasitics "extracted"
    } else {
      estimate_parasitics -placement
      set parasitics "placement estimate"
    }
  }
  with_output_to_variable text [list report_clock_latency -clock $clock -corner slow -digits 3]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\s*\n\s*([-\d.]+) skew} $text -> earliest latest skew]} {
    puts "FAIL clock_tree_$clock can't read the latency report of $clock"
    incr failures
    continue
  }
  puts "pass clock_tree_$clock insertion $earliest to $latest ns, skew $skew ns (slow corner, $parasitics, OCV derates)"
  lappend built $clock
}

# The latency report takes the earliest sink with the early derate and the latest with the
# late one, which adds a tenth of the insertion delay to its skew. The groups below are timed
# without derates, so that their spread is the tree's own. The latest arrival over both
# corners is that of the slow one.
unset_timing_derate

proc sink_name {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {}
}

foreach clock $built {
  set period [get_property [get_clocks $clock] period]
  set sinks [dict create registers {} memories {}]
  set unread {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > $period} {
      lappend unread [get_full_name $pin]
      continue
    }
    set inst [$block findInst [sink_name $pin]]
    set group [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "memories" : "registers"}]
    dict lappend sinks $group [list $arrival [sink_name $pin]]
  }
  if {[llength $unread]} {
    puts "FAIL clock_tree_${clock}_sinks no arrival at [llength $unread] clock pins, such as [lrange $unread 0 2]"
    incr failures
  }
  if {![llength [dict get $sinks registers]]} {
    puts "FAIL clock_tree_${clock}_registers no register clock pins on $clock"
    incr failures
  }

  dict for {group times} $sinks {
    if {![llength $times]} continue
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set total 0.0
    foreach sink $times { set total [expr {$total + [lindex $sink 0]}] }
    puts [format "pass clock_tree_%s_%s %d sinks, insertion %.3f to %.3f ns (mean %.3f), spread %.3f ns, earliest %s, latest %s (slow corner, %s, no derates)" \
      $clock $group [llength $times] $earliest $latest [expr {$total / [llength $times]}] \
      [expr {$latest - $earliest}] $first $last $parasitics]

    # worst sinks at each end, into the log
    set count [expr {min(5, ([llength $times] + 1) / 2)}]
    foreach sink [lrange $times 0 [expr {$count - 1}]] {
      puts [format "  %s %s earliest %.3f %s" $clock $group {*}$sink]
    }
    foreach sink [lreverse [lrange $times end-[expr {$count - 1}] end]] {
      puts [format "  %s %s latest %.3f %s" $clock $group {*}$sink]
    }
  }
}
exit [expr {$failures > 0}]
