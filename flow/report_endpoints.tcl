# Setup endpoints below a slack, counted by class, on a stage's database: the worst paths of
# each class and their start points go to the report. Placed and earlier stages are timed on
# placement estimates with ideal clocks, later ones on global routes with the built tree.
source [file join [file dirname [info script]] setup.tcl]

set stage $env(REPORT_STAGE)
set slack_below $env(REPORT_SLACK_BELOW)
set report $env(REPORT_FILE)

read_db $run_dir/$stage.odb
if {$stage in {cts grt final}} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage in {grt final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# class of an endpoint: its top-level instance, a memory pin or an output port
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[.*} $name {}]"
  }
  if {[string match *u_macro/* $name]} {
    return "memory [regsub {\[.*} [lindex [split $name /] end] {}]"
  }
  return [lindex [split $name .] 0]
}

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $slack_below -sort_by_slack]
set counts [dict create]
set worst [dict create]
foreach end $ends {
  set pin [$end pin]
  set class [endpoint_class $pin]
  dict incr counts $class
  if {![dict exists $worst $class]} {
    set start [get_full_name [$end startpoint]]
    dict set worst $class [format "%.3f %s from %s" [expr {[$end slack] * 1e9}] [get_full_name $pin] $start]
  }
}

set out [open $report w]
puts $out [format "stage %s, setup endpoints below %.3f ns at the slow corner: %d" $stage $slack_below [llength $ends]]
foreach class [lsort [dict keys $counts]] {
  puts $out [format "%-28s %5d  worst %s" $class [dict get $counts $class] [dict get $worst $class]]
}
close $out
