// MAC engine: broadcast registers, lanes, reduction tree, accumulator and saturation.
// Each cycle one beat of a matrix row (LANES elements) meets the operand vector held in the broadcast
// registers. Cycle A forms the lane products in carry-save form and joins neighbouring lanes into the product
// registers at the tree root. Cycle B adds the pair sums to the accumulator, shifts, saturates and writes the
// result back, so a result is an operand again two cycles after its own operands were.
module qp_mac_engine #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [16*LANES-1:0]  matrix_data,
  input  logic [63:0]          p_read_data,

  input  logic                 mac_issue,
  input  logic                 mac_first,
  input  logic                 mac_last,
  input  logic [1:0]           mac_select_lower,
  input  logic [1:0]           mac_select_upper,
  input  logic                 mac_bank,
  input  logic                 mac_init_zero,
  input  logic [1:0]           mac_init_element,
  input  logic                 mac_write_broadcast,
  input  logic                 mac_write_t,
  input  logic                 mac_write_word,
  input  logic                 mac_write_bank,
  input  logic [3:0]           mac_write_column,

  input  logic                 mac_load_broadcast,
  input  logic                 mac_load_bank,
  input  logic [1:0]           mac_load_group,
  input  logic                 mac_load_init,

  output logic [63:0]          mac_result_word
);

  localparam int PAIRS = LANES / 2;
  // qp_matrix_mem delivers a beat four cycles after its read
  localparam int ISSUE_TO_LANES = 4;
  localparam logic [1:0] SELECT_LOW = 2'd1;
  localparam logic [1:0] SELECT_HIGH = 2'd2;
  localparam logic [1:0] SELECT_T = 2'd3;

  // Every lane's rows carry this offset, see qp_booth_multiplier
  localparam logic [39:0] BOOTH_OFFSET = 40'h00_5555_0000;
  localparam logic [39:0] BEAT_OFFSET = BOOTH_OFFSET * LANES;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] select_lower;
    logic [1:0] select_upper;
    logic       bank;
    logic       init_zero;
    logic [1:0] init_element;
    logic       write_broadcast;
    logic       write_t;
    logic       write_word;
    logic       write_bank;
    logic [3:0] write_column;
  } row_control_t;

  row_control_t issue_control;
  row_control_t control_delay [ISSUE_TO_LANES-1];
  logic         valid_delay [ISSUE_TO_LANES-1];
  row_control_t lane_control;
  row_control_t a_control;
  logic         a_valid;
  logic [4:0]   a_select [LANES];
  row_control_t b_control;
  logic         b_valid;

  logic [15:0]  broadcast [2][16];
  logic [15:0]  t_value [4];
  logic [63:0]  init_word;
  logic [15:0]  result_word [4];

  logic [31:0]  lane_sum [LANES];
  logic [31:0]  lane_carry [LANES];
  logic [32:0]  pair_sum [PAIRS];
  logic [32:0]  pair_carry [PAIRS];
  logic [32:0]  product_sum [PAIRS];
  logic [32:0]  product_carry [PAIRS];
  logic [39:0]  accumulator;

  logic [15:0]  init_element;
  logic [39:0]  init_value;

  logic [39:0]  level1_sum [3];
  logic [39:0]  level1_carry [3];
  logic [39:0]  level2_sum [2];
  logic [39:0]  level2_carry [2];
  logic [39:0]  level3_sum;
  logic [39:0]  level3_carry;
  logic [39:0]  level4_sum;
  logic [39:0]  level4_carry;
  logic [27:0]  lower_sum;
  logic [12:0]  upper_a;
  logic [12:0]  upper_b;
  logic [12:0]  upper_propagate;
  logic         upper_zero;
  logic         upper_ones;
  logic [13:0]  upper_sum [2];
  logic [1:0]   in_range;
  logic [1:0]   high_for_carry;
  logic [1:0]   low_for_carry;
  logic [39:0]  total;
  logic         saturate_high;
  logic         saturate_low;
  logic [15:0]  result;

  // Row controls, delayed to the lane stage
  always_comb begin
    issue_control.first = mac_first;
    issue_control.last = mac_last;
    issue_control.select_lower = mac_select_lower;
    issue_control.select_upper = mac_select_upper;
    issue_control.bank = mac_bank;
    issue_control.init_zero = mac_init_zero;
    issue_control.init_element = mac_init_element;
    issue_control.write_broadcast = mac_write_broadcast;
    issue_control.write_t = mac_write_t;
    issue_control.write_word = mac_write_word;
    issue_control.write_bank = mac_write_bank;
    issue_control.write_column = mac_write_column;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int d = 0; d < ISSUE_TO_LANES - 1; d++) begin
        valid_delay[d] <= 1'b0;
      end
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      valid_delay[0] <= mac_issue;
      for (int d = 1; d < ISSUE_TO_LANES - 1; d++) begin
        valid_delay[d] <= valid_delay[d-1];
      end
      a_valid <= valid_delay[ISSUE_TO_LANES-2];
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    control_delay[0] <= issue_control;
    for (int d = 1; d < ISSUE_TO_LANES - 1; d++) begin
      control_delay[d] <= control_delay[d-1];
    end
    a_control <= lane_control;
    b_control <= a_control;
  end

  // One-hot operand selects, decoded ahead of the lane stage
  assign lane_control = control_delay[ISSUE_TO_LANES-2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] mode;
      logic       bank;

      mode = (i < LANES / 2) ? lane_control.select_lower : lane_control.select_upper;
      bank = lane_control.bank;
      a_select[i] <= {mode == SELECT_T,
                      mode == SELECT_HIGH && bank,
                      mode == SELECT_LOW && bank,
                      mode == SELECT_HIGH && !bank,
                      mode == SELECT_LOW && !bank};
    end
  end

  // Cycle A: lanes and pair sums
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    qp_mac_lane u_lane (
      .element       (matrix_data[16*i +: 16]),
      .operand_low0  (broadcast[0][i]),
      .operand_high0 (broadcast[0][8+i]),
      .operand_low1  (broadcast[1][i]),
      .operand_high1 (broadcast[1][8+i]),
      .operand_t     (t_value[i%4]),
      .select        (a_select[i]),
      .product_sum   (lane_sum[i]),
      .product_carry (lane_carry[i])
    );
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    qp_compress_4to2 #(.WIDTH(33)) u_pair (
      .in_a  ({1'b0, lane_sum[2*p]}),
      .in_b  ({1'b0, lane_carry[2*p]}),
      .in_c  ({1'b0, lane_sum[2*p+1]}),
      .in_d  ({1'b0, lane_carry[2*p+1]}),
      .sum   (pair_sum[p]),
      .carry (pair_carry[p])
    );
  end

  // Product registers at the tree root
  always_ff @(posedge clk) begin
    if (a_valid) begin
      for (int p = 0; p < PAIRS; p++) begin
        product_sum[p] <= pair_sum[p];
        product_carry[p] <= pair_carry[p];
      end
    end
  end

  // Initial value
  // The accumulator starts each row at h * 4096 less the Booth offsets of its beats. Its low 12 bits stay
  // free for a rounding constant.
  assign init_element = a_control.init_zero ? 16'd0 : init_word[16*a_control.init_element +: 16];
  assign init_value = {{12{init_element[15]}}, init_element, 12'd0}
                    - ((a_control.first && a_control.last) ? BEAT_OFFSET : 2 * BEAT_OFFSET);

  // Cycle B: nine operands to two in four levels
  qp_compress_3to2 #(.WIDTH(40)) u_level1_first (
    .in_a  ({7'd0, product_sum[0]}),
    .in_b  ({7'd0, product_carry[0]}),
    .in_c  ({7'd0, product_sum[1]}),
    .sum   (level1_sum[0]),
    .carry (level1_carry[0])
  );

  qp_compress_3to2 #(.WIDTH(40)) u_level1_second (
    .in_a  ({7'd0, product_carry[1]}),
    .in_b  ({7'd0, product_sum[2]}),
    .in_c  ({7'd0, product_carry[2]}),
    .sum   (level1_sum[1]),
    .carry (level1_carry[1])
  );

  qp_compress_3to2 #(.WIDTH(40)) u_level1_third (
    .in_a  ({7'd0, product_sum[3]}),
    .in_b  ({7'd0, product_carry[3]}),
    .in_c  (accumulator),
    .sum   (level1_sum[2]),
    .carry (level1_carry[2])
  );

  qp_compress_3to2 #(.WIDTH(40)) u_level2_first (
    .in_a  (level1_sum[0]),
    .in_b  (level1_carry[0]),
    .in_c  (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  qp_compress_3to2 #(.WIDTH(40)) u_level2_second (
    .in_a  (level1_carry[1]),
    .in_b  (level1_sum[2]),
    .in_c  (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  qp_compress_3to2 #(.WIDTH(40)) u_level3 (
    .in_a  (level2_sum[0]),
    .in_b  (level2_carry[0]),
    .in_c  (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  qp_compress_3to2 #(.WIDTH(40)) u_level4 (
    .in_a  (level3_sum),
    .in_b  (level3_carry),
    .in_c  (level2_carry[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // Adder, lower bits
  // The extra top bit of this adder is the carry into bit 27.
  qp_prefix_adder #(.WIDTH(28)) u_adder (
    .in_a ({1'b0, level4_sum[26:0]}),
    .in_b ({1'b0, level4_carry[26:0]}),
    .sum  (lower_sum)
  );

  // Adder, upper bits and saturation
  // We add bits 39:27 for both values of the carry into bit 27 and let that carry pick the upper sum and
  // the saturation selects, so the selects are ready with the lower sum bits. Bits 39:27 of a sum are all
  // zero exactly when each bit's propagate equals the OR of the operand bits below it, and all one when it
  // differs from their AND, so the range test needs no carry chain.
  assign upper_a = level4_sum[39:27];
  assign upper_b = level4_carry[39:27];
  assign upper_propagate = upper_a ^ upper_b;
  assign upper_zero = &(upper_propagate[12:1] ~^ (upper_a[11:0] | upper_b[11:0]));
  assign upper_ones = &(upper_propagate[12:1] ^ (upper_a[11:0] & upper_b[11:0]));
  assign in_range[0] = upper_propagate[0] ? upper_ones : upper_zero;
  assign in_range[1] = upper_propagate[0] ? upper_zero : upper_ones;

  for (genvar c = 0; c < 2; c++) begin : g_upper
    qp_prefix_adder #(.WIDTH(14)) u_adder (
      .in_a ({upper_a, c[0]}),
      .in_b ({upper_b, c[0]}),
      .sum  (upper_sum[c])
    );

    assign high_for_carry[c] = !in_range[c] && !upper_sum[c][13];
    assign low_for_carry[c] = !in_range[c] && upper_sum[c][13];
  end

  assign total = {upper_sum[lower_sum[27]][13:1], lower_sum[26:0]};

  // Shift and saturation
  assign saturate_high = high_for_carry[lower_sum[27]];
  assign saturate_low = low_for_carry[lower_sum[27]];
  assign result = saturate_high ? 16'h7fff
                : saturate_low  ? 16'h8000
                : total[27:12];

  // Accumulator
  always_ff @(posedge clk) begin
    if (a_valid && a_control.first) begin
      accumulator <= init_value;
    end else if (b_valid && !b_control.last) begin
      accumulator <= total;
    end
  end

  // Broadcast registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 16; c++) begin
        if (mac_load_broadcast && mac_load_bank == b[0] && mac_load_group == c[3:2]) begin
          broadcast[b][c] <= p_read_data[16*c[1:0] +: 16];
        end else if (b_valid && b_control.last && b_control.write_broadcast && b_control.write_bank == b[0]
                     && b_control.write_column == c[3:0]) begin
          broadcast[b][c] <= result;
        end
      end
    end
  end

  // t register and result word
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (b_valid && b_control.last && b_control.write_t && b_control.write_column[1:0] == e[1:0]) begin
        t_value[e] <= result;
      end
      if (b_valid && b_control.last && b_control.write_word && b_control.write_column[1:0] == e[1:0]) begin
        result_word[e] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mac_load_init) begin
      init_word <= p_read_data;
    end
  end

  assign mac_result_word = {result_word[3], result_word[2], result_word[1], result_word[0]};

endmodule
