// Clocks and resets

module prc_clock_reset (
  input  logic clk,
  input  logic rx_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rx_clock,
  output logic tx_clock,
  output logic core_reset_n,
  output logic rx_reset_n,
  output logic tx_reset_n,
  output logic tx_rise_next,
  output logic tx_clk_out
);

  logic divide_q;
  logic divider_clear;
  logic released_q;
  logic tx_clk_q;

  // Core reset
  prc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // Clear the divider one cycle after the core release
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      released_q    <= 1'b0;
      divider_clear <= 1'b0;
    end else begin
      released_q    <= 1'b1;
      divider_clear <= ~released_q;
    end
  end

  // The divider has no reset because the transmit registers need its edges to take their synchronous reset.
  always_ff @(posedge clk) begin
    divide_q <= ~divide_q & ~divider_clear;
  end

  assign tx_rise_next = ~divide_q & ~divider_clear;

  // Forwarded clock, half a core cycle ahead of the transmit data
  always_ff @(negedge clk) begin
    tx_clk_q <= ~divide_q;
  end

  assign tx_clk_out = tx_clk_q;

  // Test clock muxes
  prc_clock_mux u_rx_clock_mux (
    .clock0 (rx_clk),
    .clock1 (clk),
    .select (test_mode),
    .clock  (rx_clock)
  );

  prc_clock_mux u_tx_clock_mux (
    .clock0 (divide_q),
    .clock1 (clk),
    .select (test_mode),
    .clock  (tx_clock)
  );

  // Domain resets, released after the core domain
  prc_reset_sync u_rx_reset_sync (
    .clk         (rx_clock),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_reset_n)
  );

  prc_reset_sync u_tx_reset_sync (
    .clk         (tx_clock),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_reset_n)
  );

endmodule
