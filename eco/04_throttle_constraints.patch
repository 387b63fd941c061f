--- a/constraints/snowcap_ctr.func.sdc
+++ b/constraints/snowcap_ctr.func.sdc
@@ -11,11 +11,20 @@
 set_case_analysis 0 [get_ports scan_en]
 
 # spare flops
-set spare_outputs [get_pins -quiet spare_*_flop_*/Q]
+# The status bit's two flops of release 2.3 are in use and are timed as every other register.
+set used_spare_flops {spare_b2_23_flop_0 spare_b2_23_flop_1}
+set spare_outputs {}
+foreach pin [get_pins -quiet spare_*_flop_*/Q] {
+  if {[lindex [split [get_full_name $pin] /] 0] ni $used_spare_flops} {
+    lappend spare_outputs $pin
+  }
+}
 if {[llength $spare_outputs]} {
-  # The gates of the spare flops have their enable tied low and their test enable on scan_mode,
-  # so in functional operation the spare flops are not clocked and hold the value that the core
-  # reset gave them. Their outputs, which feed only the next flop's scan input, are held at it.
+  # Every other spare flop holds the value that the core reset gave it. Behind a gate whose
+  # enable is tied low it is not clocked in functional operation. Behind the gate whose enable
+  # is tied high, in the cluster of the status bit, it is clocked in every cycle and loads its
+  # data input, which is tied low. Its output, which feeds only the next flop's scan input, is
+  # held at that value.
   set_case_analysis 0 $spare_outputs
 }
 
--- a/constraints/snowcap_ctr.shift.sdc
+++ b/constraints/snowcap_ctr.shift.sdc
@@ -10,7 +10,13 @@
 set_case_analysis 1 [get_ports scan_en]
 
 # spare flops
-set spare_enables [get_pins -quiet spare_*_gate/GATE]
+# The gate of the status bit's cluster, whose enable is tied high, is in use and is left out.
+set spare_enables {}
+foreach pin [get_pins -quiet spare_*_gate/GATE] {
+  if {[get_full_name $pin] ne "spare_b2_23_gate/GATE"} {
+    lappend spare_enables $pin
+  }
+}
 if {[llength $spare_enables]} {
   # scan_mode opens the spare flops' gates as it opens every gate, but the timer takes a gate
   # whose enable is tied low as closed, whatever its test enable. The enable is given the value
