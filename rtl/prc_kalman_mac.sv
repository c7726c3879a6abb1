// Kalman filter multiply-accumulate

module prc_kalman_mac #(
  parameter int SELECT_WIDTH = 5,
  parameter int DEST_WIDTH   = 5
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,
  input  logic                    issue,
  input  logic [31:0]             operand_a,
  input  logic [31:0]             operand_b,
  input  logic                    subtract,
  input  logic [SELECT_WIDTH-1:0] issue_select,
  input  logic [DEST_WIDTH-1:0]   issue_dest,
  output logic [SELECT_WIDTH-1:0] accumulate_select,
  input  logic [31:0]             operand_c,
  output logic                    result_valid,
  output logic [DEST_WIDTH-1:0]   result_dest,
  output logic [31:0]             result
);

  localparam logic [31:0] MAX_WORD = 32'h7FFF_FFFF;
  localparam logic [31:0] MIN_WORD = 32'h8000_0000;

  logic [5:0]                     valid_q;
  logic [3:0]                     subtract_q;
  logic [3:0][SELECT_WIDTH-1:0]   select_q;
  logic [5:0][DEST_WIDTH-1:0]     dest_q;

  logic                           datapath_enable;
  logic                           datapath_clock;

  logic [31:0]                    a_q;
  logic [31:0]                    b_q;

  logic [3:0][8:0]                b_byte;
  logic [3:0][24:0]               high_partial_d;
  logic [3:0][24:0]               low_partial_d;
  logic [3:0][24:0]               high_partial_q;
  logic [3:0][24:0]               low_partial_q;

  logic [32:0]                    high_high_d;
  logic [15:0]                    low_carry_d;
  logic [33:0]                    middle_d;
  logic [32:0]                    high_high_q;
  logic [15:0]                    low_carry_q;
  logic [33:0]                    middle_q;

  logic [48:0]                    product_d;
  logic [48:0]                    product_q;
  logic                           product_fits;
  logic [31:0]                    product_saturated;
  logic [31:0]                    scaled_q;
  logic                           carry_q;
  logic [31:0]                    addend_q;

  logic [32:0]                    total;
  logic [31:0]                    total_saturated;
  logic [31:0]                    result_q;

  // control pipeline
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      valid_q    <= '0;
      subtract_q <= '0;
      select_q   <= '0;
      dest_q     <= '0;
    end else begin
      valid_q    <= {valid_q[4:0], issue};
      subtract_q <= {subtract_q[2:0], subtract};
      select_q   <= {select_q[2:0], issue_select};
      dest_q     <= {dest_q[4:0], issue_dest};
    end
  end

  // gate the datapath while nothing is in flight
  assign datapath_enable = issue | (|valid_q[4:0]);

  prc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  // 16 x 8 partial products: signed high or unsigned low half of a, one byte of b
  assign b_byte[3] = {b_q[31], b_q[31:24]};
  assign b_byte[2] = {1'b0, b_q[23:16]};
  assign b_byte[1] = {1'b0, b_q[15:8]};
  assign b_byte[0] = {1'b0, b_q[7:0]};

  for (genvar k = 0; k < 4; k++) begin : g_partial
    assign high_partial_d[k] = $signed(a_q[31:16]) * $signed(b_byte[k]);
    assign low_partial_d[k]  = $signed({1'b0, a_q[15:0]}) * $signed(b_byte[k]);
  end

  // high and low 16 x 16 products, and the sum of the two cross products
  assign high_high_d = {high_partial_q[3], 8'd0} + {{8{high_partial_q[2][24]}}, high_partial_q[2]};
  assign low_carry_d = 16'(({low_partial_q[1], 8'd0} + {8'd0, low_partial_q[0]}) >> 16);
  assign middle_d    = {high_partial_q[1][24], high_partial_q[1], 8'd0}
                     + {{9{high_partial_q[0][24]}}, high_partial_q[0]}
                     + {low_partial_q[3][24], low_partial_q[3], 8'd0}
                     + {{9{low_partial_q[2][24]}}, low_partial_q[2]};

  // product shifted right by 16 with floor, sign-extended to 49 bits
  assign product_d = {high_high_q, low_carry_q} + {{15{middle_q[33]}}, middle_q};

  // saturate the scaled product, inverted with a carry for a subtract
  assign product_fits      = (product_q[48:31] == '0) || (product_q[48:31] == '1);
  assign product_saturated = product_fits ? product_q[31:0] : (product_q[48] ? MIN_WORD : MAX_WORD);

  // accumulate and saturate
  assign total           = {addend_q[31], addend_q} + {scaled_q[31], scaled_q} + {32'd0, carry_q};
  assign total_saturated = (total[32] == total[31]) ? total[31:0] : (total[32] ? MIN_WORD : MAX_WORD);

  always_ff @(posedge datapath_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      a_q            <= '0;
      b_q            <= '0;
      high_partial_q <= '0;
      low_partial_q  <= '0;
      high_high_q    <= '0;
      low_carry_q    <= '0;
      middle_q       <= '0;
      product_q      <= '0;
      scaled_q       <= '0;
      carry_q        <= 1'b0;
      addend_q       <= '0;
      result_q       <= '0;
    end else begin
      a_q            <= operand_a;
      b_q            <= operand_b;
      high_partial_q <= high_partial_d;
      low_partial_q  <= low_partial_d;
      high_high_q    <= high_high_d;
      low_carry_q    <= low_carry_d;
      middle_q       <= middle_d;
      product_q      <= product_d;
      scaled_q       <= subtract_q[3] ? ~product_saturated : product_saturated;
      carry_q        <= subtract_q[3];
      addend_q       <= operand_c;
      result_q       <= total_saturated;
    end
  end

  // read the addend one stage ahead of the accumulate
  assign accumulate_select = select_q[3];

  // register the result, which fans out to every register file word
  assign result_valid = valid_q[5];
  assign result_dest  = dest_q[5];
  assign result       = result_q;

endmodule
