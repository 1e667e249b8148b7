--- a/model/hdmb_ref.sv
+++ b/model/hdmb_ref.sv
@@ -168,6 +168,11 @@
     return owned.exists(page) && owned[page];
   endfunction
 
+  // A to-device flip is claiming the page: asked for and not yet granted
+  function automatic bit page_claimed(page_t page);
+    return device_pending.exists(page) && device_pending[page] > 0 && !page_owned(page);
+  endfunction
+
   function automatic int owned_pages();
     int count = 0;
     foreach (owned[page])
@@ -225,6 +230,7 @@
                                               logic [511:0] data, longint port_cycle);
     page_address_t page_address;
     int host_tag;
+    int position;
     logic [63:0] expected_mask;
     page_address = page_address_of(address);
     if (memory_tag[7:6] != 2'b00)
@@ -236,10 +242,23 @@
       fail($sformatf("dmem write of %h matches no host write", address));
       return -1;
     end
-    host_tag = write_order[page_address].pop_front();
+    host_tag = write_order[page_address][0];
+    position = 0;
+    foreach (write_order[page_address][index])
+      if (requests[write_order[page_address][index]].address == address) begin
+        host_tag = write_order[page_address][index];
+        position = index;
+        break;
+      end
+    // In B0 a marked write passes the requests of its page queued under a to-device flip, but never an older
+    // write of its own line
+    if (position != 0 && !(in_window(address) && page_claimed(page_of(address))))
+      fail($sformatf("dmem write of %h out of page order: oldest host write of the page is %h (tag %h)",
+                     address, requests[write_order[page_address][0]].address, write_order[page_address][0]));
     if (requests[host_tag].address != address)
       fail($sformatf("dmem write of %h out of page order: oldest host write of the page is %h (tag %h)",
                      address, requests[host_tag].address, host_tag));
+    write_order[page_address].delete(position);
     expected_mask = requests[host_tag].opcode == OPCODE_MEM_WR_PTL ? requests[host_tag].mask : '1;
     if (mask != expected_mask)
       fail($sformatf("dmem write of %h (host tag %h) has mask %h, expected %h", address, host_tag, mask, expected_mask));
@@ -333,7 +352,8 @@
     if (!device_pending.exists(page))
       device_pending[page] = 0;
     device_pending[page]++;
-    if (!page_owned(page)) begin
+    // A second request for a page that is still being claimed keeps the GOs seen so far
+    if (!page_owned(page) && device_pending[page] == 1) begin
       go_seen[page] = '0;
     end
   endfunction
