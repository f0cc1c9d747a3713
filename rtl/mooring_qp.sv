// Mooring-QP top: the units and the vector memories, wiring only
module mooring_qp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clken,
  input  logic        axil_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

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

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 8;

  // Clocks and resets
  logic axil_clk;
  logic core_reset_n;
  logic core_reset_copy_n;
  logic axil_reset_n;
  logic axil_reset_copy_n;
  logic core_reset_clk_n;
  logic core_reset_axil_n;

  // Register requests
  logic        write_request;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ack;
  logic        write_error;
  logic        read_request;
  logic [5:0]  read_address;
  logic        read_ack;
  logic        read_error;
  logic [31:0] read_data;
  logic        irq_request;

  // Streams
  logic        input_enable;
  logic        frame_active;
  logic        frame_good;
  logic        frame_error;
  logic [1:0]  frame_error_cause;
  logic        covered_matrix;
  logic        covered_reference;
  logic        covered_state;
  logic        output_start;
  logic        output_done;
  logic        output_read;
  logic [3:0]  output_stage;
  logic [63:0] output_data;
  logic        output_data_valid;
  logic        host_write;
  logic [2:0]  host_target;
  logic [8:0]  host_address;
  logic [63:0] host_data;

  // Solve control and configuration
  logic              solve_start;
  logic              solve_warm;
  logic              solve_done;
  logic              solve_converged;
  logic [4:0]        solve_iterations;
  logic [15:0]       residual_primal;
  logic [15:0]       residual_dual;
  logic [10:0]       perf_iteration;
  logic [5:0]        perf_forward;
  logic [15:0]       cfg_rho;
  logic [15:0]       cfg_tol_primal;
  logic [15:0]       cfg_tol_dual;
  logic [4:0]        cfg_iter_limit;
  logic [11:0][15:0] cfg_q;
  logic [3:0][15:0]  cfg_r;
  logic [11:0][15:0] cfg_x_min;
  logic [11:0][15:0] cfg_x_max;
  logic [3:0][15:0]  cfg_u_min;
  logic [3:0][15:0]  cfg_u_max;

  // Matrix path
  logic [3:0]          matrix_read;
  logic [8:0]          matrix_address;
  logic [16*LANES-1:0] matrix_data;
  logic [63:0]         p_read_data;
  logic [63:0]         mac_result_word;
  logic                mac_issue;
  logic                mac_first;
  logic                mac_last;
  logic [1:0]          mac_select_lower;
  logic [1:0]          mac_select_upper;
  logic                mac_bank;
  logic                mac_init_zero;
  logic [1:0]          mac_init_element;
  logic                mac_write_broadcast;
  logic                mac_write_t;
  logic                mac_write_word;
  logic                mac_write_bank;
  logic [3:0]          mac_write_column;
  logic                mac_load_broadcast;
  logic                mac_load_bank;
  logic [1:0]          mac_load_group;
  logic                mac_load_init;

  // Vector memories
  logic        mem_p_enable;
  logic        mem_p_write;
  logic [7:0]  mem_p_address;
  logic [63:0] mem_p_write_data;
  logic [63:0] mem_p_read_data;
  logic        mem_d_enable;
  logic        mem_d_write;
  logic [7:0]  mem_d_address;
  logic [63:0] mem_d_write_data;
  logic [63:0] mem_d_read_data;
  logic        mem_r_enable;
  logic        mem_r_write;
  logic [7:0]  mem_r_address;
  logic [63:0] mem_r_write_data;
  logic [63:0] mem_r_read_data;

  // Vector unit controls
  logic [2:0] vector_p_source;
  logic [2:0] vector_d_source;
  logic       vector_load_a;
  logic       vector_load_ref;
  logic       vector_load_d0;
  logic       vector_load_d1;
  logic       vector_cold;
  logic       vector_word;
  logic [1:0] vector_kind;
  logic       vector_project;
  logic       vector_terminal;
  logic       vector_residual_clear;
  logic       vector_residual_finish;

  // The flow stitches the scan chains and drives scan_out
  assign scan_out = 8'd0;

  qp_clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clken        (axil_clken),
    .axil_rst_n        (axil_rst_n),
    .test_mode         (test_mode),
    .axil_clk          (axil_clk),
    .core_reset_n      (core_reset_n),
    .core_reset_copy_n (core_reset_copy_n),
    .axil_reset_n      (axil_reset_n),
    .axil_reset_copy_n (axil_reset_copy_n),
    .core_reset_clk_n  (core_reset_clk_n),
    .core_reset_axil_n (core_reset_axil_n)
  );

  qp_stream_in u_stream_in (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .input_enable      (input_enable),
    .frame_active      (frame_active),
    .frame_good        (frame_good),
    .frame_error       (frame_error),
    .frame_error_cause (frame_error_cause),
    .covered_matrix    (covered_matrix),
    .covered_reference (covered_reference),
    .covered_state     (covered_state),
    .host_write        (host_write),
    .host_target       (host_target),
    .host_address      (host_address),
    .host_data         (host_data)
  );

  qp_stream_out u_stream_out (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .output_start      (output_start),
    .output_done       (output_done),
    .output_read       (output_read),
    .output_stage      (output_stage),
    .output_data       (output_data),
    .output_data_valid (output_data_valid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

  qp_axil_if u_axil_if (
    .axil_clk          (axil_clk),
    .reset_n           (axil_reset_n),
    .reset_copy_n      (axil_reset_copy_n),
    .core_reset_n      (core_reset_n),
    .core_reset_clk_n  (core_reset_clk_n),
    .core_reset_axil_n (core_reset_axil_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_ack         (write_ack),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_ack          (read_ack),
    .read_error        (read_error),
    .read_data         (read_data),
    .irq_request       (irq_request)
  );

  qp_regs u_regs (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .reset_copy_n      (core_reset_copy_n),
    .axil_reset_copy_n (axil_reset_copy_n),
    .core_reset_axil_n (core_reset_axil_n),
    .axil_clken        (axil_clken),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_ack         (write_ack),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_ack          (read_ack),
    .read_error        (read_error),
    .read_data         (read_data),
    .irq_request       (irq_request),
    .input_enable      (input_enable),
    .frame_active      (frame_active),
    .frame_good        (frame_good),
    .frame_error       (frame_error),
    .frame_error_cause (frame_error_cause),
    .covered_matrix    (covered_matrix),
    .covered_reference (covered_reference),
    .covered_state     (covered_state),
    .output_start      (output_start),
    .output_done       (output_done),
    .solve_start       (solve_start),
    .solve_warm        (solve_warm),
    .solve_done        (solve_done),
    .solve_converged   (solve_converged),
    .solve_iterations  (solve_iterations),
    .residual_primal   (residual_primal),
    .residual_dual     (residual_dual),
    .perf_iteration    (perf_iteration),
    .perf_forward      (perf_forward),
    .cfg_rho           (cfg_rho),
    .cfg_tol_primal    (cfg_tol_primal),
    .cfg_tol_dual      (cfg_tol_dual),
    .cfg_iter_limit    (cfg_iter_limit),
    .cfg_q             (cfg_q),
    .cfg_r             (cfg_r),
    .cfg_x_min         (cfg_x_min),
    .cfg_x_max         (cfg_x_max),
    .cfg_u_min         (cfg_u_min),
    .cfg_u_max         (cfg_u_max)
  );

  qp_sequencer u_sequencer (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .solve_start            (solve_start),
    .solve_warm             (solve_warm),
    .solve_done             (solve_done),
    .solve_converged        (solve_converged),
    .solve_iterations       (solve_iterations),
    .perf_iteration         (perf_iteration),
    .perf_forward           (perf_forward),
    .cfg_tol_primal         (cfg_tol_primal),
    .cfg_tol_dual           (cfg_tol_dual),
    .cfg_iter_limit         (cfg_iter_limit),
    .residual_primal        (residual_primal),
    .residual_dual          (residual_dual),
    .host_write             (host_write),
    .host_target            (host_target),
    .host_address           (host_address),
    .output_read            (output_read),
    .output_stage           (output_stage),
    .output_data_valid      (output_data_valid),
    .matrix_read            (matrix_read),
    .matrix_address         (matrix_address),
    .mac_issue              (mac_issue),
    .mac_first              (mac_first),
    .mac_last               (mac_last),
    .mac_select_lower       (mac_select_lower),
    .mac_select_upper       (mac_select_upper),
    .mac_bank               (mac_bank),
    .mac_init_zero          (mac_init_zero),
    .mac_init_element       (mac_init_element),
    .mac_write_broadcast    (mac_write_broadcast),
    .mac_write_t            (mac_write_t),
    .mac_write_word         (mac_write_word),
    .mac_write_bank         (mac_write_bank),
    .mac_write_column       (mac_write_column),
    .mac_load_broadcast     (mac_load_broadcast),
    .mac_load_bank          (mac_load_bank),
    .mac_load_group         (mac_load_group),
    .mac_load_init          (mac_load_init),
    .mem_p_enable           (mem_p_enable),
    .mem_p_write            (mem_p_write),
    .mem_p_address          (mem_p_address),
    .mem_d_enable           (mem_d_enable),
    .mem_d_write            (mem_d_write),
    .mem_d_address          (mem_d_address),
    .mem_r_enable           (mem_r_enable),
    .mem_r_write            (mem_r_write),
    .mem_r_address          (mem_r_address),
    .vector_p_source        (vector_p_source),
    .vector_d_source        (vector_d_source),
    .vector_load_a          (vector_load_a),
    .vector_load_ref        (vector_load_ref),
    .vector_load_d0         (vector_load_d0),
    .vector_load_d1         (vector_load_d1),
    .vector_cold            (vector_cold),
    .vector_word            (vector_word),
    .vector_kind            (vector_kind),
    .vector_project         (vector_project),
    .vector_terminal        (vector_terminal),
    .vector_residual_clear  (vector_residual_clear),
    .vector_residual_finish (vector_residual_finish)
  );

  qp_matrix_mem #(
    .LANES (LANES)
  ) u_matrix_mem (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .host_write     (host_write),
    .host_target    (host_target),
    .host_address   (host_address),
    .host_data      (host_data),
    .matrix_read    (matrix_read),
    .matrix_address (matrix_address),
    .matrix_data    (matrix_data)
  );

  qp_mac_engine #(
    .LANES (LANES)
  ) u_mac_engine (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .matrix_data         (matrix_data),
    .p_read_data         (p_read_data),
    .mac_issue           (mac_issue),
    .mac_first           (mac_first),
    .mac_last            (mac_last),
    .mac_select_lower    (mac_select_lower),
    .mac_select_upper    (mac_select_upper),
    .mac_bank            (mac_bank),
    .mac_init_zero       (mac_init_zero),
    .mac_init_element    (mac_init_element),
    .mac_write_broadcast (mac_write_broadcast),
    .mac_write_t         (mac_write_t),
    .mac_write_word      (mac_write_word),
    .mac_write_bank      (mac_write_bank),
    .mac_write_column    (mac_write_column),
    .mac_load_broadcast  (mac_load_broadcast),
    .mac_load_bank       (mac_load_bank),
    .mac_load_group      (mac_load_group),
    .mac_load_init       (mac_load_init),
    .mac_result_word     (mac_result_word)
  );

  qp_vector_unit u_vector_unit (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .cfg_rho                (cfg_rho),
    .cfg_q                  (cfg_q),
    .cfg_r                  (cfg_r),
    .cfg_x_min              (cfg_x_min),
    .cfg_x_max              (cfg_x_max),
    .cfg_u_min              (cfg_u_min),
    .cfg_u_max              (cfg_u_max),
    .host_write             (host_write),
    .host_target            (host_target),
    .host_data              (host_data),
    .mem_p_enable           (mem_p_enable),
    .mem_p_write            (mem_p_write),
    .mem_p_write_data       (mem_p_write_data),
    .mem_p_read_data        (mem_p_read_data),
    .mem_d_enable           (mem_d_enable),
    .mem_d_write            (mem_d_write),
    .mem_d_write_data       (mem_d_write_data),
    .mem_d_read_data        (mem_d_read_data),
    .mem_r_enable           (mem_r_enable),
    .mem_r_write            (mem_r_write),
    .mem_r_write_data       (mem_r_write_data),
    .mem_r_read_data        (mem_r_read_data),
    .p_read_data            (p_read_data),
    .mac_result_word        (mac_result_word),
    .output_data            (output_data),
    .vector_p_source        (vector_p_source),
    .vector_d_source        (vector_d_source),
    .vector_load_a          (vector_load_a),
    .vector_load_ref        (vector_load_ref),
    .vector_load_d0         (vector_load_d0),
    .vector_load_d1         (vector_load_d1),
    .vector_cold            (vector_cold),
    .vector_word            (vector_word),
    .vector_kind            (vector_kind),
    .vector_project         (vector_project),
    .vector_terminal        (vector_terminal),
    .vector_residual_clear  (vector_residual_clear),
    .vector_residual_finish (vector_residual_finish),
    .residual_primal        (residual_primal),
    .residual_dual          (residual_dual)
  );

  // Vector memories
  qp_sram_256x64 u_mem_p (
    .clk        (clk),
    .enable     (mem_p_enable),
    .write      (mem_p_write),
    .address    (mem_p_address),
    .write_data (mem_p_write_data),
    .read_data  (mem_p_read_data)
  );

  qp_sram_256x64 u_mem_d (
    .clk        (clk),
    .enable     (mem_d_enable),
    .write      (mem_d_write),
    .address    (mem_d_address),
    .write_data (mem_d_write_data),
    .read_data  (mem_d_read_data)
  );

  qp_sram_256x64 u_mem_r (
    .clk        (clk),
    .enable     (mem_r_enable),
    .write      (mem_r_write),
    .address    (mem_r_address),
    .write_data (mem_r_write_data),
    .read_data  (mem_r_read_data)
  );

endmodule
