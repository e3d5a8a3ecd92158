ECO 2 design description: the register port's and the shift's listed misses chained after reset_port and test_mode

--- a/design.json
+++ b/design.json
@@ -72,9 +72,9 @@
       "+test=extremes",
       "+test=resets",
       "+test=reset_lengths",
-      "+test=reset_port",
+      "+test=reset_port +then=config_reset_at_issue,config_reset_read_data",
       "+test=reset_edges",
-      "+test=test_mode",
+      "+test=test_mode +then=scan_shift_mid_update",
       "+test=full_flag"
     ]
   },
