# The changed layout read from its DEF and saved as a database and a netlist, and timed as the
# main flow's last stage times its layout: extracted, on sign-off's corner scales.
source [file join [file dirname [info script]] setup.tcl]

# The main flow makes the supply pins after the signal pins, and the abstract lists the pins in
# the database's order, while a database read from DEF takes the DEF's order, supplies first.
# The layout is read from a copy with its supply pins last, so that its abstract is the
# start's.
set sdc_file $env(SPARE_SDC)
read_physical_views
read_def $run_dir/final_pins.def
set ::clock_tree_built 1
read_constraints

write_db $run_dir/final.odb
write_verilog $run_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/final.spef
global corner_capacitance_scales
foreach corner {slow fast} {
  set spef $run_dir/final_$corner.spef
  write_corner_spef $run_dir/final.spef $spef [dict get $corner_capacitance_scales $corner]
  read_spef -corner $corner $spef
}
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/final_electrical.txt

# the mended endpoints and every path through the patch
source $env(SPARE_EDITS)
set report $run_dir/final_patch_timing.txt
file delete $report
foreach endpoint [split $env(SPARE_ENDPOINTS) ,] {
  report_checks -path_delay max -corner slow -to [get_pins $endpoint] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}
set patch_pins {}
foreach item [dict get $spare_edits connect] {
  lassign $item inst_name pin_name
  lappend patch_pins [get_pins $inst_name/$pin_name]
}
report_checks -path_delay max -corner slow -through $patch_pins -group_path_count 10 -format full \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -through $patch_pins -group_path_count 10 -format full \
  -digits 3 >> $report
