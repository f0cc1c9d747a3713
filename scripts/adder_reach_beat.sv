// The engine with its upper adders beside an unchanged copy on the same carry-save pair
module adder_reach_beat (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] matrix_data,
  input  logic [63:0]  p_read_data,
  input  logic         mac_issue,
  input  logic         mac_first,
  input  logic         mac_last,
  input  logic [1:0]   mac_select_lower,
  input  logic [1:0]   mac_select_upper,
  input  logic         mac_bank,
  input  logic         mac_init_zero,
  input  logic [1:0]   mac_init_element,
  input  logic         mac_write_broadcast,
  input  logic         mac_write_t,
  input  logic         mac_write_word,
  input  logic         mac_write_bank,
  input  logic [3:0]   mac_write_column,
  input  logic         mac_load_broadcast,
  input  logic         mac_load_bank,
  input  logic [1:0]   mac_load_group,
  input  logic         mac_load_init,
  input  logic         saturation_clear,
  input  logic         vector_saturation,
  output logic [63:0]  mac_result_word,
  output logic         saturation_flag,
  output logic         sum_differs
);

  // The script ties these to the engine's own wires after flattening.
  logic [39:0]      level4_sum;
  logic [39:0]      level4_carry;
  logic [1:0][13:0] built_sum;
  logic [1:0][13:0] true_sum;

  qp_mac_engine u_engine (.*);

  for (genvar c = 0; c < 2; c++) begin : g_true
    qp_prefix_adder #(.WIDTH(14)) u_adder (
      .in_a ({level4_sum[39:27], c[0]}),
      .in_b ({level4_carry[39:27], c[0]}),
      .sum  (true_sum[c])
    );
  end

  assign sum_differs = built_sum != true_sum;

endmodule
