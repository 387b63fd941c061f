source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/scan.odb
read_constraints
keep_memory_outputs

# first placement, by wire length, for the scan order; the synthesis buffers go first, since
# they were chosen before the cells had places
remove_buffers
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
read_constraints

# timing-driven placement of the stitched netlist, with the spare clusters held at their grid
# points, which detailed placement then legalizes among the logic
global_placement -timing_driven -routability_driven -density $place_density
set moved 0
dict for {name place} $spare_places {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getLocation] ne $place} {
    incr moved
  }
  $inst setPlacementStatus PLACED
}
if {$moved} {
  error "global placement moved $moved spare cells from their grid points"
}
check_constrained $run_dir/global_unconstrained.txt
global_connect
check_supplies

save_stage global
