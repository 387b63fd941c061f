source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set run_dir $env(FLOW_RUN_DIR)

# timing corners
define_corners slow fast
foreach library $slow_libs {
  read_liberty -corner slow $library
}
foreach library $fast_libs {
  read_liberty -corner fast $library
}

source [file join [file dirname [info script]] hook.tcl]

proc read_physical_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# The layout times the spare flops as the shift mode clocks them, so that the tree balances
# them and their links in the scan chains get hold repair: the enable of both gates of every
# cluster is given the value of an open latch, and the functional constraints' hold on the
# flops' outputs is lifted.
proc clock_spare_flops {} {
  set spare_outputs [get_pins -quiet spare_*_flop_*/Q]
  if {[llength $spare_outputs]} {
    unset_case_analysis $spare_outputs
    set_case_analysis 1 [get_pins spare_*_gate_*/GATE]
  }
}

# Object queries are made strict while the constraints are read, so that a constraint that
# matches nothing stops the flow instead of passing with a warning.
proc read_constraints {} {
  global sdc_file platform
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::lenient_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::lenient_$query ::$query
  }
  if {$failed} {
    error $message
  }

  # The scan enable is left free in the layout, so that it gets a buffer tree and its hold is
  # repaired on each clock. Sign-off holds it low in the functional mode and times it in the
  # shift mode, whose 25 MHz clock gives it 24 ns behind the tester's budget. Its setup is
  # therefore left to the shift mode.
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max 16.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival reg_clk] -max 16.0 -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 -add_delay [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  clock_spare_flops

  # Sign-off holds clock pins to 150 ps of slew at the typical corner, which is about 230 ps at
  # the slow one. The tree and its repairs aim at the slow corner's setting.
  set_max_transition -clock_path $::clock_slew_limit [all_clocks]

  # hold uncertainty at the memories' clock pins
  set memory_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memory_clock_pins [get_pins [$inst getName]/A_CLK]
    }
  }
  set_clock_uncertainty -hold $::memory_hold_uncertainty $memory_clock_pins

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_kit_via_resistances
  hook parasitics
}

# The platform's Liberty gives the memories' read data a capacitance limit of 6.4e-14 pF, which
# no wire meets, so repair would put a buffer between each macro and its read register. Those
# nets are kept as wired.
proc keep_memory_outputs {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# every endpoint timed
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  if {[file size $report] > 0} {
    error "timing is not fully constrained, see $report"
  }
}

# every supply pin on its net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# slow-corner setup, fast-corner hold and the summary of a stage
proc report_stage {name} {
  global run_dir
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $run_dir/${name}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $run_dir/${name}_hold.txt
  set summary [open $run_dir/${name}_timing.txt w]
  puts $summary [format "setup_wns_ns %.3f" [worst_slack -max -corner slow]]
  puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]]
  puts $summary [format "hold_wns_ns %.3f" [worst_slack -min -corner fast]]
  puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min -corner fast]]
  close $summary
  report_design_area
}

proc save_stage {name} {
  global run_dir
  write_db $run_dir/$name.odb
  write_def $run_dir/$name.def
  write_verilog $run_dir/$name.v
}
