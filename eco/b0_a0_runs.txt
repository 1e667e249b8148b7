+test=workload
+test=collide
+test=handover +then=cancel_count,writeback_credit,reserve_cancel,dirty_page
+test=marked +then=queued_reads
+test=core_reset
+test=cfg_reset
+test=reset_min
+test=writes_inflight +then=read_tags
+test=drain +then=drain_go_owed,cancel_hold
+test=regs
+test=random +seed=5
