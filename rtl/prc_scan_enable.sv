// Scan enable qualifier

module prc_scan_enable (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_enable
);

  sg13g2_and2_1 u_gate (
    .A (scan_en),
    .B (test_mode),
    .X (scan_enable)
  );

endmodule
