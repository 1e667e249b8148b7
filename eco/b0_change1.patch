--- a/rtl/hdmb_flip_engine.sv
+++ b/rtl/hdmb_flip_engine.sv
@@ -36,7 +36,10 @@
   input  logic                    queue_low,
   input  logic [FLIP_ENTRIES-1:0] flip_has_queue,
   input  logic [FLIP_ENTRIES-1:0] flip_has_write,
+  // B0 cancels early on any queued write, so the marked summary is left unread.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [FLIP_ENTRIES-1:0] flip_has_marked_write,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic [FLIP_ENTRIES-1:0] flip_releasing,
   input  logic                    waiting_any,
   input  logic [PAGE_BITS-1:0]    waiting_page,
@@ -161,6 +164,7 @@
     logic                 hold;
     logic                 done;
     logic                 rearm;
+    logic                 cancel_settled;
     logic [SLOTS-1:0]     snapshot;
     logic [6:0]           drain_count;
     logic [6:0]           owed;
@@ -173,7 +177,8 @@
     assign go_sent = {1'b0, go_line} < pointer[x];
     assign hold = flip_has_queue[x] | s2_flip_match[x];
     assign done = biaswr_done & biaswr_owner[x];
-    assign rearm = (state[x] == FLIP_TD_CANCEL) & ~hold & (owed == 7'd0);
+    assign cancel_settled = (state[x] == FLIP_TD_CANCEL) & (owed == 7'd0);
+    assign rearm = cancel_settled & ~hold;
 
     assign go_match[x] = go_valid
                        & (go_entry == 5'(x))
@@ -196,7 +201,9 @@
           end
         end
         FLIP_TD_ACTIVE: begin
-          if (flip_has_marked_write[x] & queue_low) begin
+          // Marked writes no longer queue, so any queued write at the queue reserve cancels early. The host
+          // may be holding a GO until it gets an RwD credit for the line's write-back.
+          if (flip_has_write[x] & queue_low) begin
             next_state = FLIP_TD_CANCEL;
             cancel_edge[x] = 1'b1;
           end else if (~|bitmap[x]) begin
@@ -205,7 +212,7 @@
         end
         FLIP_TD_WAITWR: begin
           // Any write queued under the entry at commit cancels it, marked or not
-          if ((flip_has_marked_write[x] & queue_low) | (~|snapshot & flip_has_write[x])) begin
+          if (flip_has_write[x] & (queue_low | ~|snapshot)) begin
             next_state = FLIP_TD_CANCEL;
             cancel_edge[x] = 1'b1;
           end else if (~|snapshot) begin
@@ -268,7 +275,11 @@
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
@@ -373,9 +373,13 @@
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
