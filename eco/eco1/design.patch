ECO 1 design description: the full_flag bench run

--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_lengths",
       "+test=reset_port",
       "+test=reset_edges",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=full_flag"
     ]
   },
   "spec": "doc/spec.rst",
