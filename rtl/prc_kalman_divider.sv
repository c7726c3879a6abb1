// Kalman filter serial reciprocal

module prc_kalman_divider (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] reciprocal
);

  localparam logic [5:0] STEPS = 6'd33;

  logic [5:0]  count_q;
  logic        done_q;

  logic        datapath_enable;
  logic        datapath_clock;

  logic        first_q;
  logic        positive_q;
  logic [30:0] divisor_q;
  logic [30:0] remainder_q;
  logic [32:0] quotient_q;

  logic [31:0] shifted;
  logic [31:0] difference;
  logic        quotient_bit;

  // iteration count
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_q <= '0;
      done_q  <= 1'b0;
    end else begin
      done_q <= (count_q == 6'd1);
      if (start) begin
        count_q <= STEPS;
      end else if (count_q != '0) begin
        count_q <= count_q - 6'd1;
      end
    end
  end

  assign datapath_enable = start | (count_q != '0);

  prc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  // restoring division of 2^32, one quotient bit per cycle from bit 32 down
  assign shifted      = {remainder_q[30:0], first_q};
  assign difference   = {1'b0, shifted[30:0]} - {1'b0, divisor_q};
  assign quotient_bit = shifted[31] || !difference[31];

  always_ff @(posedge datapath_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      first_q     <= 1'b0;
      positive_q  <= 1'b0;
      divisor_q   <= '0;
      remainder_q <= '0;
      quotient_q  <= '0;
    end else if (start) begin
      first_q     <= 1'b1;
      positive_q  <= !divisor[31] && (divisor != '0);
      divisor_q   <= divisor[30:0];
      remainder_q <= '0;
      quotient_q  <= '0;
    end else begin
      first_q     <= 1'b0;
      remainder_q <= quotient_bit ? difference[30:0] : shifted[30:0];
      quotient_q  <= {quotient_q[31:0], quotient_bit};
    end
  end

  // saturate, and give 0 for a divisor that is not positive
  always_comb begin
    if (!positive_q) begin
      reciprocal = '0;
    end else if (quotient_q[32:31] != '0) begin
      reciprocal = 32'h7FFF_FFFF;
    end else begin
      reciprocal = quotient_q[31:0];
    end
  end

  assign done = done_q;

endmodule
