--- a/tb/fescue_dfm_tb.sv
+++ b/tb/fescue_dfm_tb.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] REG_BASE_RDATA_LO = 12'h08C;
   localparam logic [11:0] REG_BASE_RDATA_HI = 12'h090;
 
-  localparam logic [23:0] ID_PREFIX         = 24'h46_4401;
+  localparam logic [23:0] ID_PREFIX         = 24'h46_4402;
 
   // STATUS bits
   localparam logic [5:0] EVENT_DRIFT    = 6'h01;
@@ -138,6 +138,7 @@
 
   string       test_name    = "basic";
   string       case_choice  = "";
+  string       case_folder  = "tests/cases";
   int          seed         = 1;
   real         clk_period   = 7.843;
   real         clk_low      = 3.921;
@@ -253,9 +254,9 @@
       ops[index] = {OP_END, 56'h0};
     for (index = 0; index < PAIRS_MAX; index++)
       pairs[index] = '1;
-    $readmemh({"tests/cases/", name, "/ops.hex"}, ops);
-    $readmemh({"tests/cases/", name, "/pairs.hex"}, pairs);
-    $readmemh({"tests/cases/", name, "/records.hex"}, records);
+    $readmemh({case_folder, "/", name, "/ops.hex"}, ops);
+    $readmemh({case_folder, "/", name, "/pairs.hex"}, pairs);
+    $readmemh({case_folder, "/", name, "/records.hex"}, records);
     loaded_case  = name;
     case_records = 0;
     case_pairs   = 0;
@@ -764,6 +765,26 @@
   bit          baseline_known   [TILE_SLOTS];
   logic [31:0] drift_reported   [TILE_SLOTS];
 
+  // Drift limits committed and those of the frame being sent
+  logic [31:0] committed_limits   = 32'h7FFF_7FFF;
+  logic [31:0] frame_limits       = 32'h7FFF_7FFF;
+  bit          drift_rule_checks  = 1'b0;
+  bit          irq_follows_status = 1'b0;
+
+  // Drift rule situations met by the reported tiles
+  localparam int RULE_AT_LIMIT      = 0;
+  localparam int RULE_PAST_POSITIVE = 1;
+  localparam int RULE_PAST_NEGATIVE = 2;
+  localparam int RULE_MIXED_SIGNS   = 3;
+  localparam int RULE_REVISION_1    = 4;
+  localparam int RULE_LIMIT_ZERO    = 5;
+  localparam int RULE_LIMIT_FULL    = 6;
+  localparam int RULE_CLAMPED_LOW   = 7;
+  localparam int RULE_NO_DATA       = 8;
+  localparam int RULE_SITUATIONS    = 9;
+  int          rule_tiles       = 0;
+  int          rule_seen        [RULE_SITUATIONS];
+
   // With band_shift set, band b + band_shift computes what band b did, so
   // the ratios move along with it
   function automatic logic [63:0] expected_record(input int index);
@@ -817,10 +838,72 @@
     if (kind == 2) begin
       first = received[stream_base + index - 2];
       tile  = int'({first[55:52], first[51:47]});
+      if (drift_rule_checks)
+        check_drift_rule(first, actual, tile);
       drift_reported[tile] = {actual[47:32], actual[31:16]};
     end
   endfunction
 
+  function automatic string rule_situation(input int situation);
+    case (situation)
+      RULE_AT_LIMIT:      return "a drift at its limit";
+      RULE_PAST_POSITIVE: return "a positive drift one past its limit";
+      RULE_PAST_NEGATIVE: return "a negative drift one past its limit";
+      RULE_MIXED_SIGNS:   return "drifts of both signs, one past its limit";
+      RULE_REVISION_1:    return "a drift event of revision 1 alone";
+      RULE_LIMIT_ZERO:    return "a limit of 0";
+      RULE_LIMIT_FULL:    return "a drift of 32767 against a limit of 0x7FFF";
+      RULE_CLAMPED_LOW:   return "a drift clamped to -32768";
+      default:            return "no data with a kept drift past its limit";
+    endcase
+  endfunction
+
+  // Revision 2 compares the signed drifts with the limits, so a negative
+  // drift never raises an event. NO_DATA keeps the drift and raises none.
+  function void check_drift_rule(input logic [63:0] head, input logic [63:0] tail, input int tile);
+    int drift_s;
+    int drift_w;
+    int limit_s;
+    int limit_w;
+    bit above;
+    bit beyond;
+    drift_s = int'($signed(tail[31:16]));
+    drift_w = int'($signed(tail[47:32]));
+    limit_s = int'(frame_limits[14:0]);
+    limit_w = int'(frame_limits[30:16]);
+    above   = drift_s > limit_s || drift_w > limit_w;
+    beyond  = drift_s < -limit_s || drift_w < -limit_w;
+    rule_tiles++;
+    if (head[60]) begin
+      check(!head[61], $sformatf("drift rule, tile row %0d col %0d: EVENT set with NO_DATA", head[55:52], head[51:47]));
+      check({tail[47:32], tail[31:16]} == drift_reported[tile],
+            $sformatf("drift rule, tile row %0d col %0d: NO_DATA drift %0d, %0d, expected the kept %0d, %0d",
+                      head[55:52], head[51:47], drift_s, drift_w, $signed(drift_reported[tile][15:0]),
+                      $signed(drift_reported[tile][31:16])));
+      if (above || beyond)
+        rule_seen[RULE_NO_DATA]++;
+      return;
+    end
+    check(head[61] == above, $sformatf("drift rule, tile row %0d col %0d: EVENT %0d with DRIFT_S %0d, DRIFT_W %0d against limits %0d, %0d",
+                                       head[55:52], head[51:47], head[61], drift_s, drift_w, limit_s, limit_w));
+    if (drift_s == limit_s || drift_w == limit_w)
+      rule_seen[RULE_AT_LIMIT]++;
+    if (drift_s == limit_s + 1 || drift_w == limit_w + 1)
+      rule_seen[RULE_PAST_POSITIVE]++;
+    if (drift_s == -limit_s - 1 || drift_w == -limit_w - 1)
+      rule_seen[RULE_PAST_NEGATIVE]++;
+    if (drift_s * drift_w < 0 && (above || beyond))
+      rule_seen[RULE_MIXED_SIGNS]++;
+    if (beyond && !above)
+      rule_seen[RULE_REVISION_1]++;
+    if (limit_s == 0 || limit_w == 0)
+      rule_seen[RULE_LIMIT_ZERO]++;
+    if ((limit_s == 32'h7FFF && drift_s == 32767) || (limit_w == 32'h7FFF && drift_w == 32767))
+      rule_seen[RULE_LIMIT_FULL]++;
+    if (drift_s == -32768 || drift_w == -32768)
+      rule_seen[RULE_CLAMPED_LOW]++;
+  endfunction
+
   // ==========================================================================
   // Case operations
   // ==========================================================================
@@ -938,10 +1021,20 @@
       expected = expected | EVENT_OVERFLOW;
     check(value[5:0] == expected, $sformatf("STATUS events 0x%02h, expected 0x%02h", value[5:0], expected));
     check(!value[CORE_RESET_BIT], "STATUS shows CORE_RESET while the core runs");
+    if (irq_follows_status)
+      check(irq_at_completion == |(value[5:0] & staging_shadow[REG_IRQ_ENABLE[7:2]][5:0]),
+            $sformatf("irq %0d with STATUS events 0x%02h and IRQ_ENABLE 0x%02h", irq_at_completion, value[5:0],
+                      staging_shadow[REG_IRQ_ENABLE[7:2]][5:0]));
     if (value[1])
       blur_seen++;
-    if (value[5:0] != 6'h0)
+    if (value[5:0] != 6'h0) begin
       apb_write(REG_STATUS, {26'h0, value[5:0]});
+      if (irq_follows_status) begin
+        repeat (2)
+          @(posedge pclk);
+        check(!irq, $sformatf("irq high two pclk cycles after STATUS events 0x%02h were cleared", value[5:0]));
+      end
+    end
   endtask
 
   task automatic execute_op(input int index);
@@ -965,6 +1058,8 @@
         apb_claim();
         apb_write(REG_COMMIT, 32'h1);
         wait_idle(REG_COMMIT, "COMMIT_BUSY");
+        if (staging_written[REG_DRIFT_LIMIT[7:2]])
+          committed_limits = staging_shadow[REG_DRIFT_LIMIT[7:2]] & register_mask(REG_DRIFT_LIMIT);
         apb_free();
       end
       OP_BASELINE: begin
@@ -976,6 +1071,7 @@
         apb_free();
       end
       OP_SEGMENT: begin
+        frame_limits = committed_limits;
         send_segment(int'(data), int'(arg[1:0]), first_label);
         wait (pairs_driven >= pairs_scheduled || case_abort);
       end
@@ -1522,7 +1618,7 @@
     apb_read(REG_ID, id_value);
     bands = int'(id_value[7:0]);
     check(id_value[31:8] == ID_PREFIX && bands >= 1 && bands <= 5,
-          $sformatf("ID reads 0x%08h, expected 0x4644_01nn with nn = BAND_COUNT from 1 to 5", id_value));
+          $sformatf("ID reads 0x%08h, expected 0x4644_02nn with nn = BAND_COUNT from 1 to 5", id_value));
     $display("ID 0x%08h, BAND_COUNT %0d", id_value, bands);
     started = 1'b1;
   endtask
@@ -1818,6 +1914,39 @@
     run_case("basic", frames_since_core_reset);
   endtask
 
+  // Drift event against the limits of each frame, with records, STATUS
+  // and irq from the case
+  task automatic test_drift_rule();
+    initial_reset();
+    drift_rule_frames();
+  endtask
+
+  // The flat run takes the drift rule's frames after a reset of both
+  // domains, because the bench holds at most twelve runs.
+  task automatic test_flat_and_drift_rule();
+    test_flat();
+    full_reset();
+    drift_rule_frames();
+  endtask
+
+  task automatic drift_rule_frames();
+    read_expect(REG_ID, {ID_PREFIX, 8'(bands)}, "ID of revision 2");
+    for (int situation = 0; situation < RULE_SITUATIONS; situation++)
+      rule_seen[situation] = 0;
+    drift_rule_checks  = 1'b1;
+    irq_follows_status = 1'b1;
+    run_case("drift_rule", 0);
+    drift_rule_checks  = 1'b0;
+    irq_follows_status = 1'b0;
+    check_baselines();
+
+    $display("drift rule: %0d tiles checked", rule_tiles);
+    for (int situation = 0; situation < RULE_SITUATIONS; situation++) begin
+      $display("    %-45s %0d", rule_situation(situation), rule_seen[situation]);
+      check(rule_seen[situation] > 0, $sformatf("drift rule: no tile with %s", rule_situation(situation)));
+    end
+  endtask
+
   task automatic test_resets();
     int          serial;
     logic [31:0] value;
@@ -2095,6 +2224,7 @@
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_choice));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     clk_high    = $floor(clk_period * 500.0 + 0.5) / 1000.0;
@@ -2113,7 +2243,8 @@
       drift_reported[tile]   = 32'h0;
     end
     case (test_name)
-      "workload", "commit", "baseline", "flat", "blur", "events": watchdog_us = 4000.0;
+      "workload", "commit", "baseline", "flat", "blur", "events",
+      "drift_rule":                                              watchdog_us = 4000.0;
       "wide", "errors":                                          watchdog_us = 5000.0;
       "ready":                                                   watchdog_us = 9000.0;
       "resets":                                                  watchdog_us = 12000.0;
@@ -2139,19 +2270,20 @@
     join_none
 
     case (test_name)
-      "basic":    test_basic();
-      "gaps":     test_gaps();
-      "workload": test_workload();
-      "wide":     test_wide();
-      "ready":    test_ready();
-      "commit":   test_commit();
-      "baseline": test_baseline();
-      "flat":     test_flat();
-      "errors":   test_errors();
-      "resets":   test_resets();
-      "blur":     test_blur();
-      "events":   test_events();
-      default:    fail($sformatf("unknown test %s", test_name));
+      "basic":      test_basic();
+      "gaps":       test_gaps();
+      "workload":   test_workload();
+      "wide":       test_wide();
+      "ready":      test_ready();
+      "commit":     test_commit();
+      "baseline":   test_baseline();
+      "flat":       test_flat_and_drift_rule();
+      "errors":     test_errors();
+      "resets":     test_resets();
+      "blur":       test_blur();
+      "events":     test_events();
+      "drift_rule": test_drift_rule();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
