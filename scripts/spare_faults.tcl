read_db $env(CHECK_DB)
set block [ord::get_db_block]
set folder $env(CHECK_FOLDER)
file mkdir $folder

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(CHECK_DB)"
  }
  return $inst
}

proc spare_pin {text} {
  lassign [split $text /] name pin
  set iterm [[spare $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $text"
  }
  return $iterm
}

proc given {variable} {
  expr {[info exists ::env($variable)] && $::env($variable) ne ""}
}

# The spares and their tie nets are marked do-not-touch, which the database enforces on
# edits too, so the marks are cleared on the copies first.

# one input left untied, then tied again
if {[given CHECK_UNTIE]} {
  set iterm [spare_pin $env(CHECK_UNTIE)]
  if {[$iterm getNet] eq "NULL"} {
    error "$env(CHECK_UNTIE) has no net"
  }
  set net [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  write_db $folder/untied_input.odb
  puts "untied $env(CHECK_UNTIE) from [$net getName]"
  $iterm connect $net
}

# A free spare's output loaded by an input of another spare, taken off its tie, then both as
# they were. The output and the input are the two words of CHECK_LOAD.
if {[given CHECK_LOAD]} {
  lassign $env(CHECK_LOAD) output input
  set driver [spare_pin $output]
  set load [spare_pin $input]
  if {![$driver isOutputSignal] || ![$load isInputSignal]} {
    error "$output is no output or $input no input"
  }
  foreach iterm [list $driver $load] {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set tie [$load getNet]
  set net [$driver getNet]
  set created [expr {$net eq "NULL"}]
  if {$created} {
    set net [odb::dbNet_create $block spare_fault_load]
    $driver connect $net
  }
  $load disconnect
  $load connect $net
  write_db $folder/loaded_output.odb
  puts "loaded $output with $input"
  $load disconnect
  if {$tie ne "NULL"} {
    $load connect $tie
  }
  if {$created} {
    odb::dbNet_destroy $net
  }
}

# one cell removed
if {[given CHECK_REMOVE]} {
  set inst [spare $env(CHECK_REMOVE)]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  write_db $folder/missing_cell.odb
  puts "removed $env(CHECK_REMOVE)"
}
