source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, which the RTL leaves unread
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Every flop becomes its scan twin, shifting while scan_en is high. The twin has two more pins,
# which odb's swapMaster refuses, so a new instance takes over the pins and the name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set instance_name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] ${instance_name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $enable_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin rename $instance_name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
global_connect
check_supplies
puts "scan: $swapped flops swapped"

save_stage scan
