source flow/setup.tcl

# paths into the named endpoints, on the parasitics that sign-off extracted at the slow corner
set sdc_file $env(PATH_SDC)
read_db $env(PATH_DB)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $env(PATH_SPEF)
foreach endpoint [split $env(PATH_ENDPOINTS) ,] {
  report_checks -path_delay max -corner slow -to [get_pins $endpoint] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay max -corner slow -through [get_pins $env(PATH_THROUGH)] -to [get_pins $endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
