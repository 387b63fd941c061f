source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/global.odb
read_constraints

# electrical repair, port buffers and the scan enable tree
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports
repair_design

# legal rows, then setup repair against ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained $run_dir/placed_unconstrained.txt

# timing at the slow corner, hold at the fast one, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $run_dir/placed_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $run_dir/placed_hold.txt
set summary [open $run_dir/placed_timing.txt w]
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ns %.3f" [worst_slack -min -corner fast]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min -corner fast]]
close $summary
report_design_area

save_stage placed
