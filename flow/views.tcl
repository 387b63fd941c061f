# The layout reads the same views as sign-off: the flow platform's copies first, and the
# kit's own for the memory that the platform lacks.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory_sizes {256x48 256x64 256x32}

proc kit_view {platform_file kit_file} {
  if {[file exists $platform_file]} {
    return $platform_file
  }
  if {![file exists $kit_file]} {
    error "neither $platform_file nor $kit_file exists"
  }
  return $kit_file
}

set tech_lef $platform/lef/sg13g2_tech.lef
set layer_map $platform/sg13g2.map
set pin_datatype 2
set drawing_datatype 0
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set cell_layouts [list $platform/gds/sg13g2_stdcell.gds]
foreach size $memory_sizes {
  set name RM_IHPSG13_1P_${size}_c2_bm_bist
  lappend cell_lefs [kit_view $platform/lef/$name.lef $kit/sg13g2_sram/lef/$name.lef]
  lappend slow_libs [kit_view $platform/lib/${name}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib]
  lappend fast_libs [kit_view $platform/lib/${name}_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib]
  lappend cell_layouts [kit_view $platform/gds/$name.gds $kit/sg13g2_sram/gds/$name.gds]
}
