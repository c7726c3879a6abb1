// Receive link

module prc_rx_link (
  input  logic       rx_clock,
  input  logic       rx_reset_n,
  input  logic       rx_valid,
  input  logic [7:0] rx_data,
  input  logic       clk,
  input  logic       core_reset_n,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last
);

  localparam int DEPTH = 16;

  logic       input_valid_q;
  logic [7:0] input_data_q;
  logic       armed_q;
  logic       hold_valid_q;
  logic [7:0] hold_data_q;

  logic [3:0] write_pointer_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_pointer_next;
  logic [8:0] entry_q [DEPTH];

  logic [3:0] write_gray_sync;
  logic [3:0] read_pointer_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_pointer_next;
  logic       fifo_empty;
  logic       byte_valid_q;
  logic [7:0] byte_data_q;
  logic       byte_last_q;

  // Register the pins
  // These have no reset, so the sample taken on the last edge in reset still counts for packet start.
  always_ff @(posedge rx_clock) begin
    input_valid_q <= rx_valid;
    input_data_q  <= rx_data;
  end

  // Drop bytes after reset until the link has been idle for one edge
  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      armed_q <= 1'b0;
    end else if (!input_valid_q) begin
      armed_q <= 1'b1;
    end
  end

  // Hold each byte until the next edge tells whether it ends the packet
  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      hold_valid_q <= 1'b0;
      hold_data_q  <= 8'h00;
    end else begin
      hold_valid_q <= input_valid_q & armed_q;
      if (input_valid_q) begin
        hold_data_q <= input_data_q;
      end
    end
  end

  // Write side
  assign write_pointer_next = write_pointer_q + 4'd1;

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_pointer_q <= 4'd0;
      write_gray_q    <= 4'd0;
    end else if (hold_valid_q) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge rx_clock) begin
    if (hold_valid_q) begin
      entry_q[write_pointer_q] <= {~input_valid_q, hold_data_q};
    end
  end

  // Synchronize the write pointer
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    prc_sync u_sync (
      .clk     (clk),
      .reset_n (core_reset_n),
      .d       (write_gray_q[bit_index]),
      .q       (write_gray_sync[bit_index])
    );
  end

  // Read side
  // The FIFO needs no full flag because clk pops one entry per cycle and the link brings at most one
  // byte per 10 ns.
  assign fifo_empty        = (read_gray_q == write_gray_sync);
  assign read_pointer_next = read_pointer_q + 4'd1;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer_q <= 4'd0;
      read_gray_q    <= 4'd0;
      byte_valid_q   <= 1'b0;
      byte_data_q    <= 8'h00;
      byte_last_q    <= 1'b0;
    end else begin
      byte_valid_q <= ~fifo_empty;
      if (!fifo_empty) begin
        read_pointer_q <= read_pointer_next;
        read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
        byte_data_q    <= entry_q[read_pointer_q][7:0];
        byte_last_q    <= entry_q[read_pointer_q][8];
      end
    end
  end

  assign byte_valid = byte_valid_q;
  assign byte_data  = byte_data_q;
  assign byte_last  = byte_last_q;

  // Check that the FIFO never fills
  fifo_room : assert property (@(posedge rx_clock) disable iff (!rx_reset_n || !core_reset_n)
    !hold_valid_q || ((write_pointer_q - read_pointer_q) != 4'd15));

endmodule
