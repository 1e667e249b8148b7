+test=b0_bypass
+test=b0_edges
+test=b0_writeback_wait
+test=b0_sticky
+test=b0_status_reset
+test=b0_drain_go_owed
+test=b0_cancel_hold
