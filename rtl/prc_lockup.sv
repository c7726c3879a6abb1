// Scan lockup latch

module prc_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Open the latch while clk is low, so the data moves half a cycle after the launching edge.
  sg13g2_dllrq_1 u_latch (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
