// Kalman filter

module prc_kalman (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        measure_valid,
  input  logic [15:0] cross_rho16,
  input  logic        cross_found,
  input  logic        cross_flat,
  input  logic [15:0] along_rho16,
  input  logic        along_found,
  input  logic        along_flat,
  input  logic [15:0] timestamp,
  input  logic        timestamp_valid,
  input  logic [15:0] expect_cross,
  input  logic [15:0] expect_along,
  input  logic [15:0] die_ref,
  input  logic [15:0] q_print,
  input  logic [15:0] q_rate,
  input  logic [15:0] q_die,
  input  logic [15:0] q_web,
  input  logic [15:0] r_print,
  input  logic [15:0] r_die,
  input  logic [15:0] r_web,
  input  logic        filter_reset,
  output logic        correction_valid,
  output logic [7:0]  correction_status,
  output logic [31:0] correction_phase,
  output logic [15:0] correction_web
);

  // register file words: P (row-major), x, K, row copy, temporaries
  localparam int WORDS       = 31;
  localparam int STATE_WORDS = 20;

  localparam logic [4:0] P00 = 5'd0;
  localparam logic [4:0] P01 = 5'd1;
  localparam logic [4:0] P02 = 5'd2;
  localparam logic [4:0] P03 = 5'd3;
  localparam logic [4:0] P10 = 5'd4;
  localparam logic [4:0] P11 = 5'd5;
  localparam logic [4:0] P12 = 5'd6;
  localparam logic [4:0] P13 = 5'd7;
  localparam logic [4:0] P20 = 5'd8;
  localparam logic [4:0] P21 = 5'd9;
  localparam logic [4:0] P22 = 5'd10;
  localparam logic [4:0] P30 = 5'd12;
  localparam logic [4:0] P31 = 5'd13;
  localparam logic [4:0] P33 = 5'd15;
  localparam logic [4:0] X0  = 5'd16;
  localparam logic [4:0] X1  = 5'd17;
  localparam logic [4:0] X2  = 5'd18;
  localparam logic [4:0] X3  = 5'd19;

  localparam logic [4:0] WORD_INNOVATION = 5'd28;
  localparam logic [4:0] WORD_SCRATCH    = 5'd29;
  localparam logic [4:0] WORD_PHASE      = 5'd30;

  // operand B selects
  localparam logic [2:0] B_ONE        = 3'd0;
  localparam logic [2:0] B_RECIPROCAL = 3'd1;
  localparam logic [2:0] B_INNOVATION = 3'd2;

  // operand C selects above the P and x words
  localparam logic [4:0] C_Q0      = 5'd20;
  localparam logic [4:0] C_Q1      = 5'd21;
  localparam logic [4:0] C_Q2      = 5'd22;
  localparam logic [4:0] C_Q3      = 5'd23;
  localparam logic [4:0] C_ZERO    = 5'd27;
  localparam logic [4:0] C_SCRATCH = 5'd31;

  localparam logic ADD = 1'b0;
  localparam logic SUB = 1'b1;

  localparam logic [31:0] ONE              = 32'h0001_0000;
  localparam logic [31:0] INITIAL_VARIANCE = 32'h0010_0000;

  // schedule, fixed so that every update takes the same cycles. A result can be read as operand A or B
  // seven issues after the one that writes it, and as operand C three issues after.
  localparam logic [6:0] PREDICT_LAST = 7'd20;
  localparam logic [6:0] MEASURE_LAST = 7'd74;
  localparam logic [6:0] OUTPUT_LAST  = 7'd9;
  localparam logic [6:0] GAIN_FIRST   = 7'd42;
  localparam logic [6:0] STATE_FIRST  = 7'd49;
  localparam logic [6:0] COVAR_FIRST  = 7'd53;

  typedef enum logic [1:0] {
    IDLE,
    PREDICT,
    MEASURE,
    OUTPUT
  } phase_t;

  typedef struct packed {
    logic       issue;
    logic [4:0] a_select;
    logic [2:0] b_select;
    logic [4:0] c_select;
    logic       subtract;
    logic [4:0] dest;
    logic       initialize;
    logic       divide;
    logic       finish;
  } instruction_t;

  function automatic instruction_t operation(
    input logic [4:0] a_select,
    input logic [2:0] b_select,
    input logic [4:0] c_select,
    input logic       subtract,
    input logic [4:0] dest
  );
    instruction_t op;
    op            = '0;
    op.issue      = 1'b1;
    op.a_select   = a_select;
    op.b_select   = b_select;
    op.c_select   = c_select;
    op.subtract   = subtract;
    op.dest       = dest;
    return op;
  endfunction

  function automatic logic [4:0] p_word(input logic [1:0] row, input logic [1:0] column);
    return {1'b0, row, column};
  endfunction

  function automatic logic [31:0] initial_value(input int index);
    if (index < 16 && (index % 5) == 0) begin
      return INITIAL_VARIANCE;
    end
    return '0;
  endfunction

  phase_t       phase_q;
  logic [6:0]   offset_q;
  logic [1:0]   block_q;
  logic [1:0]   state_index;
  logic [1:0]   lane;
  logic [6:0]   gain_slot;
  logic [6:0]   state_slot;
  logic [6:0]   covar_slot;
  logic         capture;

  instruction_t decoded;
  instruction_t instruction_q;

  logic         capture_clock;
  logic [16:0]  cross_offset_q;
  logic [16:0]  along_offset_q;
  logic [15:0]  die_offset_q;
  logic [5:0]   flags_q;
  logic         measurement_valid;

  logic [31:0]  word_q [WORDS];
  logic [WORDS-1:0] word_load;
  logic [31:0]  word_data [WORDS];

  logic         divide_done;
  logic [31:0]  reciprocal;
  logic         reciprocal_clock;
  logic [31:0]  reciprocal_q;

  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  logic [31:0]  operand_c;
  logic [31:0]  c_source [32];
  logic [4:0]   accumulate_select;
  logic         result_valid;
  logic [4:0]   result_dest;
  logic [31:0]  result;

  logic         output_clock;
  logic [15:0]  web_d;
  logic         correction_valid_q;
  logic [15:0]  web_q;
  logic [5:0]   status_q;

  // sequence: predict, three measurements, output
  assign capture = measure_valid && (phase_q == IDLE);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase_q  <= IDLE;
      offset_q <= '0;
      block_q  <= '0;
    end else begin
      unique case (phase_q)
        IDLE: begin
          offset_q <= '0;
          block_q  <= '0;
          if (capture) begin
            phase_q <= PREDICT;
          end
        end
        PREDICT: begin
          if (offset_q == PREDICT_LAST) begin
            phase_q  <= MEASURE;
            offset_q <= '0;
          end else begin
            offset_q <= offset_q + 7'd1;
          end
        end
        MEASURE: begin
          if (offset_q == MEASURE_LAST) begin
            offset_q <= '0;
            if (block_q == 2'd2) begin
              phase_q <= OUTPUT;
            end else begin
              block_q <= block_q + 2'd1;
            end
          end else begin
            offset_q <= offset_q + 7'd1;
          end
        end
        OUTPUT: begin
          if (offset_q == OUTPUT_LAST) begin
            phase_q <= IDLE;
          end else begin
            offset_q <= offset_q + 7'd1;
          end
        end
      endcase
    end
  end

  // measurement j = 0, 2, 3 for blocks 0, 1, 2
  assign state_index = {block_q != 2'd0, block_q == 2'd2};
  assign lane        = offset_q[1:0];
  assign gain_slot   = offset_q - GAIN_FIRST;
  assign state_slot  = offset_q - STATE_FIRST;
  assign covar_slot  = offset_q - COVAR_FIRST;

  // microcode
  always_comb begin
    decoded = '0;
    unique case (phase_q)
      IDLE: begin
        decoded = '0;
      end
      PREDICT: begin
        unique case (offset_q)
          7'd0:    decoded.initialize = flags_q[5];
          7'd1:    decoded = operation(P01, B_ONE, P00, ADD, P00);
          7'd2:    decoded = operation(P11, B_ONE, P01, ADD, P01);
          7'd3:    decoded = operation(P12, B_ONE, P02, ADD, P02);
          7'd4:    decoded = operation(P10, B_ONE, P00, ADD, P00);
          7'd5:    decoded = operation(P13, B_ONE, P03, ADD, P03);
          7'd6:    decoded = operation(P11, B_ONE, P10, ADD, P10);
          7'd7:    decoded = operation(P11, B_ONE, P00, ADD, P00);
          7'd8:    decoded = operation(P21, B_ONE, P20, ADD, P20);
          7'd9:    decoded = operation(P31, B_ONE, P30, ADD, P30);
          7'd10:   decoded = operation(P11, B_ONE, C_Q1, ADD, P11);
          7'd11:   decoded = operation(P22, B_ONE, C_Q2, ADD, P22);
          7'd12:   decoded = operation(P33, B_ONE, C_Q3, ADD, P33);
          7'd13:   decoded = operation(X1, B_ONE, X0, ADD, X0);
          7'd14:   decoded = operation(P00, B_ONE, C_Q0, ADD, P00);
          default: decoded = '0;
        endcase
      end
      MEASURE: begin
        if (offset_q == 7'd0) begin
          decoded = operation(p_word(state_index, state_index), B_ONE, {3'b110, block_q}, ADD, WORD_SCRATCH);
        end else if (offset_q == 7'd1) begin
          decoded = operation({3'b100, state_index}, B_ONE, {3'b111, block_q}, SUB, WORD_INNOVATION);
        end else if (offset_q[6:2] == 5'b00001) begin
          decoded = operation(p_word(state_index, lane), B_ONE, C_ZERO, ADD, {3'b110, lane});
        end else if (gain_slot < 7'd4) begin
          decoded = operation(p_word(gain_slot[1:0], state_index), B_RECIPROCAL, C_ZERO, ADD, {3'b101, gain_slot[1:0]});
        end else if (state_slot < 7'd4) begin
          decoded = operation({3'b101, state_slot[1:0]}, B_INNOVATION, {3'b100, state_slot[1:0]}, ADD, {3'b100, state_slot[1:0]});
        end else if (covar_slot < 7'd16) begin
          decoded = operation({3'b101, covar_slot[3:2]}, {1'b1, covar_slot[1:0]}, p_word(covar_slot[3:2], covar_slot[1:0]), SUB,
                              p_word(covar_slot[3:2], covar_slot[1:0]));
        end
        decoded.divide = (offset_q == 7'd7);
      end
      OUTPUT: begin
        unique case (offset_q)
          7'd0:    decoded = operation(X1, B_ONE, X0, ADD, WORD_SCRATCH);
          7'd3:    decoded = operation(X2, B_ONE, C_SCRATCH, SUB, WORD_PHASE);
          7'd9:    decoded.finish = 1'b1;
          default: decoded = '0;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      instruction_q <= '0;
    end else begin
      instruction_q <= decoded;
    end
  end

  // capture the measurement, which is valid with measure_valid only
  prc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cross_offset_q <= '0;
      along_offset_q <= '0;
      die_offset_q   <= '0;
      flags_q        <= '0;
    end else begin
      cross_offset_q <= {cross_rho16[15], cross_rho16} - {expect_cross[15], expect_cross};
      along_offset_q <= {along_rho16[15], along_rho16} - {expect_along[15], expect_along};
      die_offset_q   <= timestamp - die_ref;
      flags_q        <= {filter_reset, timestamp_valid, along_flat, cross_flat, along_found, cross_found};
    end
  end

  always_comb begin
    unique case (block_q)
      2'd0:    measurement_valid = flags_q[0];
      2'd1:    measurement_valid = flags_q[4];
      default: measurement_valid = flags_q[1];
    endcase
  end

  // operand A from P, x and K
  always_comb begin
    operand_a = '0;
    for (int i = 0; i < 24; i++) begin
      operand_a = operand_a | (word_q[i] & {32{instruction_q.a_select == 5'(i)}});
    end
  end

  // operand B
  always_comb begin
    unique case (instruction_q.b_select)
      B_ONE:        operand_b = ONE;
      B_RECIPROCAL: operand_b = reciprocal_q;
      B_INNOVATION: operand_b = word_q[WORD_INNOVATION];
      3'd4:         operand_b = word_q[24];
      3'd5:         operand_b = word_q[25];
      3'd6:         operand_b = word_q[26];
      3'd7:         operand_b = word_q[27];
      default:      operand_b = '0;
    endcase
  end

  // operand C, read four cycles after issue
  always_comb begin
    for (int i = 0; i < STATE_WORDS; i++) begin
      c_source[i] = word_q[i];
    end
    c_source[C_Q0]      = {8'd0, q_print, 8'd0};
    c_source[C_Q1]      = {8'd0, q_rate, 8'd0};
    c_source[C_Q2]      = {8'd0, q_die, 8'd0};
    c_source[C_Q3]      = {8'd0, q_web, 8'd0};
    c_source[24]        = {8'd0, r_print, 8'd0};
    c_source[25]        = {8'd0, r_die, 8'd0};
    c_source[26]        = {8'd0, r_web, 8'd0};
    c_source[C_ZERO]    = '0;
    c_source[28]        = {{3{cross_offset_q[16]}}, cross_offset_q, 12'd0};
    c_source[29]        = {die_offset_q, 16'd0};
    c_source[30]        = {{3{along_offset_q[16]}}, along_offset_q, 12'd0};
    c_source[C_SCRATCH] = word_q[WORD_SCRATCH];
  end

  always_comb begin
    operand_c = '0;
    for (int i = 0; i < 32; i++) begin
      operand_c = operand_c | (c_source[i] & {32{accumulate_select == 5'(i)}});
    end
  end

  prc_kalman_mac #(
    .SELECT_WIDTH (5),
    .DEST_WIDTH   (5)
  ) u_mac (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .issue             (instruction_q.issue),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .subtract          (instruction_q.subtract),
    .issue_select      (instruction_q.c_select),
    .issue_dest        (instruction_q.dest),
    .accumulate_select (accumulate_select),
    .operand_c         (operand_c),
    .result_valid      (result_valid),
    .result_dest       (result_dest),
    .result            (result)
  );

  // register file, one clock gate per word
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic        gated_clock;
    logic [31:0] value_q;

    if (i < STATE_WORDS) begin : g_state
      assign word_load[i] = instruction_q.initialize || (result_valid && (result_dest == 5'(i)));
      assign word_data[i] = instruction_q.initialize ? initial_value(i) : result;
    end else begin : g_work
      assign word_load[i] = result_valid && (result_dest == 5'(i));
      assign word_data[i] = result;
    end

    prc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[i]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        value_q <= initial_value(i);
      end else begin
        value_q <= word_data[i];
      end
    end

    assign word_q[i] = value_q;
  end

  // reciprocal, forced to 0 for a measurement that is not valid
  prc_kalman_divider u_divider (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (instruction_q.divide),
    .divisor      (word_q[WORD_SCRATCH]),
    .done         (divide_done),
    .reciprocal   (reciprocal)
  );

  prc_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (divide_done),
    .test_enable (scan_en),
    .gated_clock (reciprocal_clock)
  );

  always_ff @(posedge reciprocal_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reciprocal_q <= '0;
    end else begin
      reciprocal_q <= measurement_valid ? reciprocal : '0;
    end
  end

  // web offset from x3, saturated to Q8.8
  always_comb begin
    if (word_q[X3][31:23] == '0 || word_q[X3][31:23] == '1) begin
      web_d = word_q[X3][23:8];
    end else begin
      web_d = word_q[X3][31] ? 16'h8000 : 16'h7FFF;
    end
  end

  // correction outputs, held until the next update
  prc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (instruction_q.finish),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      web_q    <= '0;
      status_q <= '0;
    end else begin
      web_q    <= web_d;
      status_q <= flags_q;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      correction_valid_q <= 1'b0;
    end else begin
      correction_valid_q <= instruction_q.finish;
    end
  end

  assign correction_valid  = correction_valid_q;
  assign correction_status = {2'b00, status_q};
  assign correction_phase  = word_q[WORD_PHASE];
  assign correction_web    = web_q;

  // a measurement must not arrive while the previous update runs
  assert property (@(posedge clk) !measure_valid || phase_q == IDLE);

endmodule
