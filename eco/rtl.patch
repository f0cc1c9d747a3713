diff -ruN a/rtl/mooring_qp.sv b/rtl/mooring_qp.sv
--- a/rtl/mooring_qp.sv	2026-12-22 01:03:08.153993656 +0000
+++ b/rtl/mooring_qp.sv	2026-12-22 01:03:14.908040685 +0000
@@ -86,6 +86,8 @@
 
   // Solve control and configuration
   logic              solve_start;
+  logic              saturation_flag;
+  logic              vector_saturation;
   logic              solve_warm;
   logic              solve_done;
   logic              solve_converged;
@@ -289,6 +291,7 @@
     .residual_dual     (residual_dual),
     .perf_iteration    (perf_iteration),
     .perf_forward      (perf_forward),
+    .saturation_flag   (saturation_flag),
     .cfg_rho           (cfg_rho),
     .cfg_tol_primal    (cfg_tol_primal),
     .cfg_tol_dual      (cfg_tol_dual),
@@ -403,7 +406,10 @@
     .mac_load_bank       (mac_load_bank),
     .mac_load_group      (mac_load_group),
     .mac_load_init       (mac_load_init),
-    .mac_result_word     (mac_result_word)
+    .mac_result_word     (mac_result_word),
+    .saturation_clear    (solve_start),
+    .vector_saturation   (vector_saturation),
+    .saturation_flag     (saturation_flag)
   );
 
   qp_vector_unit u_vector_unit (
@@ -448,7 +454,8 @@
     .vector_residual_clear  (vector_residual_clear),
     .vector_residual_finish (vector_residual_finish),
     .residual_primal        (residual_primal),
-    .residual_dual          (residual_dual)
+    .residual_dual          (residual_dual),
+    .vector_saturation      (vector_saturation)
   );
 
   // Vector memories
diff -ruN a/rtl/qp_mac_engine.sv b/rtl/qp_mac_engine.sv
--- a/rtl/qp_mac_engine.sv	2026-12-22 01:03:08.154146292 +0000
+++ b/rtl/qp_mac_engine.sv	2026-12-22 01:03:08.297297763 +0000
@@ -1,8 +1,9 @@
-// MAC engine: broadcast registers, lanes, reduction tree, accumulator and saturation.
+// MAC engine: broadcast registers, lanes, reduction tree, accumulator, rounding and saturation.
 // Each cycle one beat of a matrix row (LANES elements) meets the operand vector held in the broadcast
 // registers. Cycle A forms the lane products in carry-save form and joins neighbouring lanes into the product
-// registers at the tree root. Cycle B adds the pair sums to the accumulator, shifts, saturates and writes the
-// result back, so a result is an operand again two cycles after its own operands were.
+// registers at the tree root. Cycle B adds the pair sums to the accumulator, rounds to nearest even,
+// saturates and writes the result back, so a result is an operand again two cycles after its own operands
+// were. The sticky saturation flag of the solve sits here too, beside the saturation selects.
 module qp_mac_engine #(
   parameter int LANES = 8
 ) (
@@ -31,7 +32,11 @@
   input  logic [1:0]           mac_load_group,
   input  logic                 mac_load_init,
 
-  output logic [63:0]          mac_result_word
+  output logic [63:0]          mac_result_word,
+
+  input  logic                 saturation_clear,
+  input  logic                 vector_saturation,
+  output logic                 saturation_flag
 );
 
   localparam int PAIRS = LANES / 2;
@@ -107,7 +112,11 @@
   logic [39:0]  total;
   logic         saturate_high;
   logic         saturate_low;
+  logic [11:0]  low_propagate;
+  logic [11:0]  low_carry_in;
+  logic         tie;
   logic [15:0]  result;
+  logic         mac_saturation;
 
   // Row controls, delayed to the lane stage
   always_comb begin
@@ -206,10 +215,10 @@
   end
 
   // Initial value
-  // The accumulator starts each row at h * 4096 less the Booth offsets of its beats. Its low 12 bits stay
-  // free for a rounding constant.
+  // The accumulator starts each row at h * 4096 plus half a result LSB (0x800), less the Booth offsets of
+  // its beats. The offsets have zero low 12 bits, so the constant only sets bit 11.
   assign init_element = a_control.init_zero ? 16'd0 : init_word[16*a_control.init_element +: 16];
-  assign init_value = {{12{init_element[15]}}, init_element, 12'd0}
+  assign init_value = {{12{init_element[15]}}, init_element, 12'h800}
                     - ((a_control.first && a_control.last) ? BEAT_OFFSET : 2 * BEAT_OFFSET);
 
   // Cycle B: nine operands to two in four levels
@@ -303,12 +312,22 @@
 
   assign total = {upper_sum[lower_sum[27]][13:1], lower_sum[26:0]};
 
-  // Shift and saturation
+  // Tie test
+  // A tie (the discarded bits were exactly one half before the constant) leaves total[11:0] zero. We take it
+  // from the adder's inputs rather than its sum, since a zero test after the carry chain would come too late
+  // for result bit 0. The low 12 bits of a + b are zero exactly when a ^ b equals (a | b) shifted up one
+  // place.
+  assign low_propagate = level4_sum[11:0] ^ level4_carry[11:0];
+  assign low_carry_in = {level4_sum[10:0] | level4_carry[10:0], 1'b0};
+  assign tie = low_propagate == low_carry_in;
+
+  // Shift, rounding and saturation
+  // On a tie the LSB is cleared, so the rounded result is even.
   assign saturate_high = high_for_carry[lower_sum[27]];
   assign saturate_low = low_for_carry[lower_sum[27]];
   assign result = saturate_high ? 16'h7fff
                 : saturate_low  ? 16'h8000
-                : total[27:12];
+                : {total[27:13], total[12] & !tie};
 
   // Accumulator
   always_ff @(posedge clk) begin
@@ -353,4 +372,19 @@
 
   assign mac_result_word = {result_word[3], result_word[2], result_word[1], result_word[0]};
 
+  // Sticky saturation flag
+  // The selects also fire on the first beat of a two-beat row and on idle cycles, so only the beat that
+  // writes a result counts.
+  assign mac_saturation = b_valid && b_control.last && (saturate_high || saturate_low);
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      saturation_flag <= 1'b0;
+    end else if (saturation_clear) begin
+      saturation_flag <= 1'b0;
+    end else if (mac_saturation || vector_saturation) begin
+      saturation_flag <= 1'b1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/qp_regs.sv b/rtl/qp_regs.sv
--- a/rtl/qp_regs.sv	2026-12-22 01:03:08.154244957 +0000
+++ b/rtl/qp_regs.sv	2026-12-22 01:03:14.907443224 +0000
@@ -43,6 +43,7 @@
   input  logic [15:0]       residual_dual,
   input  logic [10:0]       perf_iteration,
   input  logic [5:0]        perf_forward,
+  input  logic              saturation_flag,
 
   output logic [15:0]       cfg_rho,
   output logic [15:0]       cfg_tol_primal,
@@ -335,9 +336,9 @@
     read_unknown = 1'b0;
     case (read_address)
       ADDRESS_CTRL: read_value = {29'd0, ctrl_warm, ctrl_run, 1'b0};
-      ADDRESS_STATUS: read_value = {13'd0, state_valid, reference_valid, matrix_valid, 3'd0, iterations,
-                                    warm_valid, problem_valid, frame_error_flag_cause, frame_error_flag,
-                                    converged, done, status_busy};
+      ADDRESS_STATUS: read_value = {13'd0, state_valid, reference_valid, matrix_valid, saturation_flag, 2'd0,
+                                    iterations, warm_valid, problem_valid, frame_error_flag_cause,
+                                    frame_error_flag, converged, done, status_busy};
       ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
       ADDRESS_ITER_LIMIT: read_value = {27'd0, cfg_iter_limit};
       ADDRESS_TOL: read_value = {cfg_tol_dual, cfg_tol_primal};
diff -ruN a/rtl/qp_vector_lane.sv b/rtl/qp_vector_lane.sv
--- a/rtl/qp_vector_lane.sv	2026-12-22 01:03:08.154443860 +0000
+++ b/rtl/qp_vector_lane.sv	2026-12-22 01:03:08.298592652 +0000
@@ -33,7 +33,8 @@
   output logic [15:0] cost,
   output logic [14:0] primal_max,
   output logic [14:0] dual_max,
-  output logic [19:0] product
+  output logic [19:0] product,
+  output logic        saturated
 );
 
   localparam logic [31:0] BOOTH_OFFSET = 32'h5555_0000;
@@ -69,6 +70,7 @@
   logic [31:0] full_product;
   logic [19:0] weighted;
   logic [21:0] cost_sum;
+  logic        cost_saturates;
 
   function automatic logic [15:0] saturate17(input logic [16:0] wide);
     if (wide[16] != wide[15]) begin
@@ -85,6 +87,18 @@
     return saturate17({a[15], a} - {b[15], b});
   endfunction
 
+  function automatic logic add_saturates(input logic [15:0] a, input logic [15:0] b);
+    logic [16:0] wide;
+    wide = {a[15], a} + {b[15], b};
+    return wide[16] != wide[15];
+  endfunction
+
+  function automatic logic subtract_saturates(input logic [15:0] a, input logic [15:0] b);
+    logic [16:0] wide;
+    wide = {a[15], a} - {b[15], b};
+    return wide[16] != wide[15];
+  endfunction
+
   function automatic logic [14:0] magnitude15(input logic [15:0] signed_value);
     logic [15:0] negated;
     negated = -signed_value;
@@ -201,6 +215,7 @@
 
   // Linear cost
   assign cost_sum = -{{2{weighted[19]}}, weighted} - {{2{product[19]}}, product};
+  assign cost_saturates = cost_sum[21] ? cost_sum[20:15] != 6'h3f : cost_sum[20:15] != 6'h00;
 
   always_ff @(posedge clk) begin
     if (hold_weighted) begin
@@ -217,4 +232,14 @@
     end
   end
 
+  // Saturation events
+  // Each saturating add or subtract counts only with the enable of the register that takes its result. The
+  // sum of a word that is not projected reads a stale operand and is dropped, and so are its residuals.
+  assign saturated = (word && project && add_saturates(value, dual))
+                   || (stage2 && stage1_project && (subtract_saturates(stage1_sum, new_slack)
+                                                    || subtract_saturates(stage1_value, new_slack)
+                                                    || subtract_saturates(new_slack, stage1_slack)))
+                   || (stage3 && subtract_saturates(new_slack, new_dual))
+                   || (load_cost && cost_saturates);
+
 endmodule
diff -ruN a/rtl/qp_vector_unit.sv b/rtl/qp_vector_unit.sv
--- a/rtl/qp_vector_unit.sv	2026-12-22 01:03:08.154471251 +0000
+++ b/rtl/qp_vector_unit.sv	2026-12-22 01:03:08.299385338 +0000
@@ -50,7 +50,8 @@
   input  logic              vector_residual_finish,
 
   output logic [15:0]       residual_primal,
-  output logic [15:0]       residual_dual
+  output logic [15:0]       residual_dual,
+  output logic              vector_saturation
 );
 
   localparam logic [2:0] P_FROM_RESULT = 3'd1;
@@ -87,6 +88,7 @@
   logic [3:0][14:0] primal_max;
   logic [3:0][14:0] dual_max;
   logic [3:0][19:0] product;
+  logic [3:0]       lane_saturated;
 
   logic [4:0]  word_delay;
   logic [1:0]  kind_delay [2];
@@ -252,10 +254,13 @@
       .cost           (cost[lane]),
       .primal_max     (primal_max[lane]),
       .dual_max       (dual_max[lane]),
-      .product        (product[lane])
+      .product        (product[lane]),
+      .saturated      (lane_saturated[lane])
     );
   end
 
+  assign vector_saturation = |lane_saturated;
+
   // Residuals
   always_ff @(posedge clk) begin
     if (vector_residual_finish) begin
