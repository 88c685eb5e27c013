--- a/tb/bench.json
+++ b/tb/bench.json
@@ -16,6 +16,7 @@
     "+test=tx_loss +seed=8",
     "+test=ppm +ppm_a=200 +ppm_b=-200 +seed=9",
     "+test=ppm +ppm_a=-200 +ppm_b=200 +seed=10",
-    "+test=retire +seed=11"
+    "+test=retire +seed=11",
+    "+test=ring_check +seed=12"
   ]
 }
