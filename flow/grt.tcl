source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/cts.odb
set ::clock_tree_built 1
read_constraints

# layers and capacity
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A route with overflow stops the flow here, with the congestion report written.
global_route -congestion_report_file $run_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_before_repair

# repair on global routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antenna diodes, then the route again around them
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $run_dir/grt_antennas.txt
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage grt

save_stage grt
