# The connections of a metal-only patch: each listed pin moves onto its net, which is made
# first where it is new. The edit file sets spare_edits, a dictionary of new_nets, tapped,
# rerouted and connect, which is returned.
proc apply_spare_edits {edit_file} {
  source $edit_file
  set block [ord::get_db_block]

  foreach name [dict get $spare_edits new_nets] {
    if {[$block findNet $name] eq "NULL"} {
      odb::dbNet_create $block $name
    }
  }
  foreach item [dict get $spare_edits connect] {
    lassign $item inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "no pin or net for $inst_name/$pin_name on $net_name"
    }
    # Spare logic and its tie nets are kept from repair as do-not-touch, which also bars a
    # change of their pins. The marks are lifted for the move and given back.
    set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      lappend kept $old_net [$old_net isDoNotTouch]
    }
    foreach {object mark} $kept {
      $object setDoNotTouch 0
    }
    if {$old_net ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} $kept {
      $object setDoNotTouch $mark
    }
  }
  return $spare_edits
}
