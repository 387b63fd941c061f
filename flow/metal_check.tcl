source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] hook.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $env(METAL_CHANGED_DEF)
set run_dir $env(FLOW_RUN_DIR)

proc report_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# rules, antennas, and the router's own checks of opens and rules where the hook has them
drt::check_drc -output_file $run_dir/metal_check_drc.rpt
set rule_violations [report_violations $run_dir/metal_check_drc.rpt]
set antenna_violations [check_antennas -report_file $run_dir/metal_check_antennas.txt]
set checks [list "rule violations $rule_violations" "antenna violations $antenna_violations"]
hook metal_check
puts "metal check: [join $checks {, }]"
foreach check $checks {
  if {[lindex $check end] != 0} {
    error "the changed layout fails its checks: [join $checks {, }]"
  }
}
