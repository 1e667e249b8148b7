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
@@ -196,7 +199,9 @@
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
@@ -205,7 +210,7 @@
         end
         FLIP_TD_WAITWR: begin
           // Any write queued under the entry at commit cancels it, marked or not
-          if ((flip_has_marked_write[x] & queue_low) | (~|snapshot & flip_has_write[x])) begin
+          if (flip_has_write[x] & (queue_low | ~|snapshot)) begin
             next_state = FLIP_TD_CANCEL;
             cancel_edge[x] = 1'b1;
           end else if (~|snapshot) begin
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
