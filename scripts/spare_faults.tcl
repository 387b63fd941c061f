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

# The spares and their tie nets are marked do-not-touch, which the database enforces on
# edits too, so the marks are cleared on the copies first.

# one input left untied, then tied again
lassign [split $env(CHECK_UNTIE) /] name pin
set iterm [[spare $name] findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "$env(CHECK_UNTIE) has no net"
}
set net [$iterm getNet]
[spare $name] setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
write_db $folder/untied_input.odb
puts "untied $env(CHECK_UNTIE) from [$net getName]"
$iterm connect $net

# one cell removed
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
