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

# The platform's wire values give Via1 to TopVia2 a tenth of the resistance that the kit's
# technology LEF gives each cut (2 ohms against 20 on Via1 to Via4), and the database keeps
# them, so that extraction read them too. Estimates and extraction take the LEF's values, as
# sign-off's extraction does.
proc kit_cut_resistances {} {
  global tech_lef
  set source [open $tech_lef]
  set values [dict create]
  set layer ""
  set cut 0
  while {[gets $source line] >= 0} {
    set line [regsub {#.*} $line {}]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $source
  if {[dict size $values] < 7} {
    error "found [dict size $values] cut resistances in $tech_lef: $values"
  }
  return $values
}

# With estimates, the values go to the estimates through set_layer_rc too, in the kilohms of the
# Liberty files that the session has read, which also sets the database; a session without
# Liberty, for extraction alone, sets the database only.
proc set_kit_via_resistances {{estimates 1}} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistances] {
    if {$estimates} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    } else {
      [$tech findLayer $layer] setResistance $ohms
    }
    set stored [[$tech findLayer $layer] getResistance]
    if {abs($stored - $ohms) > 1e-6 * $ohms} {
      error "$layer holds $stored ohms after setting $ohms"
    }
  }
}

# Sign-off's max and min RC: the nominal extraction with every capacitance scaled by 1.12 at
# the slow corner and 0.88 at the fast one, written on the SPEF's unit line.
set corner_capacitance_scales {slow 1.12 fast 0.88}
proc write_corner_spef {nominal output scale} {
  set source [open $nominal]
  set sink [open $output w]
  set units 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT } $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "unexpected capacitance unit in $nominal: $line"
      }
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $sink $line
  }
  close $source
  close $sink
  if {$units != 1} {
    error "$units capacitance unit lines in $nominal"
  }
}
