// Sequencer: the static schedule of a solve, with every memory address and the residual test.
// A solve runs a setup step (warm-start copies, staged x_0, copy of xref_15), the first linear-cost pass, and
// then iterations of terminal stage, backward sweep and forward rollout, each stage a fixed count of matrix
// beats. The vector pass follows the rollout one stage behind, on P cycles that the rollout leaves free, and
// its last word ends the iteration with the residual test. Every request is decided two cycles before it
// reaches the memory pins, and each consumer's strobe is timed from the same decision.
module qp_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        solve_start,
  input  logic        solve_warm,
  output logic        solve_done,
  output logic        solve_converged,
  output logic [4:0]  solve_iterations,
  output logic [10:0] perf_iteration,
  output logic [5:0]  perf_forward,

  input  logic [15:0] cfg_tol_primal,
  input  logic [15:0] cfg_tol_dual,
  input  logic [4:0]  cfg_iter_limit,
  input  logic [15:0] residual_primal,
  input  logic [15:0] residual_dual,

  input  logic        host_write,
  input  logic [2:0]  host_target,
  input  logic [8:0]  host_address,

  input  logic        output_read,
  input  logic [3:0]  output_stage,
  output logic        output_data_valid,

  output logic [3:0]  matrix_read,
  output logic [8:0]  matrix_address,

  output logic        mac_issue,
  output logic        mac_first,
  output logic        mac_last,
  output logic [1:0]  mac_select_lower,
  output logic [1:0]  mac_select_upper,
  output logic        mac_bank,
  output logic        mac_init_zero,
  output logic [1:0]  mac_init_element,
  output logic        mac_write_broadcast,
  output logic        mac_write_t,
  output logic        mac_write_word,
  output logic        mac_write_bank,
  output logic [3:0]  mac_write_column,
  output logic        mac_load_broadcast,
  output logic        mac_load_bank,
  output logic [1:0]  mac_load_group,
  output logic        mac_load_init,

  output logic        mem_p_enable,
  output logic        mem_p_write,
  output logic [7:0]  mem_p_address,
  output logic        mem_d_enable,
  output logic        mem_d_write,
  output logic [7:0]  mem_d_address,
  output logic        mem_r_enable,
  output logic        mem_r_write,
  output logic [7:0]  mem_r_address,

  output logic [2:0]  vector_p_source,
  output logic [2:0]  vector_d_source,
  output logic        vector_load_a,
  output logic        vector_load_ref,
  output logic        vector_load_d0,
  output logic        vector_load_d1,
  output logic        vector_cold,
  output logic        vector_word,
  output logic [1:0]  vector_kind,
  output logic        vector_project,
  output logic        vector_terminal,
  output logic        vector_residual_clear,
  output logic        vector_residual_finish
);

  // Phases
  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    COST,
    PROLOGUE,
    TERMINAL,
    BACKWARD,
    GAP,
    FORWARD,
    TAIL,
    DRAIN
  } phase_t;

  // Memory map
  localparam logic [7:0] P_X = 8'd0;
  localparam logic [7:0] P_U = 8'd48;
  localparam logic [7:0] P_F = 8'd64;
  localparam logic [7:0] P_Q = 8'd80;
  localparam logic [7:0] P_R = 8'd128;
  localparam logic [7:0] P_STATE = 8'd144;
  localparam logic [7:0] P_XREF = 8'd147;
  localparam logic [7:0] D_Y = 8'd0;
  localparam logic [7:0] D_G = 8'd16;
  localparam logic [7:0] D_Z = 8'd64;
  localparam logic [7:0] D_V = 8'd80;
  localparam logic [7:0] R_XREF = 8'd0;
  localparam logic [7:0] R_UREF = 8'd48;
  localparam logic [7:0] R_XREF_LAST = 8'd45;
  localparam logic [8:0] TERMINAL_ROW = 9'd495;

  // Stage lengths in cycles
  localparam logic [5:0] SETUP_LAST = 6'd31;
  localparam logic [5:0] PROLOGUE_LAST = 6'd3;
  localparam logic [5:0] TERMINAL_LAST = 6'd23;
  localparam logic [5:0] BACKWARD_LAST = 6'd35;
  localparam logic [5:0] GAP_LAST = 6'd6;
  localparam logic [5:0] FORWARD_LAST = 6'd31;
  localparam logic [5:0] DRAIN_LAST = 6'd1;

  // Operand selects and data sources
  localparam logic [1:0] SELECT_ZERO = 2'd0;
  localparam logic [1:0] SELECT_LOW = 2'd1;
  localparam logic [1:0] SELECT_HIGH = 2'd2;
  localparam logic [1:0] SELECT_T = 2'd3;
  localparam logic [2:0] P_FROM_RESULT = 3'd1;
  localparam logic [2:0] P_FROM_COST = 3'd2;
  localparam logic [2:0] P_FROM_P = 3'd3;
  localparam logic [2:0] P_FROM_R = 3'd4;
  localparam logic [2:0] D_FROM_SLACK = 3'd1;
  localparam logic [2:0] D_FROM_DUAL = 3'd2;
  localparam logic [2:0] D_FROM_ZERO = 3'd3;
  localparam logic [2:0] D_FROM_D = 3'd4;
  localparam logic [2:0] TARGET_R = 3'd4;
  localparam logic [2:0] TARGET_STATE = 3'd5;

  // Vector word timing, in cycles after the word's decision
  // A read reaches the pins two cycles after its decision and its word is in the capture flops two cycles
  // later (R has one more register), so each load strobe trails its read by four cycles (R: five).
  localparam int WORD_D0 = 1;
  localparam int WORD_D1 = 2;
  localparam int WORD_R = 3;
  localparam int WORD_LOAD_A = 3;
  localparam int WORD_LOAD_D0 = 4;
  localparam int WORD_LOAD_D1 = 5;
  localparam int WORD_START = 6;
  localparam int WORD_LOAD_REF = 7;
  localparam int WORD_WRITE_SLACK = 7;
  localparam int WORD_WRITE_DUAL = 8;
  localparam int WORD_FINISH = 9;
  localparam int WORD_WRITE_COST = 13;
  localparam int WORD_END = 14;

  typedef struct packed {
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic [2:0] source;
    logic       load_init;
    logic       load_broadcast;
    logic       load_bank;
    logic [1:0] load_group;
  } request_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] block;
    logic [1:0] word;
    logic       project;
    logic       cold;
    logic       last;
  } vector_word_t;

  typedef struct packed {
    logic       issue;
    logic [1:0] read;
    logic [8:0] address;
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
  } issue_t;

  phase_t       phase;
  logic [5:0]   step;
  logic [3:0]   stage;
  logic         bank;
  logic [3:0]   offset;
  logic         warm;
  logic [4:0]   iteration;

  logic         vector_active;
  logic [3:0]   vector_block;
  logic [1:0]   vector_index;
  logic         vector_phase;
  logic [1:0]   vector_spacing;
  logic [3:0]   vector_last_block;
  logic         vector_pass_project;
  logic         vector_pass_cold;
  vector_word_t word_now;
  vector_word_t word_pipe [1:WORD_END];
  vector_word_t word_load_a;
  vector_word_t word_load_d0;
  vector_word_t word_load_d1;
  vector_word_t word_start;
  vector_word_t word_load_ref;
  vector_word_t word_finish;
  vector_word_t word_end;

  issue_t       issue_next;
  logic [3:0]   macro_read;
  request_t     p_mac;
  request_t     p_vector;
  request_t     p_setup;
  request_t     d_vector;
  request_t     d_setup;
  request_t     r_vector;
  request_t     r_setup;
  request_t     p_request;
  request_t     d_request;
  request_t     r_request;
  request_t     p_pin;
  request_t     d_pin;
  request_t     r_pin;
  request_t     p_tag;
  logic         output_pending;

  logic         stage_end;
  logic [8:0]   stage_base;
  logic [4:0]   row;
  logic         beat;
  logic         vector_start;
  logic [3:0]   vector_start_block;
  logic [3:0]   vector_start_last;
  logic         test;
  logic         converged;
  logic         finished;
  logic [10:0]  iteration_cycles;
  logic [5:0]   forward_cycles;

  function automatic logic [3:0] slot_of(input logic [3:0] stage_index, input logic [3:0] stage_offset);
    return stage_index + stage_offset;
  endfunction

  function automatic logic [7:0] triple_address(input logic [7:0] base, input logic [3:0] slot,
                                                input logic [1:0] word);
    return base + {3'd0, slot, 1'b0} + {4'd0, slot} + {6'd0, word};
  endfunction

  function automatic logic [7:0] single_address(input logic [7:0] base, input logic [3:0] slot);
    return base + {4'd0, slot};
  endfunction

  function automatic request_t read_request(input logic [7:0] address);
    request_t request;
    request = '0;
    request.enable = 1'b1;
    request.address = address;
    return request;
  endfunction

  function automatic request_t write_request(input logic [7:0] address, input logic [2:0] source);
    request_t request;
    request = '0;
    request.enable = 1'b1;
    request.write = 1'b1;
    request.address = address;
    request.source = source;
    return request;
  endfunction

  // Phase and step counters
  always_comb begin
    case (phase)
      SETUP: stage_end = step == SETUP_LAST;
      PROLOGUE: stage_end = step == PROLOGUE_LAST;
      TERMINAL: stage_end = step == TERMINAL_LAST;
      BACKWARD: stage_end = step == BACKWARD_LAST;
      GAP: stage_end = step == GAP_LAST;
      FORWARD: stage_end = step == FORWARD_LAST;
      DRAIN: stage_end = step == DRAIN_LAST;
      default: stage_end = 1'b0;
    endcase
  end

  assign word_end = word_pipe[WORD_END];
  assign test = word_end.valid && word_end.last && word_end.project;
  assign converged = residual_primal <= cfg_tol_primal && residual_dual <= cfg_tol_dual;
  assign finished = converged || iteration >= cfg_iter_limit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      step <= 6'd0;
      stage <= 4'd0;
      bank <= 1'b0;
      offset <= 4'd0;
      warm <= 1'b0;
      iteration <= 5'd0;
      solve_done <= 1'b0;
      solve_converged <= 1'b0;
      solve_iterations <= 5'd0;
    end else begin
      step <= stage_end ? 6'd0 : step + 6'd1;
      solve_done <= 1'b0;
      case (phase)
        IDLE: begin
          step <= 6'd0;
          if (solve_start) begin
            phase <= SETUP;
            warm <= solve_warm;
            iteration <= 5'd0;
            if (solve_warm) begin
              offset <= offset + 4'd1;
            end
          end
        end
        SETUP: begin
          if (stage_end) begin
            phase <= COST;
          end
        end
        COST: begin
          if (word_end.valid && word_end.last) begin
            phase <= PROLOGUE;
            step <= 6'd0;
          end
        end
        PROLOGUE: begin
          if (stage_end) begin
            phase <= TERMINAL;
            iteration <= iteration + 5'd1;
          end
        end
        TERMINAL: begin
          if (stage_end) begin
            phase <= BACKWARD;
            stage <= 4'd14;
            bank <= ~bank;
          end
        end
        BACKWARD: begin
          if (stage_end) begin
            if (stage == 4'd0) begin
              phase <= GAP;
            end else begin
              stage <= stage - 4'd1;
              bank <= ~bank;
            end
          end
        end
        GAP: begin
          if (stage_end) begin
            phase <= FORWARD;
          end
        end
        FORWARD: begin
          if (stage_end) begin
            stage <= stage + 4'd1;
            bank <= ~bank;
            if (stage == 4'd14) begin
              phase <= TAIL;
            end
          end
        end
        TAIL: begin
          if (test) begin
            step <= 6'd0;
            if (finished) begin
              phase <= DRAIN;
              solve_converged <= converged;
              solve_iterations <= iteration;
            end else begin
              phase <= PROLOGUE;
            end
          end
        end
        DRAIN: begin
          if (stage_end) begin
            phase <= IDLE;
            solve_done <= 1'b1;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // Matrix rows
  assign stage_base = {stage, 5'd0} + {5'd0, stage};
  assign row = step[5:1];
  assign beat = step[0];

  always_comb begin
    issue_next = '0;
    issue_next.bank = bank;
    issue_next.first = !beat;
    issue_next.last = beat;
    issue_next.read = beat ? 2'b10 : 2'b01;
    issue_next.select_lower = beat ? SELECT_HIGH : SELECT_LOW;
    issue_next.select_upper = beat ? SELECT_ZERO : SELECT_LOW;
    issue_next.init_element = row[1:0];
    issue_next.write_bank = ~bank;
    issue_next.write_column = row[3:0];
    case (phase)
      TERMINAL: begin
        issue_next.issue = 1'b1;
        issue_next.address = TERMINAL_ROW + {5'd0, row[3:0]};
        issue_next.write_broadcast = 1'b1;
      end
      BACKWARD: begin
        issue_next.issue = 1'b1;
        // B' rows give t, [C2 -K'] rows give p_k, at consecutive addresses
        if (step < 6'd8) begin
          issue_next.address = stage_base + 9'd16 + {5'd0, row[3:0]};
          issue_next.write_t = 1'b1;
        end else if (step < 6'd32) begin
          issue_next.address = stage_base + 9'd16 + {5'd0, row[3:0]};
          issue_next.select_upper = beat ? SELECT_HIGH : SELECT_LOW;
          issue_next.write_column = row[3:0] - 4'd4;
          issue_next.write_broadcast = 1'b1;
        end else begin
          // C1 rows, one beat each, give f_k
          issue_next.address = stage_base + 9'd32;
          issue_next.read = step[1] ? 2'b10 : 2'b01;
          issue_next.first = 1'b1;
          issue_next.last = 1'b1;
          issue_next.select_lower = step[0] ? SELECT_ZERO : SELECT_T;
          issue_next.select_upper = step[0] ? SELECT_T : SELECT_ZERO;
          issue_next.init_zero = 1'b1;
          issue_next.write_column = {2'd0, step[1:0]};
          issue_next.write_word = 1'b1;
        end
      end
      FORWARD: begin
        issue_next.issue = 1'b1;
        issue_next.write_word = 1'b1;
        // -K rows give u_k, [A B] rows give x_k+1
        if (step < 6'd8) begin
          issue_next.address = stage_base + {5'd0, row[3:0]};
          issue_next.write_bank = bank;
          issue_next.write_column = {2'b11, row[1:0]};
          issue_next.write_broadcast = 1'b1;
        end else begin
          issue_next.address = stage_base + {5'd0, row[3:0]};
          issue_next.select_upper = beat ? SELECT_HIGH : SELECT_LOW;
          issue_next.init_zero = 1'b1;
          issue_next.write_column = row[3:0] - 4'd4;
          issue_next.write_broadcast = 1'b1;
        end
      end
      default: issue_next.read = 2'b00;
    endcase
  end

  // Macro reads
  // A macro is read only when the lanes of its half take the word: M0 and M2 feed the lower lanes, M1 and M3
  // the upper ones, and a half whose select is zero multiplies by zero.
  always_comb begin
    logic lower_used;
    logic upper_used;

    lower_used = issue_next.select_lower != SELECT_ZERO;
    upper_used = issue_next.select_upper != SELECT_ZERO;
    macro_read = {issue_next.read[1] && upper_used, issue_next.read[1] && lower_used,
                  issue_next.read[0] && upper_used, issue_next.read[0] && lower_used};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mac_issue <= 1'b0;
      matrix_read <= 2'd0;
    end else begin
      mac_issue <= issue_next.issue;
      matrix_read <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next.issue) begin
      matrix_address <= issue_next.address;
      mac_first <= issue_next.first;
      mac_last <= issue_next.last;
      mac_select_lower <= issue_next.select_lower;
      mac_select_upper <= issue_next.select_upper;
      mac_bank <= issue_next.bank;
      mac_init_zero <= issue_next.init_zero;
      mac_init_element <= issue_next.init_element;
      mac_write_broadcast <= issue_next.write_broadcast;
      mac_write_t <= issue_next.write_t;
      mac_write_word <= issue_next.write_word;
      mac_write_bank <= issue_next.write_bank;
      mac_write_column <= issue_next.write_column;
    end
  end

  // P accesses of the MAC stages
  always_comb begin
    p_mac = '0;
    case (phase)
      PROLOGUE: begin
        if (step < 6'd3) begin
          p_mac = read_request(P_XREF + {6'd0, step[1:0]});
          p_mac.load_broadcast = 1'b1;
          p_mac.load_bank = bank;
          p_mac.load_group = step[1:0];
        end
      end
      TERMINAL: begin
        if (step == 6'd0 || step == 6'd8 || step == 6'd16) begin
          p_mac = read_request(triple_address(P_Q, slot_of(4'd15, offset), step[4:3]));
          p_mac.load_init = 1'b1;
        end
      end
      BACKWARD: begin
        if (step == 6'd0) begin
          p_mac = read_request(single_address(P_R, slot_of(stage, offset)));
          p_mac.load_init = 1'b1;
          p_mac.load_broadcast = 1'b1;
          p_mac.load_bank = bank;
          p_mac.load_group = 2'd3;
        end else if (step == 6'd8 || step == 6'd16 || step == 6'd24) begin
          p_mac = read_request(triple_address(P_Q, slot_of(stage, offset), step[4:3] - 2'd1));
          p_mac.load_init = 1'b1;
        end else if (step == 6'd5 && stage != 4'd14) begin
          p_mac = write_request(single_address(P_F, slot_of(stage + 4'd1, offset)), P_FROM_RESULT);
        end
      end
      GAP: begin
        if (step < 6'd3) begin
          p_mac = read_request(triple_address(P_X, slot_of(4'd0, offset), step[1:0]));
          p_mac.load_broadcast = 1'b1;
          p_mac.load_bank = bank;
          p_mac.load_group = step[1:0];
        end else if (step == 6'd5) begin
          p_mac = write_request(single_address(P_F, slot_of(4'd0, offset)), P_FROM_RESULT);
        end
      end
      FORWARD: begin
        if (step == 6'd0) begin
          p_mac = read_request(single_address(P_F, slot_of(stage, offset)));
          p_mac.load_init = 1'b1;
        end else if (step == 6'd5 && stage != 4'd0) begin
          p_mac = write_request(triple_address(P_X, slot_of(stage, offset), 2'd2), P_FROM_RESULT);
        end else if (step == 6'd13) begin
          p_mac = write_request(single_address(P_U, slot_of(stage, offset)), P_FROM_RESULT);
        end else if (step == 6'd21 || step == 6'd29) begin
          p_mac = write_request(triple_address(P_X, slot_of(stage + 4'd1, offset), {1'b0, step[3]}),
                                P_FROM_RESULT);
        end
      end
      TAIL: begin
        if (step == 6'd5) begin
          p_mac = write_request(triple_address(P_X, slot_of(4'd15, offset), 2'd2), P_FROM_RESULT);
        end
      end
      default: p_mac = '0;
    endcase
  end

  // Setup: warm-start copies in D, staged x_0 and xref_15 into P
  // In slot i (four cycles) D word i is read and written back one stage on, in the new offset: y and z from
  // stage 13 to 14, g and v from 14 to 15.
  always_comb begin
    logic [2:0] item;
    logic [7:0] d_source_address;
    logic [7:0] d_target_address;
    logic [1:0] word;

    item = step[4:2];
    word = (item < 3'd5) ? item[1:0] - 2'd2 : item[1:0] - 2'd1;
    case (item)
      3'd0: begin
        d_source_address = single_address(D_Y, slot_of(4'd13, offset));
        d_target_address = single_address(D_Y, slot_of(4'd14, offset));
      end
      3'd1: begin
        d_source_address = single_address(D_Z, slot_of(4'd13, offset));
        d_target_address = single_address(D_Z, slot_of(4'd14, offset));
      end
      3'd2, 3'd3, 3'd4: begin
        d_source_address = triple_address(D_G, slot_of(4'd14, offset), word);
        d_target_address = triple_address(D_G, slot_of(4'd15, offset), word);
      end
      default: begin
        d_source_address = triple_address(D_V, slot_of(4'd14, offset), word);
        d_target_address = triple_address(D_V, slot_of(4'd15, offset), word);
      end
    endcase

    p_setup = '0;
    d_setup = '0;
    r_setup = '0;
    if (phase == SETUP) begin
      if (step[1:0] == 2'd0 && warm) begin
        d_setup = read_request(d_source_address);
      end
      if (step[1:0] == 2'd3 && warm) begin
        d_setup = write_request(d_target_address, D_FROM_D);
      end
      if (step[1:0] == 2'd0 && item < 3'd3) begin
        p_setup = read_request(P_STATE + {5'd0, item});
      end
      if (step[1:0] == 2'd3 && item < 3'd3) begin
        p_setup = write_request(triple_address(P_X, slot_of(4'd0, offset), item[1:0]), P_FROM_P);
      end
      if (step[1:0] == 2'd0 && item >= 3'd3 && item < 3'd6) begin
        r_setup = read_request(R_XREF_LAST + {5'd0, item} - 8'd3);
      end
      if (step[1:0] == 2'd0 && item >= 3'd4 && item < 3'd7) begin
        p_setup = write_request(P_XREF + {5'd0, item} - 8'd4, P_FROM_R);
      end
    end
  end

  // Vector pass
  // The first linear-cost pass takes a word every second cycle, bound by two D accesses a word. The projection
  // pass takes a word every fourth cycle (two reads and two writes of D), one stage of the rollout at a time,
  // with its P reads on the cycles after the rollout's f read and its cost writes on those after.
  always_comb begin
    vector_start = 1'b0;
    vector_start_block = 4'd0;
    vector_start_last = 4'd0;
    if (phase == SETUP && stage_end) begin
      vector_start = 1'b1;
      vector_start_last = 4'd15;
    end
    if (phase == FORWARD && step == 6'd1 && stage != 4'd0) begin
      vector_start = 1'b1;
      vector_start_block = stage - 4'd1;
      vector_start_last = stage - 4'd1;
    end
    if (phase == TAIL && step == 6'd1) begin
      vector_start = 1'b1;
      vector_start_block = 4'd14;
      vector_start_last = 4'd15;
    end
  end

  always_comb begin
    word_now = '0;
    word_now.valid = vector_active && !vector_phase && vector_spacing == 2'd0;
    word_now.block = vector_block;
    word_now.word = vector_index;
    word_now.project = vector_pass_project;
    word_now.cold = vector_pass_cold;
    word_now.last = vector_block == 4'd15 && vector_index == 2'd2;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vector_active <= 1'b0;
      vector_block <= 4'd0;
      vector_index <= 2'd0;
      vector_phase <= 1'b0;
      vector_spacing <= 2'd0;
      vector_last_block <= 4'd0;
      vector_pass_project <= 1'b0;
      vector_pass_cold <= 1'b0;
    end else if (vector_start) begin
      vector_active <= 1'b1;
      vector_block <= vector_start_block;
      vector_index <= 2'd0;
      vector_phase <= 1'b0;
      vector_spacing <= 2'd0;
      vector_last_block <= vector_start_last;
      vector_pass_project <= phase != SETUP;
      vector_pass_cold <= phase == SETUP && !warm;
    end else if (vector_active) begin
      if (vector_spacing != 2'd0) begin
        vector_spacing <= vector_spacing - 2'd1;
      end else begin
        vector_phase <= ~vector_phase;
        if (vector_phase) begin
          vector_spacing <= vector_pass_project ? 2'd2 : 2'd0;
        end else begin
          if (vector_index == 2'd3 || (vector_index == 2'd2 && vector_block == 4'd15)) begin
            vector_index <= 2'd0;
            vector_block <= vector_block + 4'd1;
            vector_active <= vector_block != vector_last_block;
          end else begin
            vector_index <= vector_index + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int d = 1; d <= WORD_END; d++) begin
        word_pipe[d] <= '0;
      end
    end else begin
      // Only the valid bit moves on every clock. A stage's other fields load with a valid word, since every
      // use of a field is qualified by the same stage's valid bit.
      word_pipe[1].valid <= word_now.valid;
      if (word_now.valid) begin
        word_pipe[1] <= word_now;
      end
      for (int d = 2; d <= WORD_END; d++) begin
        word_pipe[d].valid <= word_pipe[d-1].valid;
        if (word_pipe[d-1].valid) begin
          word_pipe[d] <= word_pipe[d-1];
        end
      end
    end
  end

  // Vector memory requests
  always_comb begin
    vector_word_t taken;
    logic [3:0]   slot;
    logic         input_word;

    p_vector = '0;
    d_vector = '0;
    r_vector = '0;

    taken = word_now;
    slot = slot_of(taken.block, offset);
    input_word = taken.word == 2'd3;
    if (taken.valid && taken.project) begin
      p_vector = read_request(input_word ? single_address(P_U, slot) : triple_address(P_X, slot, taken.word));
    end

    taken = word_pipe[WORD_R];
    input_word = taken.word == 2'd3;
    if (taken.valid) begin
      r_vector = read_request(input_word ? single_address(R_UREF, taken.block)
                                         : triple_address(R_XREF, taken.block, taken.word));
    end

    taken = word_pipe[WORD_D0];
    slot = slot_of(taken.block, offset);
    input_word = taken.word == 2'd3;
    if (taken.valid) begin
      d_vector = read_request(input_word ? single_address(D_Y, slot) : triple_address(D_G, slot, taken.word));
      if (taken.cold) begin
        d_vector.write = 1'b1;
        d_vector.source = D_FROM_ZERO;
      end
    end

    taken = word_pipe[WORD_D1];
    slot = slot_of(taken.block, offset);
    input_word = taken.word == 2'd3;
    if (taken.valid) begin
      d_vector = read_request(input_word ? single_address(D_Z, slot) : triple_address(D_V, slot, taken.word));
      if (taken.cold) begin
        d_vector.write = 1'b1;
        d_vector.source = D_FROM_ZERO;
      end
    end

    taken = word_pipe[WORD_WRITE_SLACK];
    slot = slot_of(taken.block, offset);
    input_word = taken.word == 2'd3;
    if (taken.valid && taken.project) begin
      d_vector = write_request(input_word ? single_address(D_Z, slot) : triple_address(D_V, slot, taken.word),
                               D_FROM_SLACK);
    end

    taken = word_pipe[WORD_WRITE_DUAL];
    slot = slot_of(taken.block, offset);
    input_word = taken.word == 2'd3;
    if (taken.valid && taken.project) begin
      d_vector = write_request(input_word ? single_address(D_Y, slot) : triple_address(D_G, slot, taken.word),
                               D_FROM_DUAL);
    end

    taken = word_pipe[WORD_WRITE_COST];
    slot = slot_of(taken.block, offset);
    input_word = taken.word == 2'd3;
    if (taken.valid) begin
      p_vector = write_request(input_word ? single_address(P_R, slot) : triple_address(P_Q, slot, taken.word),
                               P_FROM_COST);
    end
  end

  // Vector strobes
  assign word_load_a = word_pipe[WORD_LOAD_A];
  assign word_load_d0 = word_pipe[WORD_LOAD_D0];
  assign word_load_d1 = word_pipe[WORD_LOAD_D1];
  assign word_start = word_pipe[WORD_START];
  assign word_load_ref = word_pipe[WORD_LOAD_REF];
  assign word_finish = word_pipe[WORD_FINISH];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vector_load_a <= 1'b0;
      vector_load_ref <= 1'b0;
      vector_load_d0 <= 1'b0;
      vector_load_d1 <= 1'b0;
      vector_word <= 1'b0;
      vector_residual_clear <= 1'b0;
      vector_residual_finish <= 1'b0;
    end else begin
      vector_load_a <= word_load_a.valid && word_load_a.project;
      vector_load_ref <= word_load_ref.valid;
      vector_load_d0 <= word_load_d0.valid;
      vector_load_d1 <= word_load_d1.valid;
      vector_word <= word_start.valid;
      vector_residual_clear <= phase == PROLOGUE && step == 6'd0;
      vector_residual_finish <= word_finish.valid && word_finish.last && word_finish.project;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load_d0.valid) begin
      vector_cold <= word_load_d0.cold;
    end
    if (word_start.valid) begin
      vector_kind <= word_start.word;
      vector_project <= word_start.project;
      vector_terminal <= word_start.block == 4'd15;
    end
  end

  // Request stage
  // The schedule never lets two sources meet on one memory in one cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p_request <= '0;
      d_request <= '0;
      r_request <= '0;
    end else begin
      p_request <= request_t'(p_mac | p_vector | p_setup);
      d_request <= request_t'(d_vector | d_setup);
      r_request <= request_t'(r_vector | r_setup);
    end
  end

  assign vector_p_source = p_request.write ? p_request.source : 3'd0;
  assign vector_d_source = d_request.write ? d_request.source : 3'd0;

  // Pin stage, shared with host writes while idle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p_pin <= '0;
      d_pin <= '0;
      r_pin <= '0;
    end else begin
      p_pin <= p_request;
      d_pin <= d_request;
      r_pin <= r_request;
      if (host_write && host_target == TARGET_STATE) begin
        p_pin <= write_request(P_STATE + {6'd0, host_address[1:0]}, 3'd0);
      end
      if (host_write && host_target == TARGET_R) begin
        r_pin <= write_request(host_address[7:0], 3'd0);
      end
    end
  end

  assign mem_p_enable = p_pin.enable;
  assign mem_p_write = p_pin.write;
  assign mem_p_address = p_pin.address;
  assign mem_r_enable = r_pin.enable;
  assign mem_r_write = r_pin.write;
  assign mem_r_address = r_pin.address;

  // While idle, output reads go straight to the D pins so that their data comes two cycles later
  assign mem_d_enable = (phase == IDLE) ? output_read : d_pin.enable;
  assign mem_d_write = (phase == IDLE) ? 1'b0 : d_pin.write;
  assign mem_d_address = (phase == IDLE) ? single_address(D_Z, slot_of(output_stage, offset)) : d_pin.address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_pending <= 1'b0;
      output_data_valid <= 1'b0;
    end else begin
      output_pending <= phase == IDLE && output_read;
      output_data_valid <= output_pending;
    end
  end

  // Engine loads, at the cycle the read word is in the P capture flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p_tag <= '0;
      mac_load_broadcast <= 1'b0;
      mac_load_init <= 1'b0;
    end else begin
      p_tag <= p_pin;
      mac_load_broadcast <= p_tag.enable && !p_tag.write && p_tag.load_broadcast;
      mac_load_init <= p_tag.enable && !p_tag.write && p_tag.load_init;
    end
  end

  always_ff @(posedge clk) begin
    mac_load_bank <= p_tag.load_bank;
    mac_load_group <= p_tag.load_group;
  end

  // Cycle counts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      iteration_cycles <= 11'd0;
      forward_cycles <= 6'd0;
      perf_iteration <= 11'd0;
      perf_forward <= 6'd0;
    end else begin
      if (phase == IDLE && solve_start) begin
        perf_iteration <= 11'd0;
        perf_forward <= 6'd0;
      end
      if (phase == TERMINAL && step == 6'd0) begin
        iteration_cycles <= 11'd1;
      end else begin
        iteration_cycles <= iteration_cycles + 11'd1;
      end
      if (phase == TAIL && test && iteration_cycles > perf_iteration) begin
        perf_iteration <= iteration_cycles;
      end
      if (phase == FORWARD && step == 6'd0) begin
        forward_cycles <= 6'd1;
        if (stage != 4'd0 && forward_cycles > perf_forward) begin
          perf_forward <= forward_cycles;
        end
      end else begin
        forward_cycles <= forward_cycles + 6'd1;
      end
    end
  end

endmodule
