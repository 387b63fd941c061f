source flow/setup.tcl

set db_file $env(CHECK_DB)
if {![file readable $db_file]} {
  puts "FAIL clock_trees no database $db_file"
  exit 1
}
read_db $db_file
read_sdc $sdc_file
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
  puts "pass clock_tree_$clock insertion $earliest to $latest ns, skew $skew ns (slow corner, $parasitics)"
}
exit [expr {$failures > 0}]
