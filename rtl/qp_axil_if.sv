// AXI4-Lite slave on axil_clk, taking one write and one read at a time.
// A taken access is passed to qp_regs as a request level that stays high until qp_regs raises its
// acknowledge, and a new request waits until that acknowledge has fallen again. The interface is outside the
// core reset and samples it at axil_clk edges: from the first edge after rst_n falls it raises no READY and
// no request, and it answers every access not yet answered with SLVERR itself. BVALID and RVALID clear at
// once when axil_rst_n falls and stay 0 while the interface is in reset; an access in flight or an answer
// not yet taken then is abandoned.
module qp_axil_if (
  input  logic        axil_clk,
  input  logic        reset_n,
  input  logic        reset_copy_n,
  input  logic        core_reset_n,
  input  logic        core_reset_clk_n,
  input  logic        core_reset_axil_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        write_request,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ack,
  input  logic        write_error,
  output logic        read_request,
  output logic [5:0]  read_address,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data,
  input  logic        irq_request
);

  logic core_available;
  logic core_answerable;
  logic core_ready;
  logic write_ready;
  logic write_pending;
  logic write_taken;
  logic write_answer;
  logic write_slave_error;
  logic read_ready;
  logic read_pending;
  logic read_taken;
  logic read_answer;
  logic read_slave_error;

  // Core hold-off
  // Every flop below but BVALID, RVALID and irq resets on the synchronous copy of axil_rst_n, and all of
  // them sample the core reset only as data, so the outputs, the handshake record and the answers change
  // only at axil_clk edges while axil_rst_n is high. Answers see the core reset through flops alone. READY
  // and the requests also stop on the unsampled core reset, so that nothing is taken or sent on after the
  // first axil_clk edge that follows the fall of rst_n.
  always_ff @(posedge axil_clk) begin
    if (!reset_copy_n) begin
      core_available <= 1'b0;
    end else begin
      core_available <= core_reset_n & ((core_reset_clk_n & core_reset_axil_n) | ~core_available);
    end
  end

  assign core_answerable = core_available & core_reset_clk_n;
  assign core_ready = core_answerable & core_reset_n & core_reset_axil_n;

  // READY outputs
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign write_taken = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_taken = read_ready & s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (!reset_copy_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= core_ready & ~write_ready & ~write_pending & ~s_axil_bvalid & s_axil_awvalid & s_axil_wvalid;
      read_ready <= core_ready & ~read_ready & ~read_pending & ~s_axil_rvalid & s_axil_arvalid;
    end
  end

  // Access capture
  always_ff @(posedge axil_clk) begin
    if (write_taken) begin
      write_address <= s_axil_awaddr[7:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end

    if (read_taken) begin
      read_address <= s_axil_araddr[7:2];
    end
  end

  // Requests to the registers
  always_ff @(posedge axil_clk) begin
    if (!reset_copy_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
    end else begin
      if (write_request) begin
        write_request <= core_ready & ~write_ack;
      end else begin
        write_request <= core_ready & ~write_ack & (write_taken | write_pending);
      end

      if (read_request) begin
        read_request <= core_ready & ~read_ack;
      end else begin
        read_request <= core_ready & ~read_ack & (read_taken | read_pending);
      end
    end
  end

  // Responses
  assign write_answer = write_pending & (~core_answerable | (write_request & write_ack));
  assign read_answer = read_pending & (~core_answerable | (read_request & read_ack));
  assign s_axil_bresp = {write_slave_error, 1'b0};
  assign s_axil_rresp = {read_slave_error, 1'b0};

  always_ff @(posedge axil_clk) begin
    if (!reset_copy_n) begin
      write_pending <= 1'b0;
      write_slave_error <= 1'b0;
      read_pending <= 1'b0;
      read_slave_error <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      if (write_taken) begin
        write_pending <= 1'b1;
      end else if (write_answer) begin
        write_pending <= 1'b0;
      end

      if (write_answer) begin
        write_slave_error <= ~core_answerable | write_error;
      end

      if (read_taken) begin
        read_pending <= 1'b1;
      end else if (read_answer) begin
        read_pending <= 1'b0;
      end

      if (read_answer) begin
        read_slave_error <= ~core_answerable | read_error;
        s_axil_rdata <= core_answerable ? read_data : 32'd0;
      end
    end
  end

  // BVALID and RVALID clear on the synchronizer that asserts as soon as axil_rst_n falls, and reset_n stays
  // low until two axil_clk edges after the release. The synchronous copy falls two edges after the fall, so
  // by the release write_pending and read_pending have cleared and an answer formed meanwhile is dropped.
  // The master is reset with axil_rst_n, so the fall of a VALID within a cycle meets no handshake.
  always_ff @(posedge axil_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (write_answer) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_answer) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Interrupt
  always_ff @(posedge axil_clk or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_request;
    end
  end

endmodule
