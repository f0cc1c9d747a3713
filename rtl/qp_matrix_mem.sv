// Matrix memory: four 512x64 macros read in pairs, with their pin and read-capture registers. A macro is
// enabled only on a beat whose word the lanes use, so a beat may read one macro of its pair.
// Every macro's read data is captured in a flop beside its pins, and one more register stage then carries
// the beat of the pair that was read to the lanes, four cycles after matrix_read.
module qp_matrix_mem #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset_n,

  input  logic                host_write,
  input  logic [2:0]          host_target,
  input  logic [8:0]          host_address,
  input  logic [63:0]         host_data,

  input  logic [3:0]          matrix_read,
  input  logic [8:0]          matrix_address,
  output logic [16*LANES-1:0] matrix_data
);

  logic        host_matrix;
  logic [3:0]  macro_enable;
  logic        macro_write;
  logic [8:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data [4];
  logic [3:0]  read_pending;
  logic [63:0] capture [4];
  logic [1:0]  pair_captured;

  assign host_matrix = host_write && !host_target[2];

  // Pin registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      macro_enable <= 4'd0;
      macro_write <= 1'b0;
    end else if (host_matrix) begin
      macro_enable <= 4'd1 << host_target[1:0];
      macro_write <= 1'b1;
    end else begin
      macro_enable <= matrix_read;
      macro_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_matrix) begin
      macro_address <= host_address;
      macro_write_data <= host_data;
    end else if (matrix_read != 4'd0) begin
      macro_address <= matrix_address;
    end
  end

  // Macros
  qp_sram_512x64 u_mem_m0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[0])
  );

  qp_sram_512x64 u_mem_m1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[1])
  );

  qp_sram_512x64 u_mem_m2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[2])
  );

  qp_sram_512x64 u_mem_m3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[3])
  );

  // Read capture beside the pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 4'd0;
      pair_captured <= 2'd0;
    end else begin
      read_pending <= macro_enable & {4{!macro_write}};
      pair_captured <= {read_pending[3] || read_pending[2], read_pending[1] || read_pending[0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_pending[m]) begin
        capture[m] <= macro_read_data[m];
      end
    end
  end

  // Lane stage
  always_ff @(posedge clk) begin
    if (pair_captured[0]) begin
      matrix_data <= {capture[1], capture[0]};
    end else if (pair_captured[1]) begin
      matrix_data <= {capture[3], capture[2]};
    end
  end

endmodule
