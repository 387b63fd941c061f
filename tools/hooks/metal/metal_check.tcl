# opens and dead ends by metal alone, and laypnr's router check, which counts wiring faults too
lappend checks "wiring faults [check_wiring -verbose]"
detailed_route -check_only -output_drc $run_dir/metal_check_route.rpt
lappend checks "route check violations [report_violations $run_dir/metal_check_route.rpt]"
