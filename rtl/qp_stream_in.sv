// Input stream: a frame is a series of segments, each a header beat and its payload beats.
// Every taken beat is first registered, and the parser then checks it in the next cycle and writes a payload
// word on the host write port in the cycle after that. After a frame error the beats are dropped up to tlast.
// tready falls for the two cycles after every tlast beat, so that qp_regs sees the frame's outcome and can
// close the input before a beat of the next frame is taken.
module qp_stream_in (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        input_enable,
  output logic        frame_active,
  output logic        frame_good,
  output logic        frame_error,
  output logic [1:0]  frame_error_cause,
  output logic        covered_matrix,
  output logic        covered_reference,
  output logic        covered_state,

  output logic        host_write,
  output logic [2:0]  host_target,
  output logic [8:0]  host_address,
  output logic [63:0] host_data
);

  localparam logic [7:0] KIND_MATRIX = 8'd1;
  localparam logic [7:0] KIND_REFERENCE = 8'd2;
  localparam logic [7:0] KIND_STATE = 8'd3;

  localparam logic [2:0] TARGET_REFERENCE = 3'd4;
  localparam logic [2:0] TARGET_STATE = 3'd5;

  localparam logic [1:0] CAUSE_KIND = 2'd0;
  localparam logic [1:0] CAUSE_RANGE = 2'd1;
  localparam logic [1:0] CAUSE_EARLY_TLAST = 2'd2;
  localparam logic [1:0] CAUSE_LATE_TLAST = 2'd3;

  logic        beat_taken;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        frame_open;
  logic        frame_ending;

  logic        expect_header;
  logic        dropping;
  logic [2:0]  segment_target;
  logic [8:0]  segment_address;
  logic [10:0] segment_remaining;
  logic        segment_last;

  // Input register
  assign beat_taken = s_axis_tvalid & s_axis_tready;
  assign frame_active = frame_open | beat_taken;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      beat_valid <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      s_axis_tready <= input_enable & ~(beat_taken & s_axis_tlast) & ~(beat_valid & beat_last);
      beat_valid <= beat_taken;
      frame_open <= beat_taken | (frame_open & ~frame_ending);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
    end
  end

  // Header fields
  logic [7:0]  header_kind;
  logic        header_last;
  logic [8:0]  header_start;
  logic [15:0] header_count;

  assign header_kind = beat_data[7:0];
  assign header_last = beat_data[8];
  assign header_start = beat_data[24:16];
  assign header_count = beat_data[47:32];

  // Header checks
  logic        kind_matrix;
  logic        kind_reference;
  logic        kind_state;
  logic        kind_known;
  logic [14:0] matrix_end;
  logic [16:0] vector_end;
  logic        range_good;
  logic        start_zero;

  assign kind_matrix = header_kind == KIND_MATRIX;
  assign kind_reference = header_kind == KIND_REFERENCE;
  assign kind_state = header_kind == KIND_STATE;
  assign kind_known = kind_matrix | kind_reference | kind_state;
  assign matrix_end = {6'd0, header_start} + {1'b0, header_count[15:2]};
  assign vector_end = {8'd0, header_start} + {1'b0, header_count};
  assign start_zero = header_start == 9'd0;

  always_comb begin
    if (kind_matrix) begin
      range_good = header_count[1:0] == 2'd0 && header_count[15:2] != 14'd0 && matrix_end <= 15'd512;
    end else if (kind_reference) begin
      range_good = header_count != 16'd0 && vector_end <= 17'd63;
    end else begin
      range_good = header_count != 16'd0 && vector_end <= 17'd3;
    end
  end

  // Beat classification
  logic header_beat;
  logic payload_beat;
  logic segment_end;
  logic kind_error;
  logic range_error;
  logic header_tlast_error;
  logic early_tlast;
  logic late_tlast;
  logic error_found;
  logic header_accepted;
  logic [1:0] error_cause;

  assign header_beat = beat_valid & expect_header & ~dropping;
  assign payload_beat = beat_valid & ~expect_header & ~dropping;
  assign segment_end = segment_remaining == 11'd0;

  assign kind_error = header_beat & ~kind_known;
  assign range_error = header_beat & kind_known & ~range_good;
  assign header_tlast_error = header_beat & kind_known & range_good & beat_last;
  assign early_tlast = payload_beat & beat_last & ~(segment_end & segment_last);
  assign late_tlast = payload_beat & ~beat_last & segment_end & segment_last;
  assign error_found = kind_error | range_error | header_tlast_error | early_tlast | late_tlast;
  assign header_accepted = header_beat & kind_known & range_good & ~beat_last;

  always_comb begin
    if (kind_error) begin
      error_cause = CAUSE_KIND;
    end else if (range_error) begin
      error_cause = CAUSE_RANGE;
    end else if (late_tlast) begin
      error_cause = CAUSE_LATE_TLAST;
    end else begin
      error_cause = CAUSE_EARLY_TLAST;
    end
  end

  // Parser state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expect_header <= 1'b1;
      dropping <= 1'b0;
      segment_target <= 3'd0;
      segment_address <= 9'd0;
      segment_remaining <= 11'd0;
      segment_last <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        expect_header <= 1'b1;
        dropping <= 1'b0;
      end else if (error_found) begin
        dropping <= 1'b1;
      end else if (header_beat) begin
        expect_header <= 1'b0;
      end else if (payload_beat & segment_end) begin
        expect_header <= 1'b1;
      end

      if (header_accepted) begin
        segment_target <= kind_matrix ? 3'd0 : kind_reference ? TARGET_REFERENCE : TARGET_STATE;
        segment_address <= header_start;
        segment_remaining <= header_count[10:0] - 11'd1;
        segment_last <= header_last;
      end else if (payload_beat) begin
        segment_remaining <= segment_remaining - 11'd1;
        if (segment_target[2]) begin
          segment_address <= segment_address + 9'd1;
        end else begin
          segment_target[1:0] <= segment_target[1:0] + 2'd1;
          if (segment_target[1:0] == 2'd3) begin
            segment_address <= segment_address + 9'd1;
          end
        end
      end
    end
  end

  // Frame outcome
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_ending <= 1'b0;
      frame_good <= 1'b0;
      frame_error <= 1'b0;
      frame_error_cause <= 2'd0;
      covered_matrix <= 1'b0;
      covered_reference <= 1'b0;
      covered_state <= 1'b0;
    end else begin
      frame_ending <= beat_valid & beat_last;
      frame_good <= payload_beat & beat_last & segment_end & segment_last;
      frame_error <= error_found;
      frame_error_cause <= error_cause;

      if (frame_ending) begin
        covered_matrix <= 1'b0;
        covered_reference <= 1'b0;
        covered_state <= 1'b0;
      end else if (header_accepted & start_zero) begin
        covered_matrix <= covered_matrix | (kind_matrix & header_count[15:2] >= 14'd507);
        covered_reference <= covered_reference | (kind_reference & header_count == 16'd63);
        covered_state <= covered_state | (kind_state & header_count == 16'd3);
      end
    end
  end

  // Host writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_write <= 1'b0;
      host_target <= 3'd0;
      host_address <= 9'd0;
    end else begin
      host_write <= payload_beat;
      host_target <= segment_target;
      host_address <= segment_address;
    end
  end

  // The write data load only on a payload beat, the only clock whose word is written (host_write follows
  // payload_beat); the 64 flops were loaded on every clock before.
  always_ff @(posedge clk) begin
    if (payload_beat) begin
      host_data <= beat_data;
    end
  end

endmodule
