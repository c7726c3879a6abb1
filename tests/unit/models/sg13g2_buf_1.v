// Buffer cell model for unit tests

module sg13g2_buf_1 (
  output X,
  input  A
);

  assign X = A;

endmodule
