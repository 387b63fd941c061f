source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/scan.odb
read_constraints
keep_memory_outputs

# first placement, by wire length, for the scan order; the synthesis buffers go first, since
# they were chosen before the cells had places
remove_buffers
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# timing-driven placement of the stitched netlist
global_placement -timing_driven -routability_driven -density $place_density
check_constrained $run_dir/global_unconstrained.txt
global_connect
check_supplies

save_stage global
