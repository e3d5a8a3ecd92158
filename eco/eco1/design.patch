ECO 1 design description: the full_flag bench run

--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=resets",
       "+test=reset_lengths",
       "+test=reset_port",
-      "+test=reset_edges"
+      "+test=reset_edges",
+      "+test=full_flag"
     ]
   },
   "spec": "doc/spec.rst",
