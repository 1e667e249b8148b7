--- a/tb/hdmb_tb.sv
+++ b/tb/hdmb_tb.sv
@@ -4496,7 +4496,14 @@
     $finish;
   end
 
+  `include "hdmb_tb_b0.svh"
+
   task automatic run_test(string name);
+    bit b0_found;
+
+    run_b0_test(name, b0_found);
+    if (b0_found)
+      return;
     case (name)
       "workload": test_workload();
       "collide": test_collide();
