diff --git a/rtl/top/ulc_loop_filter.sv b/rtl/top/ulc_loop_filter.sv
index 570153e..0cb3c0d 100644
--- a/rtl/top/ulc_loop_filter.sv
+++ b/rtl/top/ulc_loop_filter.sv
@@ -134,16 +134,22 @@ module ulc_loop_filter (
   end
 
   // PRESET SEND
-  // A pending preset reads its delay in stage 2 and passes stage 3 with a zero step.
+  // A pending preset reads its delay in stage 3 and passes stage 4 with a zero step.
 
   logic       stage2_valid;
   logic       stage3_valid;
   logic       busy;
+  logic       send_held;
   logic       send;
   logic [2:0] send_subarray;
 
   assign busy = stage1_valid | stage2_valid | stage3_valid;
-  assign send = (pending != '0) && !busy;
+
+  // A send waits while its own subarray's update is in the output register. A preset that
+  // meets the delay write of subarray 7 then reaches the partition 4 cycles after that
+  // update rather than 3.
+  assign send_held = emit_valid && (emit_subarray == send_subarray);
+  assign send      = (pending != '0) && !busy && !send_held;
 
   always_comb begin
     send_subarray = 3'd0;
@@ -184,7 +190,6 @@ module ulc_loop_filter (
   logic [2:0]         stage2_subarray;
   logic               stage2_skip;
   logic               stage2_hold;
-  logic [18:0]        stage2_delay;
   logic signed [23:0] stage2_integral;
   logic signed [16:0] stage2_delta;
 
@@ -202,16 +207,50 @@ module ulc_loop_filter (
     stage2_subarray <= read_subarray;
     stage2_skip     <= stage1_skip;
     stage2_hold     <= stage1_hold;
-    stage2_delay    <= delay[read_subarray];
     stage2_integral <= integral_next;
     stage2_delta    <= delta;
   end
 
-  // STAGE 3: DELAY UPDATE
+  // STAGE 3: CLAMP AND DELAY READ
+  // The integral is written here and the delay one stage later. A preset that arrives in
+  // this stage wins the integral write and is pending in time to cancel the delay write.
+
+  logic               clamped;
+  logic signed [8:0]  step_limited;
+  logic               integral_write;
+
+  assign clamped      = (stage2_delta > 17'sd128) || (stage2_delta < -17'sd128);
+  assign step_limited = clamped ? (stage2_delta[16] ? -9'sd128 : 9'sd128) : 9'(stage2_delta);
+
+  assign integral_write = stage2_valid && !stage2_skip && !stage2_hold && !clamped && !pending[stage2_subarray];
+
+  logic               stage3_send;
+  logic [2:0]         stage3_subarray;
+  logic               stage3_skip;
+  logic [18:0]        stage3_delay;
+  logic signed [8:0]  stage3_step;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stage3_valid <= 1'b0;
+      stage3_send  <= 1'b0;
+    end else begin
+      stage3_valid <= stage2_valid;
+      stage3_send  <= stage2_send;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage3_subarray <= stage2_subarray;
+    stage3_skip     <= stage2_skip;
+    stage3_delay    <= delay[stage2_subarray];
+    stage3_step     <= stage2_valid ? step_limited : '0;
+  end
+
+  // STAGE 4: DELAY UPDATE
   // Each limit test is the sign of a sum of its own, so it settles with the new delay
   // rather than after it.
 
-  logic signed [16:0] step;
   logic signed [19:0] delay_wide;
   logic [18:0]        delay_sum;
   logic               sum_at_max;
@@ -219,12 +258,11 @@ module ulc_loop_filter (
   logic [18:0]        delay_next;
   logic               loop_write;
 
-  assign step       = stage2_valid ? stage2_delta : '0;
-  assign delay_wide = $signed({1'b0, stage2_delay});
+  assign delay_wide = $signed({1'b0, stage3_delay});
 
-  assign delay_sum  = 19'(delay_wide + 20'(step));
-  assign sum_at_max = !1'((delay_wide + 20'(step) - SUM_MAX) >> 19);
-  assign sum_at_min = 1'((delay_wide + 20'(step) - (SUM_MIN + 20'sd1)) >> 19);
+  assign delay_sum  = 19'(delay_wide + 20'(stage3_step));
+  assign sum_at_max = !1'((delay_wide + 20'(stage3_step) - SUM_MAX) >> 19);
+  assign sum_at_min = 1'((delay_wide + 20'(stage3_step) - (SUM_MIN + 20'sd1)) >> 19);
 
   always_comb begin
     if (sum_at_max) begin
@@ -237,20 +275,18 @@ module ulc_loop_filter (
   end
 
   // Cancelled by a pending preset
-  assign loop_write = stage2_valid && !stage2_skip && !pending[stage2_subarray];
+  assign loop_write = stage3_valid && !stage3_skip && !pending[stage3_subarray];
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      stage3_valid <= 1'b0;
-      emit_valid   <= 1'b0;
+      emit_valid <= 1'b0;
     end else begin
-      stage3_valid <= stage2_valid;
-      emit_valid   <= loop_write | stage2_send;
+      emit_valid <= loop_write | stage3_send;
     end
   end
 
   always_ff @(posedge clk) begin
-    emit_subarray <= stage2_subarray;
+    emit_subarray <= stage3_subarray;
     emit_delay    <= delay_next;
   end
 
@@ -301,8 +337,8 @@ module ulc_loop_filter (
     logic               at_min_held;
     logic signed [23:0] integral_held;
 
-    assign delay_load    = preset_hit[s] || (loop_write && stage2_subarray == 3'(s));
-    assign integral_load = preset_hit[s] || (loop_write && !stage2_hold && stage2_subarray == 3'(s));
+    assign delay_load    = preset_hit[s] || (loop_write && stage3_subarray == 3'(s));
+    assign integral_load = preset_hit[s] || (integral_write && stage2_subarray == 3'(s));
 
     ulc_clock_gate u_delay_gate (
       .clk         (clk),
