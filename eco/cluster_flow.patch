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
