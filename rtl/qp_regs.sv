// Configuration, control and status registers, on clk.
// A request from qp_axil_if is taken only in a cycle in which axil_clken is high and its acknowledge is low,
// so each request acts exactly once. CTRL, STATUS and IRQ_ENABLE act in that cycle, and the configuration
// registers are written one cycle later from the held request. This unit also decides when a solve starts and
// closes the input stream in the same cycle, and it steps from the solve to the output stream.
module qp_regs (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              reset_copy_n,
  input  logic              axil_reset_copy_n,
  input  logic              core_reset_axil_n,
  input  logic              axil_clken,

  input  logic              write_request,
  input  logic [5:0]        write_address,
  input  logic [31:0]       write_data,
  input  logic [3:0]        write_strobe,
  output logic              write_ack,
  output logic              write_error,
  input  logic              read_request,
  input  logic [5:0]        read_address,
  output logic              read_ack,
  output logic              read_error,
  output logic [31:0]       read_data,
  output logic              irq_request,

  output logic              input_enable,
  input  logic              frame_active,
  input  logic              frame_good,
  input  logic              frame_error,
  input  logic [1:0]        frame_error_cause,
  input  logic              covered_matrix,
  input  logic              covered_reference,
  input  logic              covered_state,
  output logic              output_start,
  input  logic              output_done,

  output logic              solve_start,
  output logic              solve_warm,
  input  logic              solve_done,
  input  logic              solve_converged,
  input  logic [4:0]        solve_iterations,
  input  logic [15:0]       residual_primal,
  input  logic [15:0]       residual_dual,
  input  logic [10:0]       perf_iteration,
  input  logic [5:0]        perf_forward,

  output logic [15:0]       cfg_rho,
  output logic [15:0]       cfg_tol_primal,
  output logic [15:0]       cfg_tol_dual,
  output logic [4:0]        cfg_iter_limit,
  output logic [11:0][15:0] cfg_q,
  output logic [3:0][15:0]  cfg_r,
  output logic [11:0][15:0] cfg_x_min,
  output logic [11:0][15:0] cfg_x_max,
  output logic [3:0][15:0]  cfg_u_min,
  output logic [3:0][15:0]  cfg_u_max
);

  // Word addresses
  localparam logic [5:0] ADDRESS_CTRL = 6'd0;
  localparam logic [5:0] ADDRESS_STATUS = 6'd1;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'd2;
  localparam logic [5:0] ADDRESS_ITER_LIMIT = 6'd3;
  localparam logic [5:0] ADDRESS_TOL = 6'd4;
  localparam logic [5:0] ADDRESS_RHO = 6'd5;
  localparam logic [5:0] ADDRESS_Q = 6'd6;
  localparam logic [5:0] ADDRESS_R = 6'd12;
  localparam logic [5:0] ADDRESS_X_BOUND = 6'd16;
  localparam logic [5:0] ADDRESS_U_BOUND = 6'd28;
  localparam logic [5:0] ADDRESS_RESIDUALS = 6'd32;
  localparam logic [5:0] ADDRESS_SOLVE_CYCLES = 6'd33;
  localparam logic [5:0] ADDRESS_PERF = 6'd34;

  function automatic logic [15:0] merge_field(input logic [15:0] old_value, input logic [15:0] new_value,
                                              input logic [1:0] strobe);
    merge_field[7:0] = strobe[0] ? new_value[7:0] : old_value[7:0];
    merge_field[15:8] = strobe[1] ? new_value[15:8] : old_value[15:8];
  endfunction

  logic        ctrl_run;
  logic        ctrl_warm;
  logic [1:0]  irq_enable;
  logic        done;
  logic        frame_error_flag;
  logic [1:0]  frame_error_flag_cause;
  logic        matrix_valid;
  logic        reference_valid;
  logic        state_valid;
  logic        warm_valid;
  logic        converged;
  logic [4:0]  iterations;
  logic        solving;
  logic        sending;
  logic [15:0] solve_cycles;
  logic        config_write;
  logic        status_busy;

  logic        busy;
  logic        problem_valid;
  logic        write_waiting;
  logic        read_waiting;
  logic        write_taken;
  logic        read_taken;

  assign problem_valid = matrix_valid & reference_valid & state_valid;
  assign busy = frame_active | solving | sending;

  // Request arbitration
  // A write waiting together with a read goes first.
  assign write_waiting = axil_reset_copy_n & core_reset_axil_n & write_request & ~write_ack;
  assign read_waiting = axil_reset_copy_n & core_reset_axil_n & read_request & ~read_ack & ~write_waiting;
  assign write_taken = axil_clken & write_waiting;
  assign read_taken = axil_clken & read_waiting;

  // Write checks
  logic        address_config;
  logic        address_writable;
  logic [4:0]  merged_limit;
  logic        limit_good;
  logic        start_written;
  logic        write_refused;

  assign address_config = (write_address >= ADDRESS_ITER_LIMIT && write_address <= ADDRESS_R + 6'd1) ||
                          (write_address >= ADDRESS_X_BOUND && write_address <= ADDRESS_U_BOUND + 6'd3);
  assign address_writable = address_config || write_address <= ADDRESS_IRQ_ENABLE;
  assign merged_limit = write_strobe[0] ? write_data[4:0] : cfg_iter_limit;
  assign limit_good = merged_limit != 5'd0 && merged_limit <= 5'd16;
  assign start_written = write_strobe[0] & write_data[0];

  always_comb begin
    write_refused = 1'b0;
    if (!address_writable) begin
      write_refused = 1'b1;
    end else if ((address_config || write_address == ADDRESS_CTRL) && busy) begin
      write_refused = 1'b1;
    end else if (write_address == ADDRESS_ITER_LIMIT && !limit_good) begin
      write_refused = 1'b1;
    end else if (write_address == ADDRESS_CTRL && start_written && !problem_valid) begin
      write_refused = 1'b1;
    end
  end

  // Writes in the request cycle
  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic clear_done;
  logic clear_frame_error;

  assign write_ctrl = write_taken & write_address == ADDRESS_CTRL & write_strobe[0] & ~write_refused;
  assign write_status = write_taken & write_address == ADDRESS_STATUS & write_strobe[0];
  assign write_irq_enable = write_taken & write_address == ADDRESS_IRQ_ENABLE & write_strobe[0];
  assign clear_done = write_status & write_data[1];
  assign clear_frame_error = write_status & write_data[3];

  // Solve start
  logic auto_start;
  logic register_start;
  logic start_accepted;
  logic start_warm;
  logic start_attempt;

  assign auto_start = frame_good & ctrl_run & (matrix_valid | covered_matrix) & (reference_valid | covered_reference) &
                      (state_valid | covered_state);
  assign register_start = write_ctrl & write_data[0];
  assign start_accepted = auto_start | register_start;
  assign start_warm = register_start ? write_data[2] : ctrl_warm;

  // The input closes in the cycle of every start write, also one refused for an open frame, so that
  // s_axis_tvalid does not reach s_axis_tready through this unit.
  assign start_attempt = write_taken & write_address == ADDRESS_CTRL & start_written;
  assign input_enable = ~solving & ~sending & ~auto_start & ~start_attempt;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_run <= 1'b0;
      ctrl_warm <= 1'b0;
      irq_enable <= 2'd0;
      solve_start <= 1'b0;
      solve_warm <= 1'b0;
      solving <= 1'b0;
      sending <= 1'b0;
      output_start <= 1'b0;
      solve_cycles <= 16'd0;
      converged <= 1'b0;
      iterations <= 5'd0;
      config_write <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_run <= write_data[1];
        ctrl_warm <= write_data[2];
      end

      if (write_irq_enable) begin
        irq_enable <= write_data[1:0];
      end

      solve_start <= start_accepted;
      solve_warm <= start_warm & warm_valid;

      // Solve and output phases
      if (start_accepted) begin
        solving <= 1'b1;
      end else if (solve_done) begin
        solving <= 1'b0;
      end

      if (solve_done) begin
        sending <= 1'b1;
      end else if (output_done) begin
        sending <= 1'b0;
      end

      output_start <= solve_done;

      // Solve cycle count
      if (start_accepted) begin
        solve_cycles <= 16'd0;
      end else if (solving && !solve_done && solve_cycles != 16'hffff) begin
        solve_cycles <= solve_cycles + 16'd1;
      end

      if (solve_done) begin
        converged <= solve_converged;
        iterations <= solve_iterations;
      end

      config_write <= write_taken & address_config & ~write_refused;

      // STATUS shows busy one cycle late, which keeps s_axis_tvalid off the read data
      status_busy <= busy;
    end
  end

  // Status flags
  // A new event in the cycle of a write 1 to clear wins, so the flag stays set.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
      frame_error_flag <= 1'b0;
      frame_error_flag_cause <= 2'd0;
      matrix_valid <= 1'b0;
      reference_valid <= 1'b0;
      state_valid <= 1'b0;
      warm_valid <= 1'b0;
    end else begin
      done <= output_done | (done & ~clear_done);
      frame_error_flag <= frame_error | (frame_error_flag & ~clear_frame_error);

      if (frame_error) begin
        frame_error_flag_cause <= frame_error_cause;
        matrix_valid <= 1'b0;
        reference_valid <= 1'b0;
        state_valid <= 1'b0;
        warm_valid <= 1'b0;
      end else begin
        if (frame_good) begin
          matrix_valid <= matrix_valid | covered_matrix;
          reference_valid <= reference_valid | covered_reference;
          state_valid <= state_valid | covered_state;
        end

        if (output_done) begin
          warm_valid <= 1'b1;
        end
      end
    end
  end

  // Configuration writes
  // The request is held until its acknowledge is seen, so its address and data are still valid here.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_iter_limit <= 5'd16;
      cfg_tol_primal <= 16'd0;
      cfg_tol_dual <= 16'd0;
      cfg_rho <= 16'h1000;
      cfg_q <= '0;
      cfg_r <= '0;
      cfg_x_min <= {12{16'h8000}};
      cfg_x_max <= {12{16'h7fff}};
      cfg_u_min <= {4{16'h8000}};
      cfg_u_max <= {4{16'h7fff}};
    end else if (config_write) begin
      if (write_address == ADDRESS_ITER_LIMIT) begin
        cfg_iter_limit <= merged_limit;
      end

      if (write_address == ADDRESS_TOL) begin
        cfg_tol_primal <= merge_field(cfg_tol_primal, write_data[15:0], write_strobe[1:0]);
        cfg_tol_dual <= merge_field(cfg_tol_dual, write_data[31:16], write_strobe[3:2]);
      end

      if (write_address == ADDRESS_RHO) begin
        cfg_rho <= merge_field(cfg_rho, write_data[15:0], write_strobe[1:0]);
      end

      for (int pair = 0; pair < 6; pair++) begin
        if (write_address == ADDRESS_Q + 6'(pair)) begin
          cfg_q[2*pair] <= merge_field(cfg_q[2*pair], write_data[15:0], write_strobe[1:0]);
          cfg_q[2*pair+1] <= merge_field(cfg_q[2*pair+1], write_data[31:16], write_strobe[3:2]);
        end
      end

      for (int pair = 0; pair < 2; pair++) begin
        if (write_address == ADDRESS_R + 6'(pair)) begin
          cfg_r[2*pair] <= merge_field(cfg_r[2*pair], write_data[15:0], write_strobe[1:0]);
          cfg_r[2*pair+1] <= merge_field(cfg_r[2*pair+1], write_data[31:16], write_strobe[3:2]);
        end
      end

      for (int state = 0; state < 12; state++) begin
        if (write_address == ADDRESS_X_BOUND + 6'(state)) begin
          cfg_x_min[state] <= merge_field(cfg_x_min[state], write_data[15:0], write_strobe[1:0]);
          cfg_x_max[state] <= merge_field(cfg_x_max[state], write_data[31:16], write_strobe[3:2]);
        end
      end

      for (int axis = 0; axis < 4; axis++) begin
        if (write_address == ADDRESS_U_BOUND + 6'(axis)) begin
          cfg_u_min[axis] <= merge_field(cfg_u_min[axis], write_data[15:0], write_strobe[1:0]);
          cfg_u_max[axis] <= merge_field(cfg_u_max[axis], write_data[31:16], write_strobe[3:2]);
        end
      end
    end
  end

  // Read data
  logic [31:0] read_value;
  logic        read_unknown;

  always_comb begin
    read_value = 32'd0;
    read_unknown = 1'b0;
    case (read_address)
      ADDRESS_CTRL: read_value = {29'd0, ctrl_warm, ctrl_run, 1'b0};
      ADDRESS_STATUS: read_value = {13'd0, state_valid, reference_valid, matrix_valid, 3'd0, iterations,
                                    warm_valid, problem_valid, frame_error_flag_cause, frame_error_flag,
                                    converged, done, status_busy};
      ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      ADDRESS_ITER_LIMIT: read_value = {27'd0, cfg_iter_limit};
      ADDRESS_TOL: read_value = {cfg_tol_dual, cfg_tol_primal};
      ADDRESS_RHO: read_value = {16'd0, cfg_rho};
      ADDRESS_RESIDUALS: read_value = {residual_dual, residual_primal};
      ADDRESS_SOLVE_CYCLES: read_value = {16'd0, solve_cycles};
      ADDRESS_PERF: read_value = {10'd0, perf_forward, 5'd0, perf_iteration};
      default: read_unknown = 1'b1;
    endcase

    for (int pair = 0; pair < 6; pair++) begin
      if (read_address == ADDRESS_Q + 6'(pair)) begin
        read_value = {cfg_q[2*pair+1], cfg_q[2*pair]};
        read_unknown = 1'b0;
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (read_address == ADDRESS_R + 6'(pair)) begin
        read_value = {cfg_r[2*pair+1], cfg_r[2*pair]};
        read_unknown = 1'b0;
      end
    end

    for (int state = 0; state < 12; state++) begin
      if (read_address == ADDRESS_X_BOUND + 6'(state)) begin
        read_value = {cfg_x_max[state], cfg_x_min[state]};
        read_unknown = 1'b0;
      end
    end

    for (int axis = 0; axis < 4; axis++) begin
      if (read_address == ADDRESS_U_BOUND + 6'(axis)) begin
        read_value = {cfg_u_max[axis], cfg_u_min[axis]};
        read_unknown = 1'b0;
      end
    end
  end

  // Answers to qp_axil_if
  // These flops feed the AXI4-Lite side and reset on the synchronous copy, so they change only on clock edges.
  // The answer is loaded in every cycle in which its request waits, to keep axil_clken off its enables, and
  // holds the value of the taken cycle once the acknowledge is up.
  always_ff @(posedge clk) begin
    if (!reset_copy_n) begin
      write_ack <= 1'b0;
      write_error <= 1'b0;
      read_ack <= 1'b0;
      read_error <= 1'b0;
      read_data <= 32'd0;
      irq_request <= 1'b0;
    end else begin
      if (write_waiting) begin
        write_error <= write_refused;
      end

      if (read_waiting) begin
        read_error <= read_unknown;
        read_data <= read_value;
      end

      if (axil_clken) begin
        if (write_taken) begin
          write_ack <= 1'b1;
        end else if (!write_request) begin
          write_ack <= 1'b0;
        end

        if (read_taken) begin
          read_ack <= 1'b1;
        end else if (!read_request) begin
          read_ack <= 1'b0;
        end
      end

      irq_request <= (done & irq_enable[0]) | (frame_error_flag & irq_enable[1]);
    end
  end

endmodule
