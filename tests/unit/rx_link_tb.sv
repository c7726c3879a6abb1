// Receive link unit testbench

`timescale 1ns / 1ps

module rx_link_tb;

  localparam realtime CLK_HALF = 4.167ns;
  localparam realtime RX_HALF  = 5.0ns;

  logic       clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       rx_valid = 1'b0;
  logic [7:0] rx_data = 8'h00;

  logic       rx_clock;
  logic       tx_clock;
  logic       core_reset_n;
  logic       rx_reset_n;
  logic       tx_reset_n;
  logic       tx_rise_next;
  logic       tx_clk_out;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;

  int passed = 0;
  int failed = 0;

  prc_clock_reset u_clocks (
    .clk          (clk),
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .rx_clock     (rx_clock),
    .tx_clock     (tx_clock),
    .core_reset_n (core_reset_n),
    .rx_reset_n   (rx_reset_n),
    .tx_reset_n   (tx_reset_n),
    .tx_rise_next (tx_rise_next),
    .tx_clk_out   (tx_clk_out)
  );

  prc_rx_link dut (
    .rx_clock     (rx_clock),
    .rx_reset_n   (rx_reset_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_last    (byte_last)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Clocks; rx_clk can run slow to test gaps
  realtime rx_half = RX_HALF;

  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  initial begin
    #2.9ns;
    forever begin
      #(rx_half);
      rx_clk = ~rx_clk;
    end
  end

  int rx_edges = 0;

  always @(posedge rx_clk) begin
    rx_edges++;
  end

  // Sent packets
  localparam int PACKETS = 4000;

  int         packet_count = 0;
  int         packet_offset [PACKETS];
  int         packet_length [PACKETS];
  int         packet_first_edge [PACKETS];
  int         packet_last_edge [PACKETS];
  logic [7:0] sent_bytes [$];

  // Reset pulses, in rx_clk edges at the pins
  int reset_count = 0;
  int reset_fall_edge [64];
  int reset_rise_edge [64];

  // Items driven one per rx_clk edge: packet number, byte index, or -1 for idle
  int item_packet [$];
  int item_index [$];

  task automatic queue_packet(input int length, input int gap);
    for (int idle = 0; idle < gap; idle++) begin
      item_packet.push_back(-1);
      item_index.push_back(0);
    end
    packet_offset[packet_count] = sent_bytes.size();
    packet_length[packet_count] = length;
    for (int index = 0; index < length; index++) begin
      sent_bytes.push_back(8'($urandom));
      item_packet.push_back(packet_count);
      item_index.push_back(index);
    end
    packet_count++;
  endtask

  // Drive the pins 2 ns after each rx_clk edge, inside the 1.0 to 4.5 ns window
  always @(posedge rx_clk) begin
    #2ns;
    if (item_packet.size() > 0) begin
      int packet;
      int index;
      packet = item_packet.pop_front();
      index = item_index.pop_front();
      if (packet >= 0) begin
        rx_valid = 1'b1;
        rx_data = sent_bytes[packet_offset[packet] + index];
        if (index == 0) begin
          packet_first_edge[packet] = rx_edges + 1;
        end
        if (index == packet_length[packet] - 1) begin
          packet_last_edge[packet] = rx_edges + 1;
        end
      end else begin
        rx_valid = 1'b0;
        rx_data = 8'($urandom);
      end
    end else begin
      rx_valid = 1'b0;
      rx_data = 8'($urandom);
    end
  end

  task automatic wait_idle();
    wait (item_packet.size() == 0);
    repeat (30) @(posedge clk);
  endtask

  task automatic pulse_reset(input int low_cycles);
    reset_fall_edge[reset_count] = rx_edges;
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #($urandom_range(100, 8000) * 1ps);
    reset_rise_edge[reset_count] = rx_edges;
    reset_count++;
    rst_n = 1'b1;
  endtask

  // A packet must arrive whole unless a reset overlaps it or its first byte comes before the fifth
  // rx_clk edge after rst_n rises; the pipeline takes up to 8 rx_clk edges to empty before a reset.
  function automatic bit must_arrive(input int packet);
    for (int reset = 0; reset < reset_count; reset++) begin
      if (packet_last_edge[packet] + 8 > reset_fall_edge[reset] && packet_first_edge[packet] < reset_rise_edge[reset] + 5) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Match every packet that comes out against the packets sent
  int         next_packet = 0;
  int         matched = 0;
  int         dropped = 0;
  int         lost = 0;
  int         extra = 0;
  logic [7:0] got_bytes [$];

  function automatic bit same_packet(input int packet);
    if (got_bytes.size() != packet_length[packet]) begin
      return 1'b0;
    end
    for (int index = 0; index < packet_length[packet]; index++) begin
      if (got_bytes[index] != sent_bytes[packet_offset[packet] + index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic match_packet();
    bit found;
    found = 1'b0;
    while (!found && next_packet < packet_count) begin
      if (same_packet(next_packet)) begin
        found = 1'b1;
        matched++;
      end else if (must_arrive(next_packet)) begin
        lost++;
        $display("FAIL at %0t: packet %0d (%0d bytes) lost or changed", $time, next_packet, packet_length[next_packet]);
      end else begin
        dropped++;
      end
      next_packet++;
    end
    if (!found) begin
      extra++;
      $display("FAIL at %0t: a packet of %0d bytes matches nothing that was sent", $time, got_bytes.size());
    end
    got_bytes.delete();
  endtask

  int   byte_count = 0;
  logic byte_valid_before = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      got_bytes.delete();
    end else if (byte_valid) begin
      byte_count++;
      got_bytes.push_back(byte_data);
      if (byte_last) begin
        match_packet();
      end
    end
  end

  // Every sent packet that had to arrive was seen
  task automatic finish_matching();
    while (next_packet < packet_count) begin
      if (must_arrive(next_packet)) begin
        lost++;
        $display("FAIL: packet %0d never arrived", next_packet);
      end else begin
        dropped++;
      end
      next_packet++;
    end
  endtask

  initial begin
    $display("rx_link_tb: start");
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait (rx_reset_n == 1'b1);
    repeat (4) @(posedge rx_clk);

    // Short and single-byte packets with one idle edge between them
    $display("rx_link_tb: short packets at full rate");
    for (int packet = 0; packet < 200; packet++) begin
      queue_packet(1 + (packet % 6), 1);
    end
    wait_idle();
    check(lost == 0 && extra == 0 && matched == 200, $sformatf("short packets: %0d matched", matched));

    // Line-sized packets back to back, at the link's full rate
    $display("rx_link_tb: long packets at full rate");
    for (int packet = 0; packet < 6; packet++) begin
      queue_packet(2049, 1);
      queue_packet(5, 1);
    end
    wait_idle();
    check(lost == 0 && extra == 0 && matched == 212, $sformatf("long packets: %0d matched", matched));

    // Random lengths and gaps
    $display("rx_link_tb: random lengths and gaps");
    for (int packet = 0; packet < 400; packet++) begin
      queue_packet($urandom_range(1, 40), $urandom_range(1, 6));
    end
    wait_idle();
    check(lost == 0 && extra == 0 && matched == 612, $sformatf("random packets: %0d matched", matched));

    // A slower rx_clk leaves gaps between bytes at the core side
    $display("rx_link_tb: slow receive clock");
    rx_half = 23.0ns;
    for (int packet = 0; packet < 40; packet++) begin
      queue_packet($urandom_range(1, 20), $urandom_range(1, 3));
    end
    wait_idle();
    rx_half = RX_HALF;
    check(lost == 0 && extra == 0 && matched == 652, $sformatf("slow clock packets: %0d matched", matched));

    // Resets of minimum length in mid-packet at drifting phases
    $display("rx_link_tb: resets in mid-packet");
    for (int trial = 0; trial < 40; trial++) begin
      fork
        begin
          queue_packet($urandom_range(30, 300), 1);
          for (int packet = 0; packet < 6; packet++) begin
            queue_packet($urandom_range(1, 12), $urandom_range(1, 3));
          end
        end
        begin
          repeat ($urandom_range(3, 200)) @(posedge clk);
          #($urandom_range(0, 8000) * 1ps);
          pulse_reset(8);
        end
      join
      wait_idle();
    end
    finish_matching();
    check(lost == 0 && extra == 0, $sformatf("resets: %0d matched, %0d dropped by resets, %0d lost, %0d extra", matched, dropped, lost, extra));
    check(dropped >= 40, "every mid-packet reset drops its packet");

    // A packet starting on the fifth rx_clk edge after rst_n rises, after one idle edge, is accepted
    $display("rx_link_tb: first packet after reset release");
    for (int trial = 0; trial < 70; trial++) begin
      int matched_before;
      int cut_packet;
      int start_edge;
      matched_before = matched;
      cut_packet = packet_count;
      queue_packet(3000, 1);
      repeat (100 + 3 * trial) @(posedge clk);
      #($urandom_range(0, 8000) * 1ps);
      reset_fall_edge[reset_count] = rx_edges;
      rst_n = 1'b0;
      repeat (8 + trial % 3) @(posedge clk);

      // Raise rst_n between 3 and 9 ns after an rx_clk edge, once that edge's byte is driven
      @(posedge rx_clk);
      #(3ns + (trial % 7) * 1ns);
      start_edge = rx_edges;
      item_packet.delete();
      item_index.delete();
      item_packet.push_back(cut_packet);
      item_index.push_back(2998);
      item_packet.push_back(cut_packet);
      item_index.push_back(2999);
      reset_rise_edge[reset_count] = rx_edges;
      reset_count++;
      rst_n = 1'b1;

      // Keep rx_valid high up to the third edge, low on the fourth, and start a packet on the fifth
      queue_packet(4, 1);
      wait_idle();
      check(packet_first_edge[packet_count - 1] == start_edge + 5,
            $sformatf("trial %0d: packet starts on edge %0d after rst_n", trial, packet_first_edge[packet_count - 1] - start_edge));
      check(matched == matched_before + 1, $sformatf("trial %0d: packet on the fifth edge accepted", trial));
    end
    finish_matching();
    check(lost == 0 && extra == 0, $sformatf("after release: %0d lost, %0d extra", lost, extra));

    $display("rx_link_tb: %0d bytes, %0d packets matched, %0d dropped by resets", byte_count, matched, dropped);
    $display("rx_link_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
