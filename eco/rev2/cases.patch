--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -30,6 +30,8 @@
 GAP_NONE = 2
 
 NO_LIMIT = 0x7FFF
+DRIFT_LOW = -32768
+DRIFT_HIGH = 32767
 
 # Tap sets k0..k3 with kernel sums of 2 and -2. Every tap of either set has
 # at least three negative radix-4 digits, and the two sets together have one
@@ -548,6 +550,94 @@
     return with_limits(build, band_count)
 
 
+# Limits (SHARP_LIMIT, WIDTH_LIMIT) of each frame and the drift targets
+# (DRIFT_S', DRIFT_W') of tiles (0,0) to (1,3), row by row. A tile marked
+# None keeps its baseline word and gets a flat neighbourhood, so it has no
+# data and keeps the drift of the frame before.
+DRIFT_RULE_FRAMES = (
+    # Positive drifts at the limits, negative ones past them
+    ((100, 300), ((100, 300), (-101, 0), (0, -301), (-101, -301),
+                  (-100, -300), (100, -301), (-101, 300), (100, DRIFT_LOW))),
+
+    # Positive drifts one past the limits, and mixed signs
+    ((100, 300), ((101, 0), (0, 301), (101, -5000), (-101, 301),
+                  (100, 300), (DRIFT_HIGH, 0), (0, 0), (-100, 3000))),
+
+    # Limits of 0
+    ((0, 0), ((0, 0), (1, 0), (0, 1), (-1, -1),
+              (-1, 0), (0, DRIFT_LOW), (-1, 1), (2, -2))),
+
+    # Limits of 0x7FFF, which no drift can pass
+    ((NO_LIMIT, NO_LIMIT), ((DRIFT_HIGH, DRIFT_LOW), (DRIFT_HIGH, 0),
+                            (0, DRIFT_LOW), (0, -32767), (-1, -1), (1, 1),
+                            (0, DRIFT_LOW), (DRIFT_HIGH, 1000))),
+
+    # Tiles without data keep drifts past the limits
+    ((100, 300), ((100, 300), (-100, -300), (100, -300), (-100, 300),
+                  (0, 0), (100, 0), None, None)),
+)
+
+
+def drift_baseline(measured, drift_s, drift_w):
+    """Baseline word that gives the drift targets at GAIN_SHIFT 0."""
+    sharp = measured & 0xFFFF
+    mean_w = measured >> 16
+    base_s = 0xFFFF if drift_s == DRIFT_HIGH else sharp + drift_s
+    base_w = 0xFFFF if drift_w == DRIFT_LOW else mean_w - drift_w
+    if not (0 <= base_s <= 0xFFFF and 0 <= base_w <= 0xFFFF):
+        raise ValueError(f"drift {drift_s}, {drift_w} out of reach of "
+                         f"SHARP {sharp} and MEAN_W {mean_w}")
+    return (base_w << 16) | base_s
+
+
+def case_drift_rule(band_count):
+    scene = frames.natural_scene(384, 192, 1401)
+    shot = frames.capture(scene, 1402, 0.8)
+
+    # Whole 9x9 neighbourhoods of tiles (1,2) and (1,3) flat
+    patched = frames.Frame(shot.luma.copy(), shot.qualifier.copy())
+    patched.luma[92:, 188:] = 1800
+    patched.qualifier[92:, 188:] = 0
+
+    case = CaseWriter(band_count)
+    regs = registers(band_count, gain_shift=0, limits=DRIFT_RULE_FRAMES[0][0])
+    case.configure(regs)
+    kept = {}
+    for number, (limits, targets) in enumerate(DRIFT_RULE_FRAMES):
+        if number > 0:
+            case.write(fm.REG_DRIFT_LIMIT, (limits[1] << 16) | limits[0])
+            case.commit()
+        frame = patched if None in targets else shot
+        measured = factory_baselines(frame, regs, band_count)
+        for position, target in enumerate(targets):
+            index = fm.tile_index(position // 4, position % 4)
+            if target is not None:
+                case.baseline(index, drift_baseline(measured[index], *target))
+        first = len(case.records)
+        case.segment(frame.pairs())
+        case.expect_records(3 * tile_count(regs))
+        case.expect_status()
+
+        # Drifts as aimed, and the event of revision 2
+        for position, target in enumerate(targets):
+            head = fm.decode_record(0, case.records[first + 3 * position])
+            tail = fm.decode_record(2, case.records[first + 3 * position + 2])
+            drift = (tail["drift_s"], tail["drift_w"])
+            if target is None:
+                event = False
+                expected = (head["no_data"], drift) == (True, kept[position])
+            else:
+                event = drift[0] > limits[0] or drift[1] > limits[1]
+                expected = not head["no_data"] and drift == target
+            if not expected or head["event"] != event:
+                raise AssertionError(f"drift rule frame {number} tile "
+                                     f"{position}: {head}, {tail}")
+            kept[position] = drift
+    if case.statuses != [0, fm.STATUS_DRIFT, fm.STATUS_DRIFT, 0, 0]:
+        raise AssertionError(f"drift rule case status {case.statuses}")
+    return case
+
+
 CASES = {
     "basic": case_basic,
     "workload": case_workload,
@@ -558,6 +648,7 @@
     "errors": case_errors,
     "blur": case_blur,
     "ready": case_ready,
+    "drift_rule": case_drift_rule,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -287,6 +287,47 @@
         assert (kept.drift_s, kept.drift_w) == (16, -16)
 
 
+DRIFT_EVENT_CASES = (
+    # limits, DRIFT_S', DRIFT_W', event
+    ((100, 300), 100, 300, False),
+    ((100, 300), 101, 0, True),
+    ((100, 300), 0, 301, True),
+    ((100, 300), -101, -301, False),
+    ((100, 300), -101, 301, True),
+    ((100, 300), 101, -301, True),
+    ((0, 0), 0, 0, False),
+    ((0, 0), -1, -1, False),
+    ((0, 0), 0, 1, True),
+    ((0x7FFF, 0x7FFF), 32767, -32768, False),
+)
+
+
+def test_drift_event_compares_signed_drift():
+    sums = fm.TileSums(1000, (500, 250, 1000, 2000, 900), 9216, 10, 300)
+    regs = {fm.REG_WEIGHT_A: 0x04030201, fm.REG_WEIGHT_B: 0xFF,
+            fm.REG_DRIFT: 0}
+    sharp = fm.tile_statistics(sums, fm.decode_config(regs, 4), 0).sharp
+    mean_w = (65536 * 300) // 1280
+    for limits, drift_s, drift_w, event in DRIFT_EVENT_CASES:
+        regs[fm.REG_DRIFT_LIMIT] = (limits[1] << 16) | limits[0]
+        cfg = fm.decode_config(regs, 4)
+
+        # BASE_S 0xFFFF and BASE_W 0xFFFF reach the clamps
+        base_s = 0xFFFF if drift_s == 32767 else sharp + drift_s
+        base_w = 0xFFFF if drift_w == -32768 else mean_w - drift_w
+        result = fm.tile_statistics(sums, cfg, (base_w << 16) | base_s)
+        assert (result.drift_s, result.drift_w, result.event) == \
+            (drift_s, drift_w, event), (limits, drift_s, drift_w)
+
+    # No data keeps a drift past the limits without an event
+    regs[fm.REG_DRIFT_LIMIT] = 0
+    empty = fm.TileSums(1000, (5,) * 5, 9216, 0, 0)
+    kept = fm.tile_statistics(empty, fm.decode_config(regs, 4),
+                              0x7FFF_7FFF_0000_0000)
+    assert kept.no_data and not kept.event
+    assert (kept.drift_s, kept.drift_w) == (32767, 32767)
+
+
 def test_sharp_saturates_and_uses_only_present_bands():
     sums = fm.TileSums(10, (10,) * 5, 9216, 1, 1)
     weights = {fm.REG_WEIGHT_A: 0xFFFFFFFF, fm.REG_WEIGHT_B: 0xFF}
