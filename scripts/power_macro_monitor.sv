// Macro access counts of one bench run, for the power measurement
module power_macro_monitor #(
  parameter int READ_BITS = 2
) (
  input logic       clk,
  input logic [6:0] enable,
  input logic [6:0] write,
  input logic [6:0] read,
  input logic [READ_BITS-1:0] matrix_read,
  input logic [1:0] select_lower,
  input logic [1:0] select_upper
);

  localparam logic [1:0] SELECT_ZERO = 2'd0;

  // Macro order M0, M1, M2, M3, P, D, R
  longint unsigned reads [7];
  longint unsigned used [4];
  longint unsigned writes [7];
  longint unsigned idle_read [7];
  longint unsigned idle_write [7];
  longint unsigned idle [7];
  longint unsigned enabled_idle [7];
  longint unsigned pin_states [7][8];
  longint unsigned cycles;
  longint unsigned misaligned;

  // The sequencer registers matrix_read and the selects on one edge and the matrix memory's pin register
  // takes matrix_read on the next, so a matrix read seen at the macro pins belongs to the beat whose
  // selects were on the bus one clock earlier. The sequencer requests a pair of macros (two bits) or each
  // macro alone (four bits).
  logic [3:0] macro_request;
  logic [3:0] beat_read;
  logic [1:0] beat_lower;
  logic [1:0] beat_upper;

  initial begin
    cycles = 0;
    misaligned = 0;
    for (int m = 0; m < 4; m++) begin
      used[m] = 0;
    end
    for (int m = 0; m < 7; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      idle_read[m] = 0;
      idle_write[m] = 0;
      idle[m] = 0;
      enabled_idle[m] = 0;
      for (int state = 0; state < 8; state++) begin
        pin_states[m][state] = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int m = 0; m < 7; m++) begin
      pin_states[m][{enable[m], write[m], read[m]}] <= pin_states[m][{enable[m], write[m], read[m]}] + 1;
      if (enable[m] && read[m] && !write[m]) begin
        reads[m] <= reads[m] + 1;
      end
      if (enable[m] && write[m]) begin
        writes[m] <= writes[m] + 1;
      end
      if (!enable[m] && read[m]) begin
        idle_read[m] <= idle_read[m] + 1;
      end
      if (!enable[m] && write[m]) begin
        idle_write[m] <= idle_write[m] + 1;
      end
      if (!read[m] && !write[m]) begin
        if (enable[m]) begin
          enabled_idle[m] <= enabled_idle[m] + 1;
        end else begin
          idle[m] <= idle[m] + 1;
        end
      end
    end

    // Used matrix words: M0 and M2 feed the lower lanes, M1 and M3 the upper ones
    for (int m = 0; m < 4; m++) begin
      if (enable[m] && read[m] && !write[m]) begin
        if (!beat_read[m]) begin
          misaligned <= misaligned + 1;
        end else if ((m % 2 == 0) ? beat_lower != SELECT_ZERO : beat_upper != SELECT_ZERO) begin
          used[m] <= used[m] + 1;
        end
      end
    end
    beat_read <= macro_request;
    beat_lower <= select_lower;
    beat_upper <= select_upper;
  end

  if (READ_BITS == 2) begin : g_pairs
    assign macro_request = {{2{matrix_read[READ_BITS-1]}}, {2{matrix_read[0]}}};
  end else begin : g_macros
    assign macro_request = matrix_read;
  end

  final begin
    $display("POWER cycles %0d misaligned %0d", cycles, misaligned);
    for (int m = 0; m < 4; m++) begin
      $display("POWER macro %0d reads %0d used %0d writes %0d idle_read %0d idle_write %0d idle %0d enabled_idle %0d",
               m, reads[m], used[m], writes[m], idle_read[m], idle_write[m], idle[m], enabled_idle[m]);
    end
    for (int m = 4; m < 7; m++) begin
      $display("POWER macro %0d reads %0d writes %0d idle_read %0d idle_write %0d idle %0d enabled_idle %0d",
               m, reads[m], writes[m], idle_read[m], idle_write[m], idle[m], enabled_idle[m]);
    end

    // Clocks in each state of A_MEN, A_WEN and A_REN, as sampled at the clock edge
    for (int m = 0; m < 7; m++) begin
      $display("POWER macro %0d men_wen_ren 000 %0d 001 %0d 010 %0d 011 %0d 100 %0d 101 %0d 110 %0d 111 %0d",
               m, pin_states[m][0], pin_states[m][1], pin_states[m][2], pin_states[m][3], pin_states[m][4],
               pin_states[m][5], pin_states[m][6], pin_states[m][7]);
    end
    $display("POWER end");
  end

endmodule

bind mooring_qp power_macro_monitor #(.READ_BITS($bits(matrix_read))) u_power_macro_monitor (
  .clk          (clk),
  .enable       ({u_mem_r.u_macro.A_MEN, u_mem_d.u_macro.A_MEN, u_mem_p.u_macro.A_MEN,
                  u_matrix_mem.u_mem_m3.u_macro.A_MEN, u_matrix_mem.u_mem_m2.u_macro.A_MEN,
                  u_matrix_mem.u_mem_m1.u_macro.A_MEN, u_matrix_mem.u_mem_m0.u_macro.A_MEN}),
  .write        ({u_mem_r.u_macro.A_WEN, u_mem_d.u_macro.A_WEN, u_mem_p.u_macro.A_WEN,
                  u_matrix_mem.u_mem_m3.u_macro.A_WEN, u_matrix_mem.u_mem_m2.u_macro.A_WEN,
                  u_matrix_mem.u_mem_m1.u_macro.A_WEN, u_matrix_mem.u_mem_m0.u_macro.A_WEN}),
  .read         ({u_mem_r.u_macro.A_REN, u_mem_d.u_macro.A_REN, u_mem_p.u_macro.A_REN,
                  u_matrix_mem.u_mem_m3.u_macro.A_REN, u_matrix_mem.u_mem_m2.u_macro.A_REN,
                  u_matrix_mem.u_mem_m1.u_macro.A_REN, u_matrix_mem.u_mem_m0.u_macro.A_REN}),
  .matrix_read  (matrix_read),
  .select_lower (mac_select_lower),
  .select_upper (mac_select_upper)
);
