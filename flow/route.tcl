source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/grt.odb
set ::clock_tree_built 1
read_constraints

detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
hook routed_timing

# fill, which adds no wires, once the repairs are done
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose
check_antennas -report_file $run_dir/route_antennas.txt

# The database is written before extraction, which drops the router's patches.
save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage final
write_spef $run_dir/final.spef
