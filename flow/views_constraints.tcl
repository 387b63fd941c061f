source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]

set run_dir $env(FLOW_RUN_DIR)
set views_dir $env(VIEWS_DIR)
set constraints_source constraints
if {[info exists env(VIEWS_CONSTRAINTS)]} {
  set constraints_source $env(VIEWS_CONSTRAINTS)
}
set mode $env(VIEWS_MODE)

define_corners slow fast
foreach library $slow_libs {
  read_liberty -corner slow $library
}
foreach library $fast_libs {
  read_liberty -corner fast $library
}
read_db $run_dir/final.odb

# The port budgets count from the registers' mean clock arrival, which the constraints find by
# a procedure of the sign-off installation. Written back, they name the register nearest that
# mean as the reference pin, with plain numbers throughout.
set ::clock_tree_built 1
read_sdc $constraints_source/$design_top.$mode.sdc
write_sdc $views_dir/$design_top.$mode.sdc
