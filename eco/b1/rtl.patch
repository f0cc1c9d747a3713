--- a/rtl/qp_regs.sv
+++ b/rtl/qp_regs.sv
@@ -80,7 +80,7 @@
 
   logic        ctrl_run;
   logic        ctrl_warm;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic        done;
   logic        frame_error_flag;
   logic [1:0]  frame_error_flag_cause;
@@ -176,7 +176,7 @@
     if (!reset_n) begin
       ctrl_run <= 1'b0;
       ctrl_warm <= 1'b0;
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
       solve_start <= 1'b0;
       solve_warm <= 1'b0;
       solving <= 1'b0;
@@ -194,7 +194,7 @@
       end
 
       if (write_irq_enable) begin
-        irq_enable <= write_data[1:0];
+        irq_enable <= write_data[2:0];
       end
 
       solve_start <= start_accepted;
@@ -339,7 +339,7 @@
       ADDRESS_STATUS: read_value = {13'd0, state_valid, reference_valid, matrix_valid, saturation_flag, 2'd0,
                                     iterations, warm_valid, problem_valid, frame_error_flag_cause,
                                     frame_error_flag, converged, done, status_busy};
-      ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
+      ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       ADDRESS_ITER_LIMIT: read_value = {27'd0, cfg_iter_limit};
       ADDRESS_TOL: read_value = {cfg_tol_dual, cfg_tol_primal};
       ADDRESS_RHO: read_value = {16'd0, cfg_rho};
@@ -378,6 +378,14 @@
     end
   end
 
+  // Saturation interrupt
+  // A saturated solve requests the interrupt once its output is done. The running term keeps a done left
+  // uncleared from an earlier solve from raising it while the next solve or its output is running, and the
+  // request ends when the next solve starts, as STATUS.sat does.
+  logic saturation_request;
+
+  assign saturation_request = done & saturation_flag & irq_enable[2] & ~solving & ~sending;
+
   // Answers to qp_axil_if
   // These flops feed the AXI4-Lite side and reset on the synchronous copy, so they change only on clock edges.
   // The answer is loaded in every cycle in which its request waits, to keep axil_clken off its enables, and
@@ -414,7 +422,7 @@
         end
       end
 
-      irq_request <= (done & irq_enable[0]) | (frame_error_flag & irq_enable[1]);
+      irq_request <= (done & irq_enable[0]) | (frame_error_flag & irq_enable[1]) | saturation_request;
     end
   end
 
