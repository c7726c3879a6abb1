// Edge sub-pixel divider

module prc_edge_divider (
  input  logic       clk,
  input  logic [7:0] difference,
  input  logic [8:0] denominator,
  output logic [3:0] quotient
);

  // The quotient is floor(8 difference / denominator), which is at most 8 because the edge test keeps
  // difference at or below denominator. One quotient bit is found per stage, MSB first, so quotient
  // follows its operands by five cycles.
  logic [3:0][10:0] remainder;
  logic [3:0][8:0]  divisor;
  logic [4:1][3:0]  bits;
  logic [3:0][11:0] shifted;
  logic [3:0]       fits;
  logic [2:0][10:0] remainder_next;

  // trial subtraction per stage
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    assign shifted[stage] = {3'b000, divisor[stage]} << (3 - stage);
    assign fits[stage] = {1'b0, remainder[stage]} >= shifted[stage];
    if (stage < 3) begin : g_next
      assign remainder_next[stage] = fits[stage] ? remainder[stage] - shifted[stage][10:0] : remainder[stage];
    end
  end

  // stage registers
  always_ff @(posedge clk) begin
    remainder[0] <= {difference, 3'b000};
    divisor[0] <= denominator;
    remainder[3:1] <= remainder_next[2:0];
    divisor[3:1] <= divisor[2:0];
    bits[1] <= {3'b000, fits[0]};
    bits[2] <= {bits[1][2:0], fits[1]};
    bits[3] <= {bits[2][2:0], fits[2]};
    bits[4] <= {bits[3][2:0], fits[3]};
  end

  assign quotient = bits[4];

endmodule
