# The tool's own commands, where a step can use them, lie in hook scripts outside the flow.
proc hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set script [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}
