--- a/rtl/hdmb_lookup.sv
+++ b/rtl/hdmb_lookup.sv
@@ -372,9 +372,13 @@
   // S2 decision
   logic alloc_host;
   logic alloc_device;
+  logic bypass;
 
-  assign pass = s2_host & (~s2_in_window | (~hit & ~bias_bit));
-  assign enqueue = s2_may_enqueue & (hit | bias_bit);
+  // A marked write passes under its to-device flip. It stays live until its dmem_wrsp, so the flip's write
+  // snapshot holds the grant until the write is in device memory.
+  assign bypass = s2_request.write & marked;
+  assign pass = s2_host & (~s2_in_window | (~hit & ~bias_bit) | bypass);
+  assign enqueue = s2_may_enqueue & (hit | bias_bit) & ~bypass;
   assign alloc_host = s2_may_enqueue & ~hit & bias_bit & s2_flip_cand_any;
   assign dev_grant_now = s2_valid & s2_dev & ~hit & bias_bit;
   assign alloc_device = s2_valid & s2_dev & ~hit & ~bias_bit & s2_flip_cand_any;
