# The mapped patch timed on the routed database before any wiring is made: the path into each
# mended endpoint and the worst paths of the patch, first as the layout stands and then with
# the patch connected, both on placement estimates so that only the patch differs.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_edits.tcl]

set sdc_file $env(SPARE_SDC)
read_db $env(SPARE_START_DB)
set ::clock_tree_built 1
read_constraints

set report $run_dir/mapped_timing.txt
set endpoints [split $env(SPARE_ENDPOINTS) ,]
proc report_endpoints {title} {
  global report endpoints
  note "== $title"
  foreach endpoint $endpoints {
    report_checks -path_delay max -corner slow -to [get_pins $endpoint] -format full \
      -fields {slew cap fanout} -digits 3 >> $report
  }
  note [format "worst setup slack %.3f ns" [worst_slack -max -corner slow]]
}
proc note {text} {
  global report
  set file [open $report a]
  puts $file $text
  close $file
}
file delete $report

estimate_parasitics -placement
report_endpoints "release 2.2, placement estimates"

set edits [apply_spare_edits $env(SPARE_EDITS)]
estimate_parasitics -placement
report_endpoints "with the patch connected, placement estimates"

# every path through a cell of the patch
set patch_pins {}
foreach item [dict get $edits connect] {
  lassign $item inst_name pin_name
  lappend patch_pins [get_pins $inst_name/$pin_name]
}
note "== worst paths through the patch"
report_checks -path_delay max -corner slow -through $patch_pins -group_path_count 10 \
  -format full -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -through $patch_pins -group_path_count 5 \
  -format full -digits 3 >> $report
note [format "worst setup slack %.3f ns" [worst_slack -max -corner slow]]
note [format "worst hold slack %.3f ns" [worst_slack -min -corner fast]]
