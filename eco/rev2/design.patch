--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=errors",
       "+test=resets +seed=7",
       "+test=blur",
-      "+test=events +seed=2"
+      "+test=events +seed=2",
+      "+test=drift_rule"
     ]
   },
   "spec": "doc/specification.rst",
