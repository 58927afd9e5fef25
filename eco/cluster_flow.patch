--- a/constraints/cluster_flow.sdc
+++ b/constraints/cluster_flow.sdc
@@ -1,5 +1,5 @@
-# revision B sets CORE_PERIOD to 943
-set core_period 980
+# revision B, 1.06 GHz
+set core_period 943
 if {[info exists ::env(CORE_PERIOD)]} {
   set core_period $::env(CORE_PERIOD)
 }
@@ -11,11 +11,11 @@
 source [file join [file dirname [info script]] cluster_common.sdc]
 
 # hold guard band into the partitions
-# Flat timing reads hold inside a partition 4 to 6 ps worse than its view does, and the scan inputs lost
-# up to 12 ps of hold from the global routes to the extracted layout. The flow therefore repairs hold on
-# the inputs that reach partitions and registers against a min input delay of -15 ps. Sign-off keeps 0.
-set_input_delay {*}$core_mean -min -15 [get_ports in_*]
-set_input_delay {*}$core_mean -min -15 [get_ports $core_scan_in]
+# Flat timing reads hold inside a partition 4 to 6 ps worse than its view does. Revision B repairs on the
+# extracted parasitics of revision A, which already show the hold that the scan inputs lost between the
+# global routes and the layout, so the band is 6 ps here. Sign-off keeps 0.
+set_input_delay {*}$core_mean -min -6 [get_ports in_*]
+set_input_delay {*}$core_mean -min -6 [get_ports $core_scan_in]
 
 # scan enable and test mode
 # Both are left free here rather than held, so that the flow also repairs hold on the shift paths.
