set failures {}
proc fail {name reason} {
  dict incr ::failures $name
  puts "FAIL $name $reason"
}

set db_file $env(CHECK_DB)
if {![file readable $db_file]} {
  fail regfile_gating "no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

set package [expr {[file readable rtl/ctr_pkg.sv] ? [read [open rtl/ctr_pkg.sv]] : ""}]
if {![regexp {localparam int CARRIERS = (\d+);} $package -> carriers]
    || ![regexp {localparam int CARRIER_BITS = (\d+);} $package -> carrier_bits]} {
  fail regfile_gating "no CARRIERS or CARRIER_BITS in rtl/ctr_pkg.sv"
  exit 1
}

# write decode registers by port, and the flag that selects a group among its port's groups
set groups {timing 0 carrier 1 control 2 acquisition 2}
set decode_registers [dict create \
  0 [list u_timing_loop.wr0_en 1 u_timing_loop.wr0_carrier $carrier_bits] \
  1 [list u_carrier_loop.wr1_en 1 u_carrier_loop.wr1_carrier $carrier_bits] \
  2 [list u_burst_control.wr2_en 1 u_burst_control.wr2_carrier $carrier_bits rf_granted_carrier $carrier_bits]]
set group_flags {acquisition {u_acquisition.acquired 1}}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc register_name {inst} {
  regsub {\$.*$} [plain_name $inst] {}
}

proc bits_of {register names} {
  set count 0
  foreach name $names {
    if {[regsub {\[\d+\]$} $name {}] eq $register} { incr count }
  }
  return $count
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# clock driver through the tree
proc clock_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [lindex [concat [$net getBTerms] NULL] 0]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc is_gate_output {driver} {
  expr {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [[$driver getMTerm] getName] eq "GCLK"}
}

# registers in a pin's fan-in
proc fan_in {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  array set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [info exists seen($net)]} continue
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      lappend found [register_name $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend nets [$input getNet] }
    }
  }
  lsort -unique $found
}

# entry registers by clock gate
set gated {}
set entry_flops 0
set ungated 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regfile\.g_entry\[(\d+)\]\.(\w+)_value} [plain_name $inst] -> entry group]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  incr entry_flops
  set driver [clock_driver [$inst findITerm CLK]]
  if {![is_gate_output $driver]} {
    incr ungated
    if {$ungated <= 5} { fail regfile_gating "[plain_name $inst] is not clocked through a clock gate" }
    continue
  }
  dict lappend gated [$driver getInst] [list $entry $group]
}
if {!$entry_flops} {
  fail regfile_gating "no register file entry flops in $db_file"
  exit 1
}

# gates per entry and group
set gates_of {}
set counts {}
foreach gate [dict keys $gated] {
  set owners [lsort -unique [dict get $gated $gate]]
  set gate_name [plain_name $gate]
  if {[llength $owners] != 1} {
    fail regfile_gating "$gate_name clocks flops of [llength $owners] entries or groups"
    continue
  }
  lassign [lindex $owners 0] entry group
  dict lappend gates_of $entry.$group $gate_name
  dict set counts $group $entry [llength [dict get $gated $gate]]
  set root [clock_driver [$gate findITerm CLK]]
  if {$root eq "NULL" || [$root getTypeName] ne "dbBTerm" || [$root getName] ne "clk"} {
    fail regfile_gating "$gate_name is not clocked from clk"
  }

  set sources [fan_in [$gate findITerm GATE]]
  set port [dict get $groups $group]
  dict for {other registers} $decode_registers {
    foreach {register width} $registers {
      set used [bits_of $register $sources]
      if {$other == $port && $used != $width} {
        fail regfile_enable "$gate_name of entry $entry $group opens on $used of $width bits of $register"
      } elseif {$other != $port && $used} {
        fail regfile_enable "$gate_name of entry $entry $group opens on port $other's $register"
      }
    }
  }
  dict for {flag_group flags} $group_flags {
    foreach {register width} $flags {
      set used [bits_of $register $sources]
      if {$flag_group eq $group && $used != $width} {
        fail regfile_enable "$gate_name of entry $entry $group opens on $used of $width bits of $register"
      } elseif {$flag_group ne $group && $used} {
        fail regfile_enable "$gate_name of entry $entry $group opens on the $flag_group group's $register"
      }
    }
  }
}

for {set entry 0} {$entry < $carriers} {incr entry} {
  foreach group [dict keys $groups] {
    if {![dict exists $gates_of $entry.$group]} {
      fail regfile_gating "entry $entry has no clock gate for its $group group"
    } elseif {[llength [dict get $gates_of $entry.$group]] > 1} {
      fail regfile_gating "entry $entry $group group has gates [dict get $gates_of $entry.$group]"
    }
  }
}
set group_count [dict size $groups]
if {[dict size $gated] != $group_count * $carriers} {
  fail regfile_gating "[dict size $gated] gates for $carriers entries x $group_count groups"
}
foreach group [dict keys $counts] {
  if {[llength [lsort -unique [dict values [dict get $counts $group]]]] > 1} {
    fail regfile_gating "$group groups differ in width: [dict get $counts $group]"
  }
}

if {![dict exists $failures regfile_gating]} {
  set widths [lmap group [dict keys $groups] { lindex [dict values [dict get $counts $group]] 0 }]
  puts "pass regfile_gating [dict size $gated] gates for $carriers entries x $group_count groups, $entry_flops flops ([join $widths {, }] bits a group)"
}
if {![dict exists $failures regfile_enable]} {
  puts "pass regfile_enable each gate opened by its own port's enable and all $carrier_bits carrier bits, the acquisition group's by its own flag"
}
exit [expr {[dict size $failures] > 0}]
