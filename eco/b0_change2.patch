--- a/rtl/hdmb.sv
+++ b/rtl/hdmb.sv
@@ -177,6 +177,7 @@
   logic       dev_clean_seen;
   logic       host_open;
   logic       all_busy;
+  logic       dev_waiting;
   logic [4:0] active_flips;
   logic       marked_event;
   logic       response_unmatched;
@@ -200,6 +201,7 @@
     .dev_clean_seen (dev_clean_seen),
     .host_open      (host_open),
     .all_busy       (all_busy),
+    .dev_waiting    (dev_waiting),
     .active_flips   (active_flips),
     .marked_event   (marked_event),
     .unmatched_event({1'b0, ack_unmatched, go_unmatched, response_unmatched}),
@@ -332,6 +334,7 @@
     .dev_req_valid     (dev_req_valid),
     .dev_req_page      (dev_req_page),
     .dev_req_ready     (dev_req_ready),
+    .dev_waiting       (dev_waiting),
     .read_allowed      (read_allowed),
     .write_allowed     (write_allowed),
     .reserve_read      (reserve_read),
--- a/rtl/hdmb_lookup.sv
+++ b/rtl/hdmb_lookup.sv
@@ -26,6 +26,7 @@
   input  logic                     dev_req_valid,
   input  logic [PAGE_BITS-1:0]     dev_req_page,
   output logic                     dev_req_ready,
+  output logic                     dev_waiting,
 
   input  logic                     read_allowed,
   input  logic                     write_allowed,
@@ -145,6 +146,7 @@
   end
 
   assign dev_req_ready = dev_ready_q & ~rst;
+  assign dev_waiting = dev_valid;
 
   // Admission
   logic host_ok;
--- a/rtl/hdmb_regs.sv
+++ b/rtl/hdmb_regs.sv
@@ -1,7 +1,8 @@
 // Register file in the core_clk domain, reached through the register-port crossing.
 // Event pulses are registered before they reach the counters, so the counters add nothing to the
 // pipeline paths that raise them. A counter saturates at all ones and any write clears it; an event
-// in the cycle of the clearing write is kept.
+// in the cycle of the clearing write is kept. The sticky all-busy bit (STATUS[3]) follows the same rule
+// and is cleared by writing 1 to it.
 module hdmb_regs #(
   parameter int FLIP_ENTRIES = 16,
   parameter int QUEUE_ENTRIES = 24
@@ -23,6 +24,7 @@
   input  logic        dev_clean_seen,
   input  logic        host_open,
   input  logic        all_busy,
+  input  logic        dev_waiting,
   input  logic [4:0]  active_flips,
 
   input  logic        marked_event,
@@ -116,6 +118,24 @@
     end
   end
 
+  // Sticky all-busy
+  logic all_busy_set;
+  logic all_busy_clear;
+  logic all_busy_seen;
+
+  assign all_busy_set = dev_waiting & all_busy;
+  assign all_busy_clear = write && word == OFFSET_STATUS && access_wdata[3];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      all_busy_seen <= 1'b0;
+    end else if (all_busy_set) begin
+      all_busy_seen <= 1'b1;
+    end else if (all_busy_clear) begin
+      all_busy_seen <= 1'b0;
+    end
+  end
+
   // Read-write registers
   logic [22:0] window_base_q;
   logic [31:0] scratch_q;
@@ -146,6 +166,7 @@
     status[0] = sweep_done;
     status[1] = dev_clean_seen;
     status[2] = host_open;
+    status[3] = all_busy_seen;
     status[4] = all_busy;
     status[12:8] = active_flips;
   end
