--- a/rtl/hdmb_flip_engine.sv
+++ b/rtl/hdmb_flip_engine.sv
@@ -160,6 +160,7 @@
     logic                 hold;
     logic                 done;
     logic                 rearm;
+    logic                 cancel_settled;
     logic [SLOTS-1:0]     snapshot;
     logic [6:0]           drain_count;
     logic [6:0]           owed;
@@ -172,7 +173,8 @@
     assign go_sent = {1'b0, go_line} < pointer[x];
     assign hold = flip_has_queue[x] | s2_flip_match[x];
     assign done = biaswr_done & biaswr_owner[x];
-    assign rearm = (state[x] == FLIP_TD_CANCEL) & ~hold & (owed == 7'd0);
+    assign cancel_settled = (state[x] == FLIP_TD_CANCEL) & (owed == 7'd0);
+    assign rearm = cancel_settled & ~hold;
 
     assign go_match[x] = go_valid
                        & (go_entry == 5'(x))
@@ -269,7 +271,11 @@
       end
     end
 
-    assign draining_long[x] = drain_count > 7'(DRAIN_LIMIT);
+    // A cancelled entry raises no hold while it is owed a GO, since the host may keep that GO until its
+    // write-back is admitted. State bit 2 stands for DRAIN, which the A0 netlist does not decode. Of the
+    // states that a long count reaches (DRAIN, TD_CANCEL, and FREE or TD_ACTIVE for one cycle after), only
+    // DRAIN has the bit set.
+    assign draining_long[x] = (drain_count > 7'(DRAIN_LIMIT)) & (state[x][2] | cancel_settled);
 
     // Entry fields
     assign data_enable = (state[x] != FLIP_FREE) | alloc_entry[x] | handover_select[x];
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
