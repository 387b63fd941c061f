lassign $argv out_dir top sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views.tcl]

# slow corner, macros last because the first library sets the units
foreach library $slow_libs {
  read_liberty $library
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# scan flops come in after the floorplan, and clock gates only where the RTL places them
set_dont_use {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# registers stay as written and store the RTL's polarity, for the register-level proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The register file is built as a module of its own, so that its gates carry its path and
# the floorplan can hold them in the register file region.
set_keep_hierarchy ctr_regfile

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v

# cell count with and without buffers and ties, and with every flop at its scan twin's area
set count(all) 0
set count(logic) 0
set count(flops) 0
set count(macros) 0
set area(all) 0.0
set area(logic) 0.0
set area(scan) 0.0
set area(macros) 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr count(macros)
    set area(macros) [expr {$area(macros) + $cell_area}]
    continue
  }
  incr count(all)
  set area(all) [expr {$area(all) + $cell_area}]
  if {[dict exists $scan_twins $master]} {
    incr count(flops)
    set cell_area_scan [get_property [get_lib_cells */[dict get $scan_twins $master]] area]
  } else {
    set cell_area_scan $cell_area
  }
  set area(scan) [expr {$area(scan) + $cell_area_scan}]
  if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $master]} {
    incr count(logic)
    set area(logic) [expr {$area(logic) + $cell_area}]
  }
}
set report [open $out_dir/synth_count.txt w]
puts $report [format "cells                 %8d" $count(all)]
puts $report [format "cells_no_buffers_ties %8d" $count(logic)]
puts $report [format "flops                 %8d" $count(flops)]
puts $report [format "macros                %8d" $count(macros)]
puts $report [format "area_um2              %10.1f" $area(all)]
puts $report [format "area_no_buffers_ties  %10.1f" $area(logic)]
puts $report [format "area_with_scan_um2    %10.1f" $area(scan)]
puts $report [format "macro_area_um2        %10.1f" $area(macros)]
close $report
