// Packet parser unit testbench

`timescale 1ns / 1ps

module parser_tb;

  localparam realtime CLK_HALF = 4.167ns;

  logic        clk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        byte_valid = 1'b0;
  logic [7:0]  byte_data = 8'h00;
  logic        byte_last = 1'b0;
  logic        lines_blocked = 1'b0;

  logic        pixel_valid;
  logic [7:0]  pixel_data;
  logic [10:0] pixel_x;
  logic [11:0] line_number;
  logic        line_end;
  logic        line_complete;
  logic        timestamp_valid;
  logic [31:0] timestamp;
  logic        config_write;
  logic [7:0]  config_address;
  logic [15:0] config_data;
  logic [7:0]  error_count;

  int passed = 0;
  int failed = 0;

  prc_parser dut (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_last       (byte_last),
    .lines_blocked   (lines_blocked),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_x         (pixel_x),
    .line_number     (line_number),
    .line_end        (line_end),
    .line_complete   (line_complete),
    .timestamp_valid (timestamp_valid),
    .timestamp       (timestamp),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .error_count     (error_count)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Inputs change 1 ns after the clock edge
  task automatic next_cycle();
    @(posedge clk);
    #1ns;
  endtask

  // Expected events
  int          pixel_x_queue [$];
  logic [7:0]  pixel_data_queue [$];
  int          pixel_line_queue [$];
  int          end_line_queue [$];
  bit          end_complete_queue [$];
  bit          end_after_pixel_queue [$];
  logic [31:0] stamp_queue [$];
  logic [7:0]  config_address_queue [$];
  logic [15:0] config_data_queue [$];
  int          expected_errors = 0;

  // Reference model, one packet at a time, with lines_blocked low
  int model_line = 0;

  task automatic model_packet(input logic [7:0] packet [$]);
    int payload;
    payload = packet.size() - 1;
    case (packet[0])
      8'h4C: begin
        for (int index = 0; index < payload && index < 2048; index++) begin
          pixel_x_queue.push_back(index);
          pixel_data_queue.push_back(packet[index + 1]);
          pixel_line_queue.push_back(model_line);
        end
        end_line_queue.push_back(model_line);
        end_complete_queue.push_back(payload >= 2048);
        end_after_pixel_queue.push_back(payload > 0);
        if (model_line < 4095) begin
          model_line++;
        end
        if (payload != 2048) begin
          expected_errors++;
        end
      end
      8'h54: begin
        if (payload >= 4) begin
          stamp_queue.push_back({packet[1], packet[2], packet[3], packet[4]});
          model_line = 0;
        end
        if (payload != 4) begin
          expected_errors++;
        end
      end
      8'h43: begin
        if (payload >= 3 && packet[1] <= 8'h10) begin
          config_address_queue.push_back(packet[1]);
          config_data_queue.push_back({packet[2], packet[3]});
        end
        if (payload != 3 || packet[1] > 8'h10) begin
          expected_errors++;
        end
      end
      default: begin
        expected_errors++;
      end
    endcase
    if (expected_errors > 255) begin
      expected_errors = 255;
    end
  endtask

  // Drive one packet with random gaps between bytes
  int gap_limit = 2;

  task automatic drive_packet(input logic [7:0] packet [$], input bit use_model);
    if (use_model) begin
      model_packet(packet);
    end
    for (int index = 0; index < packet.size(); index++) begin
      byte_valid = 1'b1;
      byte_data = packet[index];
      byte_last = (index == packet.size() - 1);
      next_cycle();
      byte_valid = 1'b0;
      byte_data = 8'($urandom);
      byte_last = 1'b0;
      repeat ($urandom_range(0, gap_limit)) next_cycle();
    end
  endtask

  function automatic void make_line(ref logic [7:0] packet [$], input int pixels);
    packet.delete();
    packet.push_back(8'h4C);
    for (int index = 0; index < pixels; index++) begin
      packet.push_back(8'($urandom));
    end
  endfunction

  function automatic void make_stamp(ref logic [7:0] packet [$], input logic [31:0] value, input int length);
    packet.delete();
    packet.push_back(8'h54);
    for (int index = 0; index < length; index++) begin
      packet.push_back(index < 4 ? value[31 - 8 * index -: 8] : 8'($urandom));
    end
  endfunction

  function automatic void make_config(ref logic [7:0] packet [$], input logic [7:0] address, input logic [15:0] data,
                                      input int length);
    logic [7:0] fields [3];
    fields[0] = address;
    fields[1] = data[15:8];
    fields[2] = data[7:0];
    packet.delete();
    packet.push_back(8'h43);
    for (int index = 0; index < length; index++) begin
      packet.push_back(index < 3 ? fields[index] : 8'($urandom));
    end
  endfunction

  // Monitor every output against the expected events
  int   pixels_seen = 0;
  int   ends_seen = 0;
  int   stamps_seen = 0;
  int   configs_seen = 0;
  int   last_pixel_cycle = -10;
  int   last_end_cycle = -10;
  int   previous_line = 0;
  bit   previous_end = 1'b0;
  bit   previous_stamp = 1'b0;
  bit   monitor_on = 1'b0;

  always @(posedge clk) begin
    #0.5ns;
    if (!core_reset_n) begin
      check(!pixel_valid && !line_end && !timestamp_valid && !config_write && error_count == 0 && line_number == 0,
            "outputs cleared in reset");
    end else if (monitor_on) begin
      if (pixel_valid) begin
        pixels_seen++;
        if (pixel_x_queue.size() == 0) begin
          check(1'b0, $sformatf("unexpected pixel x %0d", pixel_x));
        end else begin
          int   x;
          logic [7:0] data;
          int   line;
          x = pixel_x_queue.pop_front();
          data = pixel_data_queue.pop_front();
          line = pixel_line_queue.pop_front();
          check(pixel_x == 11'(x) && pixel_data == data && line_number == 12'(line),
                $sformatf("pixel x %0d data %h line %0d, expected x %0d data %h line %0d", pixel_x, pixel_data, line_number, x, data, line));
        end
        last_pixel_cycle = cycle;
      end
      if (line_end) begin
        ends_seen++;
        if (end_line_queue.size() == 0) begin
          check(1'b0, "unexpected line_end");
        end else begin
          int line;
          bit complete;
          bit after_pixel;
          line = end_line_queue.pop_front();
          complete = end_complete_queue.pop_front();
          after_pixel = end_after_pixel_queue.pop_front();
          check(line_number == 12'(line) && line_complete == complete,
                $sformatf("line_end of line %0d complete %b, expected line %0d complete %b", line_number, line_complete, line, complete));
          if (after_pixel) begin
            check(cycle == last_pixel_cycle + 1, $sformatf("line_end %0d cycles after the last pixel", cycle - last_pixel_cycle));
          end
        end
        last_end_cycle = cycle;
      end
      if (!line_end && !previous_end && !timestamp_valid) begin
        check(line_number == 12'(previous_line), "line number changes only after line_end or a time stamp");
      end
      if (previous_end && !timestamp_valid) begin
        check(line_number == 12'(previous_line == 4095 ? 4095 : previous_line + 1), "line number steps after line_end");
      end
      if (timestamp_valid) begin
        stamps_seen++;
        check(line_number == 0, "line number 0 with the time stamp");
        if (stamp_queue.size() == 0) begin
          check(1'b0, "unexpected time stamp");
        end else begin
          logic [31:0] value;
          value = stamp_queue.pop_front();
          check(timestamp == value, $sformatf("time stamp %h, expected %h", timestamp, value));
        end
      end
      if (config_write) begin
        configs_seen++;
        if (config_address_queue.size() == 0) begin
          check(1'b0, "unexpected configuration write");
        end else begin
          logic [7:0]  address;
          logic [15:0] data;
          address = config_address_queue.pop_front();
          data = config_data_queue.pop_front();
          check(config_address == address && config_data == data,
                $sformatf("configuration write %h = %h, expected %h = %h", config_address, config_data, address, data));
        end
      end
    end
    previous_line = int'(line_number);
    previous_end = line_end;
    previous_stamp = timestamp_valid;
  end

  task automatic settle();
    repeat (6) next_cycle();
  endtask

  function automatic bit queues_empty();
    return pixel_x_queue.size() == 0 && end_line_queue.size() == 0 && stamp_queue.size() == 0 &&
           config_address_queue.size() == 0;
  endfunction

  task automatic expect_drained(input string label);
    settle();
    check(queues_empty(), $sformatf("%s: every expected output seen (%0d pixels, %0d ends, %0d stamps, %0d configs left)",
                                    label, pixel_x_queue.size(), end_line_queue.size(), stamp_queue.size(),
                                    config_address_queue.size()));
    check(int'(error_count) == expected_errors, $sformatf("%s: error count %0d, expected %0d", label, error_count, expected_errors));
  endtask

  task automatic reset_all();
    core_reset_n = 1'b0;
    pixel_x_queue.delete();
    pixel_data_queue.delete();
    pixel_line_queue.delete();
    end_line_queue.delete();
    end_complete_queue.delete();
    end_after_pixel_queue.delete();
    stamp_queue.delete();
    config_address_queue.delete();
    config_data_queue.delete();
    expected_errors = 0;
    model_line = 0;
    repeat (3) next_cycle();
    #1ns;
    core_reset_n = 1'b1;
  endtask

  initial begin
    logic [7:0] packet [$];

    $display("parser_tb: start");
    reset_all();
    monitor_on = 1'b1;
    next_cycle();

    // Well-formed packets, back to back and with gaps
    $display("parser_tb: well-formed packets");
    for (int round = 0; round < 3; round++) begin
      gap_limit = round;
      make_stamp(packet, $urandom, 4);
      drive_packet(packet, 1'b1);
      for (int line = 0; line < 3; line++) begin
        make_line(packet, 2048);
        drive_packet(packet, 1'b1);
      end
      for (int address = 0; address <= 16; address++) begin
        make_config(packet, 8'(address), 16'($urandom), 3);
        drive_packet(packet, 1'b1);
      end
    end
    expect_drained("well-formed");
    check(expected_errors == 0, "well-formed packets count no error");

    // Malformed packets, one error each
    $display("parser_tb: malformed packets");
    gap_limit = 1;
    make_line(packet, 100);
    drive_packet(packet, 1'b1);
    make_line(packet, 0);
    drive_packet(packet, 1'b1);
    make_line(packet, 1);
    drive_packet(packet, 1'b1);
    make_line(packet, 2047);
    drive_packet(packet, 1'b1);
    make_line(packet, 2049);
    drive_packet(packet, 1'b1);
    make_line(packet, 2100);
    drive_packet(packet, 1'b1);
    expect_drained("short and long lines");
    make_stamp(packet, 32'h1234_5678, 3);
    drive_packet(packet, 1'b1);
    make_stamp(packet, 32'h1234_5678, 0);
    drive_packet(packet, 1'b1);
    make_stamp(packet, 32'hCAFE_F00D, 9);
    drive_packet(packet, 1'b1);
    make_config(packet, 8'h03, 16'h00AA, 2);
    drive_packet(packet, 1'b1);
    make_config(packet, 8'h03, 16'h00AA, 0);
    drive_packet(packet, 1'b1);
    make_config(packet, 8'h04, 16'h0055, 7);
    drive_packet(packet, 1'b1);
    make_config(packet, 8'h11, 16'h0055, 3);
    drive_packet(packet, 1'b1);
    make_config(packet, 8'hFF, 16'h0055, 5);
    drive_packet(packet, 1'b1);
    for (int code = 0; code < 256; code += 17) begin
      if (code != 8'h4C && code != 8'h54 && code != 8'h43) begin
        packet.delete();
        packet.push_back(8'(code));
        for (int index = 0; index < code % 7; index++) begin
          packet.push_back(8'($urandom));
        end
        drive_packet(packet, 1'b1);
      end
    end
    expect_drained("malformed");

    // Random packet mix against the model
    $display("parser_tb: random packets");
    for (int packet_number = 0; packet_number < 300; packet_number++) begin
      int choice;
      choice = $urandom_range(0, 9);
      gap_limit = $urandom_range(0, 2);
      case (choice)
        0, 1: make_line(packet, $urandom_range(0, 3) == 0 ? $urandom_range(0, 2100) : 2048);
        2, 3: make_stamp(packet, $urandom, $urandom_range(0, 3) == 0 ? $urandom_range(0, 7) : 4);
        4, 5, 6: make_config(packet, 8'($urandom_range(0, 20)), 16'($urandom), $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : 3);
        default: begin
          packet.delete();
          packet.push_back(8'($urandom));
          for (int index = 0; index < $urandom_range(0, 12); index++) begin
            packet.push_back(8'($urandom));
          end
        end
      endcase
      drive_packet(packet, 1'b1);
    end
    expect_drained("random");

    // Line numbers saturate at 4095 and the error count at 255
    $display("parser_tb: saturation");
    gap_limit = 0;
    make_stamp(packet, 32'h0000_0001, 4);
    drive_packet(packet, 1'b1);
    for (int line = 0; line < 4100; line++) begin
      make_line(packet, 1);
      drive_packet(packet, 1'b1);
    end
    expect_drained("saturation");
    check(line_number == 12'd4095, $sformatf("line number saturates (%0d)", line_number));
    check(error_count == 8'd255, "error count saturates");
    make_stamp(packet, 32'h0000_0002, 4);
    drive_packet(packet, 1'b1);
    expect_drained("time stamp after saturation");
    check(line_number == 12'd0, "time stamp restarts the line numbers");

    // Reset in mid-packet
    $display("parser_tb: reset in mid-packet");
    for (int trial = 0; trial < 20; trial++) begin
      monitor_on = 1'b0;
      make_line(packet, 2048);
      packet = packet[0:$urandom_range(0, 2047)];
      for (int index = 0; index < packet.size(); index++) begin
        byte_valid = 1'b1;
        byte_data = packet[index];
        next_cycle();
        byte_valid = 1'b0;
        repeat ($urandom_range(0, 1)) next_cycle();
      end
      byte_valid = 1'b0;
      byte_last = 1'b0;
      reset_all();
      monitor_on = 1'b1;
      check(line_number == 0 && error_count == 0, "reset clears the line number and the error count");
      make_stamp(packet, $urandom, 4);
      drive_packet(packet, 1'b1);
      make_line(packet, 2048);
      drive_packet(packet, 1'b1);
      make_config(packet, 8'h10, 16'h0001, 3);
      drive_packet(packet, 1'b1);
      expect_drained($sformatf("after reset %0d", trial));
    end

    // A line packet that starts while lines are blocked is dropped whole but still ends once
    $display("parser_tb: lines blocked");
    gap_limit = 1;
    make_stamp(packet, 32'h0BAD_CAFE, 4);
    drive_packet(packet, 1'b1);
    expect_drained("stamp before blocking");
    lines_blocked = 1'b1;
    make_line(packet, 2048);
    end_line_queue.push_back(0);
    end_complete_queue.push_back(1'b0);
    end_after_pixel_queue.push_back(1'b0);
    drive_packet(packet, 1'b0);
    make_config(packet, 8'h02, 16'h0123, 3);
    drive_packet(packet, 1'b1);
    make_stamp(packet, 32'h0000_00AA, 4);
    drive_packet(packet, 1'b1);
    expect_drained("packets while blocked");
    check(ends_seen > 0, "blocked line ended");

    // A dropped line with a short length still counts its error
    make_line(packet, 12);
    end_line_queue.push_back(0);
    end_complete_queue.push_back(1'b0);
    end_after_pixel_queue.push_back(1'b0);
    expected_errors++;
    drive_packet(packet, 1'b0);
    lines_blocked = 1'b0;
    model_line = 1;
    expect_drained("short line while blocked");

    // Blocking in mid-line cuts the line after the pixels already taken
    for (int trial = 0; trial < 12; trial++) begin
      int cut;
      int before_ends;
      cut = (trial == 0) ? 0 : (trial == 1) ? 2047 : $urandom_range(1, 2046);
      make_line(packet, 2048);
      for (int index = 0; index < cut; index++) begin
        pixel_x_queue.push_back(index);
        pixel_data_queue.push_back(packet[index + 1]);
        pixel_line_queue.push_back(model_line);
      end
      end_line_queue.push_back(model_line);
      end_complete_queue.push_back(1'b0);
      end_after_pixel_queue.push_back(1'b0);
      model_line++;
      before_ends = ends_seen;
      gap_limit = trial % 3;
      for (int index = 0; index < packet.size(); index++) begin
        byte_valid = 1'b1;
        byte_data = packet[index];
        byte_last = (index == packet.size() - 1);
        next_cycle();
        byte_valid = 1'b0;
        byte_last = 1'b0;
        if (index == cut) begin
          // Raise the block in a gap on odd trials, with a byte on even ones
          if (trial % 2 == 1) begin
            next_cycle();
          end
          lines_blocked = 1'b1;
        end
        if (index == cut + 40) begin
          lines_blocked = 1'b0;
        end
        repeat ($urandom_range(0, gap_limit)) next_cycle();
      end
      lines_blocked = 1'b0;
      expect_drained($sformatf("cut at pixel %0d", cut));
      check(ends_seen == before_ends + 1, "a cut line ends exactly once");
    end

    // A line after the cuts runs normally
    make_line(packet, 2048);
    drive_packet(packet, 1'b1);
    expect_drained("line after cuts");

    $display("parser_tb: %0d pixels, %0d line ends, %0d time stamps, %0d configuration writes", pixels_seen, ends_seen,
             stamps_seen, configs_seen);
    $display("parser_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
