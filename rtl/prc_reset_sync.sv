// Reset synchronizer

module prc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic hold_n;
  logic meta_q;
  logic sync_q;

  // Hold the flops in reset during test mode, so that leaving it resets the domain and releases it in order.
  assign hold_n = reset_n & ~test_mode;

  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Release the domain during test mode
  assign reset_out_n = sync_q | test_mode;

endmodule
