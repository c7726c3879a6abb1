// Receive event queue

module prc_event_queue (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        stamp_in,
  input  logic [15:0] stamp_value_in,
  input  logic        write_in,
  input  logic [7:0]  write_address_in,
  input  logic [15:0] write_data_in,
  input  logic        event_release,
  output logic        stamp_valid,
  output logic [15:0] stamp_value,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [15:0] write_data
);

  // A time stamp or write packet takes at least four bytes, one a cycle at most, and each entry is
  // released 16 cycles after it is written, so no more than four entries are ever held.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_stamp;
  logic [DEPTH-1:0][23:0] entry_payload;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic                   release_stamp;
  logic [23:0]            release_payload;
  logic                   stamp_valid_q;
  logic                   write_valid_q;
  logic [23:0]            payload_q;

  // store events in arrival order
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_stamp   <= '0;
      entry_payload <= '0;
      write_pointer <= 3'd0;
    end else if (stamp_in || write_in) begin
      entry_stamp[write_pointer[1:0]]   <= stamp_in;
      entry_payload[write_pointer[1:0]] <= stamp_in ? {8'h00, stamp_value_in} : {write_address_in, write_data_in};
      write_pointer                     <= write_pointer + 3'd1;
    end
  end

  // release the oldest event with its token
  assign release_stamp   = entry_stamp[read_pointer[1:0]];
  assign release_payload = entry_payload[read_pointer[1:0]];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer  <= 3'd0;
      stamp_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      payload_q     <= 24'd0;
    end else begin
      stamp_valid_q <= event_release & release_stamp;
      write_valid_q <= event_release & ~release_stamp;
      if (event_release) begin
        read_pointer <= read_pointer + 3'd1;
        payload_q    <= release_payload;
      end
    end
  end

  assign stamp_valid   = stamp_valid_q;
  assign stamp_value   = payload_q[15:0];
  assign write_valid   = write_valid_q;
  assign write_address = payload_q[23:16];
  assign write_data    = payload_q[15:0];

  // check the depth
  assert property (@(posedge clk) disable iff (!core_reset_n)
                   !((stamp_in || write_in) && (write_pointer - read_pointer == 3'(DEPTH)) && !event_release));
  assert property (@(posedge clk) disable iff (!core_reset_n)
                   !(event_release && (write_pointer == read_pointer)));
  assert property (@(posedge clk) !(stamp_in && write_in));

endmodule
