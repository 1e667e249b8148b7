+test=b0_bypass
+test=b0_edges
+test=b0_writeback_wait
+test=b0_sticky
+test=b0_status_reset
