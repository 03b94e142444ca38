--- a/design.json
+++ b/design.json
@@ -58,18 +58,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=four",
-      "+test=b2b",
-      "+test=narrow",
-      "+test=adjacent",
-      "+test=stall +seed=1",
-      "+test=core_reset +seed=2",
-      "+test=cfg_reset",
-      "+test=both_reset +seed=3",
-      "+test=errors",
-      "+test=grant",
-      "+test=regs"
+      "+test=workload +live_view",
+      "+test=four +live_view",
+      "+test=prio_levels +live_view",
+      "+test=prio_toggle +live_view",
+      "+test=prio_stop +live_view",
+      "+test=stall +seed=1 +live_view",
+      "+test=core_reset +seed=2 +live_view",
+      "+test=cfg_reset +live_view",
+      "+test=both_reset +seed=3 +live_view",
+      "+test=errors +live_view",
+      "+test=grant +live_view",
+      "+test=regs +live_view"
     ]
   },
   "spec": "doc/spec.rst",
