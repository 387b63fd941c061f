# The die of 2.72 mm2 at most sets the outline, in which the cells at scan-flop size and the
# macros start at 61.3%.
set target 0.613
set tolerance 0.01

set db_file $env(CHECK_DB)
if {![file readable $db_file]} {
  puts "FAIL floorplan_utilization no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and macros over the core, before placement adds buffers
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL floorplan_utilization $db_file has no core"
  exit 1
}
set utilization [expr {$area / $core_area}]
set figure [format "%.2f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] $area $core_area]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL floorplan_utilization $figure, target [expr {100 * $target}]%"
  exit 1
}
puts "pass floorplan_utilization $figure"
