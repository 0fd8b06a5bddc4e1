--- a/model/fescue_model.py
+++ b/model/fescue_model.py
@@ -611,8 +611,8 @@
         err_w = clamp(mean_w - base_w, -32768, 32767)
         drift_s = drift_update(drift_s, err_s, config.gain_shift)
         drift_w = drift_update(drift_w, err_w, config.gain_shift)
-        event = abs(drift_s) > config.sharp_limit or \
-            abs(drift_w) > config.width_limit
+        event = drift_s > config.sharp_limit or \
+            drift_w > config.width_limit
         word = ((drift_w & 0xFFFF) << 48) | ((drift_s & 0xFFFF) << 32) | \
             (word & 0xFFFFFFFF)
     return TileResult(ratios, mean_w, sharp, no_data, drift_s, drift_w, event,
