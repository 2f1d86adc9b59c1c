--- a/rtl/ctr_loop.sv
+++ b/rtl/ctr_loop.sv
@@ -213,16 +213,16 @@
   logic estimate_clk;
 
   // Sample path
-  logic [15:0] acc;
-  logic [15:0] step;
+  logic [23:0] acc;
+  logic [23:0] step;
   logic        sample_first;
   logic        symbol_first;
   logic [12:0] symbol_init;
   logic [12:0] symbol_wrapped;
   logic [1:0]  pn;
-  logic [16:0] acc_sum;
+  logic [24:0] acc_sum;
   logic        strobe;
-  logic [14:0] acc_negative;
+  logic [22:0] acc_negative;
   logic [15:0] mu;
   logic [15:0] count_now;
   logic [12:0] wrap_index;
@@ -348,7 +348,8 @@
   logic        [3:0]  missed_next;
   logic               lock_lost;
   logic        [15:0] frame_muref;
-  logic        [15:0] step_next;
+  logic        [23:0] step_next;
+  logic        [16:0] step_rounded;
   logic        [31:0] freq_next;
   logic signed [20:0] slope;
 
@@ -373,10 +374,12 @@
   );
 
   // Step the interval accumulator
+  // mu is floored rather than rounded, because it is the accumulator's own top
+  // bits. The floor moves the interval by less than 2^-16 of a sample.
   assign acc_sum = {1'b0, acc} + {1'b0, step};
-  assign strobe = acc_sum[16];
-  assign acc_negative = 15'(-acc);
-  assign mu = (acc > 16'h8000) ? {acc_negative, 1'b0} : 16'hFFFF;
+  assign strobe = acc_sum[24];
+  assign acc_negative = 23'(-acc);
+  assign mu = (acc > 24'h800000) ? acc_negative[22:7] : 16'hFFFF;
 
   // Number the sample and the symbol
   assign count_now = sample_first ? 16'd0 : smp_count + 16'd1;
@@ -421,9 +424,9 @@
 
   // Align on the strobe nearest the header
   // The strobe at the target sample counts only when its mu is 0x8000 or more,
-  // which holds exactly when acc is at most 0xC000.
+  // which holds exactly when acc is at most 0xC00000.
   assign align_sum = best_position + 14'd1;
-  assign align_early = (sweep_q == align_target) & (acc <= 16'hC000);
+  assign align_early = (sweep_q == align_target) & (acc <= 24'hC00000);
   assign align_hit = in_valid & strobe & aligning & (align_armed | align_early);
 
   // Schedule fine windows from the reference of the frame before
@@ -513,12 +516,12 @@
       abort_due <= 1'b0;
     end else begin
       if (restart_now) begin
-        acc <= cfg_acc_init;
+        acc <= {cfg_acc_init, 8'h00};
         sample_first <= 1'b1;
         symbol_first <= 1'b1;
         abort_due <= 1'b1;
       end else if (in_valid) begin
-        acc <= acc_sum[15:0];
+        acc <= acc_sum[23:0];
         sample_first <= 1'b0;
         symbol_first <= symbol_first & ~strobe;
         abort_due <= 1'b0;
@@ -633,10 +636,10 @@
 
   always_ff @(posedge word_clk or negedge rst_n) begin
     if (!rst_n) begin
-      step <= 16'h8000;
+      step <= 24'h800000;
       freq_word <= '0;
     end else if (restart_now) begin
-      step <= cfg_step_init;
+      step <= {cfg_step_init, 8'h00};
       freq_word <= cfg_freq_init;
     end else begin
       step <= step_next;
@@ -1137,7 +1140,9 @@
   assign st_origin = origin;
   assign st_timing_error = 32'($signed(error_clamped));
   assign st_freq_word = freq_word;
-  assign st_step = step;
+  // Report the step rounded to 16 bits
+  assign step_rounded = 17'((25'(step) + 25'd128) >> 8);
+  assign st_step = step_rounded[16] ? 16'hFFFF : step_rounded[15:0];
   assign st_header_phase = hdr_phase;
   assign st_coarse_position = 16'(coarse_position);
   assign st_sweeps = sweeps;
--- a/rtl/ctr_loop_filter.sv
+++ b/rtl/ctr_loop_filter.sv
@@ -22,7 +22,7 @@
   input  logic        [19:0] estimate_factor,
   output logic               busy,
   output logic               slope_pending,
-  output logic        [15:0] step_next,
+  output logic        [23:0] step_next,
   output logic        [31:0] freq_next,
   output logic        [15:0] phase_last,
   output logic signed [20:0] slope,
@@ -83,8 +83,6 @@
   logic signed [35:0] round_sum;
   logic signed [23:0] product_rounded;
   logic signed [25:0] integrator_sum;
-  logic        [16:0] integrator_round8;
-  logic signed [18:0] step_sum;
   logic        [31:0] carrier_sum;
 
   assign multiplying = (sequence_step == SLOPE_PRODUCT) | (sequence_step == ESTIMATE_PRODUCT) | (sequence_step == CARRIER_KI_PRODUCT)
@@ -256,14 +254,13 @@
   end
 
   // Round the product for the step that takes it
-  // Every step takes one rounding, so one adder serves the 4, 12 and 20 bit shifts.
-  assign round_select = (sequence_step == STEP_TAKE) ? 2'd2
-                      : ((sequence_step == SLOPE_TAKE) | (sequence_step == ESTIMATE_TAKE) | (sequence_step == INTEGRATOR_TAKE)) ? 2'd1
+  // Every step takes one rounding, so one adder serves the 4 and 12 bit shifts.
+  assign round_select = ((sequence_step == SLOPE_TAKE) | (sequence_step == ESTIMATE_TAKE) | (sequence_step == INTEGRATOR_TAKE)
+                        | (sequence_step == STEP_TAKE)) ? 2'd1
                       : 2'd0;
 
   always_comb begin
     case (round_select)
-      2'd2: round_bias = (36'sd1 <<< 19) - {35'd0, product[35]};
       2'd1: round_bias = (36'sd1 <<< 11) - {35'd0, product[35]};
       default: round_bias = 36'sd8 - {35'd0, product[35]};
     endcase
@@ -273,7 +270,6 @@
 
   always_comb begin
     case (round_select)
-      2'd2: product_rounded = 24'(round_sum >>> 20);
       2'd1: product_rounded = 24'(round_sum >>> 12);
       default: product_rounded = 24'(round_sum >>> 4);
     endcase
@@ -391,8 +387,8 @@
   end
 
   // Form the interval step for the next frame
-  assign integrator_round8 = 17'((25'(integrator) + 25'd128) >> 8);
-  assign step_sum = $signed({2'b0, integrator_round8}) - 19'(product_rounded);
+  // The step is the updated integrator less the proportional product, so it
+  // takes the integrator's difference and saturation.
 
   ctr_clock_gate u_step_gate (
     .clk         (clk),
@@ -403,15 +399,15 @@
 
   always_ff @(posedge step_clk or negedge rst_n) begin
     if (!rst_n) begin
-      step_next <= 16'h8000;
+      step_next <= 24'h800000;
     end else if (restart) begin
-      step_next <= step_init;
-    end else if (step_sum < 0) begin
-      step_next <= 16'h0000;
-    end else if (step_sum > 65535) begin
-      step_next <= 16'hFFFF;
+      step_next <= {step_init, 8'h00};
+    end else if (integrator_sum[25]) begin
+      step_next <= '0;
+    end else if (integrator_sum[24]) begin
+      step_next <= 24'hFF_FFFF;
     end else begin
-      step_next <= step_sum[15:0];
+      step_next <= integrator_sum[23:0];
     end
   end
 
