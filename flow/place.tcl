source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/global.odb
read_constraints
keep_memory_outputs

# Each memory's read data goes straight into its read register on a net kept as wired, so
# the registers are set beside the read data pins, just past the keep-out, and held there
# once legal. Below the preamble memories that spot lies in the register file region, which
# fences out other cells, so the registers placed there join its group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion regfile]
set region_box [lindex [$region getBoundaries] 0]
set region_group [lindex [$region getGroups] 0]
set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {![$sink isInputSignal] || [[$register getMaster] getName] ni [dict values $scan_twins]} continue
      set x [expr {[$pin_box xCenter] - [[$register getMaster] getWidth] / 2}]
      if {[$pin_box yCenter] < [$macro_box yCenter]} {
        set y [expr {[$macro_box yMin] - round($macro_halo * $dbu) - [[$register getMaster] getHeight]}]
      } else {
        set y [expr {[$macro_box yMax] + round($macro_halo * $dbu)}]
      }
      $register setLocation $x $y
      if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        $region_group addInst $register
      }
      lappend read_registers $register
    }
  }
}
puts "memory read registers: [llength $read_registers] set beside their pins"

# electrical repair, port buffers and the scan enable tree
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports
# Sign-off wants a buffer between every port and the logic. Later repairs may take a port's
# buffer out or hang loads on the port's own net: in run t3 the core reset synchronizer's
# first flop sat on rst_n itself, which broke that rule and the reset's hold in shift mode, a
# mode that the layout does not time. Each net between a port and its one buffer stays as
# buffer_ports wired it.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets kept as buffered: $port_nets"
repair_design

# legal rows, then setup repair against ideal clocks
detailed_placement
foreach register $read_registers {
  $register setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained $run_dir/placed_unconstrained.txt

# timing at the slow corner, hold at the fast one, clocks still ideal
estimate_parasitics -placement
report_stage placed

save_stage placed
