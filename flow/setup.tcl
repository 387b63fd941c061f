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

proc read_physical_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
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
  # repaired. The sign-off modes hold it by case analysis. Its setup is left to the shift mode,
  # where the 25 MHz clock gives it 24 ns behind the tester's budget.
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max 16.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  source $platform/setRC.tcl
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

proc save_stage {name} {
  global run_dir
  write_db $run_dir/$name.odb
  write_def $run_dir/$name.def
  write_verilog $run_dir/$name.v
}
