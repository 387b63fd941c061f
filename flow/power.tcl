source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

proc fail {reason} {
  puts "FAIL power $reason"
  exit 1
}

foreach name {POWER_DB POWER_SAIF POWER_SCOPE POWER_OUTPUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
set db_file $env(POWER_DB)
set saif_file $env(POWER_SAIF)
set scope [split $env(POWER_SCOPE) .]
set output $env(POWER_OUTPUT)
set spef_file [expr {[info exists env(POWER_SPEF)] ? $env(POWER_SPEF) : ""}]
foreach file [concat $db_file $saif_file $spef_file] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# typical corner
foreach library [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] {
  read_liberty $library
}
foreach size $memory_sizes {
  set name RM_IHPSG13_1P_${size}_c2_bm_bist
  read_liberty [kit_view $platform/lib/${name}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib]
}

read_db $db_file
read_sdc $sdc_file
set block [ord::get_db_block]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc saif_name {name} {
  regsub -all {[^A-Za-z0-9_]} [plain_name $name] {\\&}
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# A built tree leaves only repeaters on the clock port's net, and is then timed as built.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted, [file tail $spef_file]"
} else {
  source $platform/setRC.tcl
  set_kit_via_resistances
  # the flow's own estimate, as placement and the tree see it
  if {[info exists env(FLOW_HOOKS)] && [file exists $env(FLOW_HOOKS)/parasitics.tcl]} {
    source $env(FLOW_HOOKS)/parasitics.tcl
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity by net
set source [open $saif_file]
set header {}
set path {}
set activity [dict create]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\((TIMESCALE|DURATION|DIVIDER) .*\)$} $line]} {
    lappend header $line
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path [plain_name $name]
  } elseif {[regexp {^\((\S+) (\((?:T0|T1|TX|TC|IG) \d+\)(?: \((?:T0|T1|TX|TC|IG) \d+\))*)\)$} $line -> name durations]} {
    dict set activity [plain_name $name] $durations
  }
}
close $source
if {$path ne $scope} {
  fail "$saif_file holds [join $path .], not the scope [join $scope .]"
}
if {![dict size $activity]} {
  fail "no net activity in $saif_file"
}

# Each pin takes its net's activity in a file of pins, which read_saif matches to the cells.
# The same walk writes the connectivity that the power table follows.
set pin_saif $output.pins.saif
set pins [open $pin_saif w]
set cells [open $output.cells.tsv w]
puts $pins "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")"
puts $pins [join $header \n]
foreach name $scope {
  puts $pins "(INSTANCE [saif_name $name]"
}
puts $pins "(NET"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set net_name [plain_name [$net getName]]
  puts $cells [join [list port [$bterm getName] - - [string tolower [$bterm getIoType]] $net_name] \t]
  if {[dict exists $activity $net_name]} {
    puts $pins "([saif_name [$bterm getName]] [dict get $activity $net_name])"
  }
}
puts $pins ")"
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    puts $cells [join [list clock [get_full_name $port] - - - [get_full_name $clock]] \t]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_name [plain_name [$inst getName]]
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  set kind other
  if {[$master isBlock] || ($lib_cell ne "" && [get_property $lib_cell is_memory])} {
    set kind memory
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
    set kind clock_gate
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_sequential]} {
    set kind flop
  } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    set kind repeater
  } elseif {$lib_cell ne ""} {
    set kind logic
  }
  puts $cells [join [list cell $inst_name [$master getName] $kind - - -] \t]
  set entries {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set net_name [plain_name [$net getName]]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $cells [join [list cell $inst_name [$master getName] $kind $pin $direction $net_name] \t]
    if {[dict exists $activity $net_name]} {
      lappend entries "([saif_name $pin] [dict get $activity $net_name])"
    }
  }
  if {[llength $entries]} {
    puts $pins "(INSTANCE [saif_name $inst_name]\n(NET\n[join $entries \n]\n)\n)"
  }
}
puts $pins [string repeat ")" [expr {[llength $scope] + 1}]]
close $pins
close $cells

read_saif -scope [join $scope /] $pin_saif

# annotation
with_output_to_variable annotation report_activity_annotation
set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    dict incr counts $origin $count
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
if {!$total} {
  fail "can't read the annotation report: $annotation"
}
set share [expr {100.0 * $annotated / $total}]
set summary [open $output.summary.txt w]
puts $summary [format "annotated_pins %d of %d (%.2f%%)" $annotated $total $share]
puts $summary "parasitics $parasitics"
puts $summary "clocks [expr {$tree_built ? {propagated} : {ideal}}]"
close $summary
report_power -digits 4 >> $output.summary.txt
puts [format "power annotated %d of %d pins (%.2f%%) from %s" $annotated $total $share $saif_file]
if {$share < 95.0} {
  fail [format "activity annotates %.2f%% of the pins, less than 95%%" $share]
}

# power per instance
report_power -instances [get_cells *] -digits 6 -format json > $output.instances.json
report_power -digits 4
