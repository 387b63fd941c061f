source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/grt.odb
set ::clock_tree_built 1
read_constraints

# decap where the grid's own drop analysis finds the drop highest, then plain fill, so that
# the repairs after routing find a filler for every gap that they open or close
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells
filler_placement $fill_cells
global_connect
check_placement -verbose
report_cell_usage

set decap_masters [dict keys $decap_cells]
set decap_places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $decap_masters} {
    dict set decap_places [$inst getName] [$inst getLocation]
  }
}

detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
hook routed_timing

# The repairs lay their gaps with decap cells too. Any decap cell that is new or moved since
# routing is taken out for plain fill, since its Metal1 can break spacing to the wires.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $decap_masters} continue
  set name [$inst getName]
  if {[dict exists $decap_places $name] && [dict get $decap_places $name] eq [$inst getLocation]} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "decap cells laid after routing, taken out: $removed"

# fill, which adds no wires, where the repairs left gaps
filler_placement $fill_cells
report_cell_usage
global_connect
check_supplies
check_placement -verbose
check_antennas -report_file $run_dir/route_antennas.txt

# The database is written before extraction, which drops the router's patches. The timing ECO
# (flow/eco_timing.tcl) starts from it and from its nominal extraction.
save_stage routed

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage routed
write_spef $run_dir/routed.spef
