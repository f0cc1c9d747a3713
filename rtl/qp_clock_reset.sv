// Reset synchronizers, AXI4-Lite clock gate and test-mode reset bypass
module qp_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_clken,
  input  logic axil_rst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic core_reset_n,
  output logic core_reset_copy_n,
  output logic axil_reset_n,
  output logic axil_reset_copy_n,
  output logic core_reset_clk_n,
  output logic core_reset_axil_n
);

  logic core_sync;
  logic core_copy;
  logic axil_sync;
  logic axil_copy;
  logic core_sampled;
  logic core_held;

  // AXI4-Lite clock
  qp_clock_gate u_axil_clock_gate (
    .clk         (clk),
    .enable      (axil_clken),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

  // Core reset
  qp_sync u_core_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_sync)
  );

  // The copy samples the pin through two plain flops, so it asserts and releases only on clock edges. The
  // answer flops of qp_regs reset on it to avoid changing in the middle of an axil_clk cycle.
  qp_sync u_core_copy (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (core_copy)
  );

  // AXI4-Lite reset
  qp_sync u_axil_sync (
    .clk      (axil_clk),
    .reset_n  (axil_rst_n),
    .data_in  (1'b1),
    .data_out (axil_sync)
  );

  qp_sync u_axil_copy (
    .clk      (axil_clk),
    .reset_n  (1'b1),
    .data_in  (axil_rst_n),
    .data_out (axil_copy)
  );

  // Core reset as seen by the AXI4-Lite side
  // qp_axil_if forms its answers only from flops, so the core reset reaches them through core_sampled, one
  // clk edge after it begins. A short core reset can begin and end between two axil_clk edges, so core_held
  // clears with it and is set again only at the next axil_clk edge. Both are only sampled.
  always_ff @(posedge clk) begin
    core_sampled <= core_reset_n;
  end

  always_ff @(posedge axil_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_held <= 1'b0;
    end else begin
      core_held <= 1'b1;
    end
  end

  // Test-mode bypass
  assign core_reset_n = test_mode ? 1'b1 : core_sync;
  assign core_reset_copy_n = test_mode ? 1'b1 : core_copy;
  assign axil_reset_n = test_mode ? 1'b1 : axil_sync;
  assign axil_reset_copy_n = test_mode ? 1'b1 : axil_copy;
  assign core_reset_clk_n = test_mode ? 1'b1 : core_sampled;
  assign core_reset_axil_n = test_mode ? 1'b1 : core_held;

endmodule
