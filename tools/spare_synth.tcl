lassign $argv out_file top rtl_file liberty
set cells [lrange $argv 4 end]

# the spare kinds alone, with no buffer at the ports
read_liberty $liberty
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $cells} {
    lappend barred $name
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top $top $rtl_file
synthesize

report_cell_usage
write_netlist -flat $out_file
