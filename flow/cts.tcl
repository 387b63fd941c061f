source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/placed.odb
read_constraints
keep_memory_outputs

# The register file's region fences out every cell outside its group, which would keep the
# tree's buffers away from the registers that they drive. The region is lifted for the tree
# and its repairs, and set again afterwards around every cell that then stands in it.
set block [ord::get_db_block]
set region [$block findRegion regfile]
set region_box [lindex [$region getBoundaries] 0]
set region_corners [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# clock trees for clk and reg_clk
estimate_parasitics -placement
set tree_options [list -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -balance_levels]
hook tree_options
clock_tree_synthesis {*}$tree_options
detailed_placement

# The constraints are read again now that the tree stands, so that the port budgets count
# from the registers' mean clock arrival rather than from the ideal clock.
set ::clock_tree_built 1
read_constraints
check_constrained $run_dir/cts_unconstrained.txt

# setup at the slow corner, then hold at the fast one, both corners loaded
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# register file region again
set region [odb::dbRegion_create $block regfile]
odb::dbBox_create $region {*}$region_corners
set group [odb::dbGroup_create $region regfile]
lassign $region_corners left bottom right top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match u_regfile.* [$inst getName]]
      || ([$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top)} {
    $group addInst $inst
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew > $run_dir/cts_skew.txt
report_clock_latency >> $run_dir/cts_skew.txt

# clock arrival at the register file's gated field groups against all other registers of clk
set arrivals [dict create field_groups {} other {}]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_regfile.g_entry* $name]} {
    dict lappend arrivals field_groups [get_property $pin arrival_max_rise]
  } elseif {![string match */A_CLK $name]} {
    dict lappend arrivals other [get_property $pin arrival_max_rise]
  }
}
set report [open $run_dir/cts_skew.txt a]
dict for {group times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-12s registers %5d  arrival min %.3f mean %.3f max %.3f ns" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $report
report_stage cts

save_stage cts
