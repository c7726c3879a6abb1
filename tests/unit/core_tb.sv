// Core testbench: FLAT_FAULT, receive order and scan_en

`timescale 1ns / 1ps

// Clock gate census
package core_gate_census;
  string found[$];
endpackage

module core_gate_probe;
  initial core_gate_census::found.push_back($sformatf("%m"));
endmodule

bind prc_clock_gate core_gate_probe u_census ();

module core_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real RX_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int  SCAN_IDLE = 600;
  localparam int  PACKET_WAIT = 3000;
  localparam int  GATE_IDLE = 400;
  localparam int  GATE_OPEN = 40;

  localparam logic [3:0] IR_SCAN_SETUP = 4'h2;
  localparam logic [3:0] IR_STATUS = 4'h5;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       rx_clk = 1'b0;
  logic       rx_valid = 1'b0;
  logic [7:0] rx_data = 8'h00;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       trst_n = 1'b1;
  logic       tx_clk;
  logic       tx_valid;
  logic       tx_mark;
  logic       tx_fault;
  logic [7:0] tx_data;
  logic       tdo;
  logic       tdo_oe;

  int passed = 0;
  int failed = 0;

  prc_core dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rx_clk   (rx_clk),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .tx_clk   (tx_clk),
    .tx_valid (tx_valid),
    .tx_mark  (tx_mark),
    .tx_fault (tx_fault),
    .tx_data  (tx_data),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .trst_n   (trst_n),
    .tdo      (tdo),
    .tdo_oe   (tdo_oe)
  );

  // No window can give a found line with a flat peak, so the filter's status into the transmit link
  // is forced. Everything else runs as in the chip.
  logic [7:0] forced_status = 8'h03;

  initial force dut.correction_status = forced_status;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Gated clocks of every prc_clock_gate in the core
  localparam int BANKS = 7;
  localparam int KALMAN_WORDS = 31;
  localparam int FIRST_BANK = 10;
  localparam int FIRST_WORD = FIRST_BANK + BANKS + 5;
  localparam int GATES = FIRST_WORD + KALMAN_WORDS;

  typedef int gate_counts_t[GATES];

  logic [GATES-1:0] gate_clock;
  string            gate_name[GATES];
  gate_counts_t     gate_pulses = '{default: 0};

  assign gate_clock[0] = dut.u_config.u_stage_gate.gated_clock;
  assign gate_clock[1] = dut.u_config.u_active_gate.gated_clock;
  assign gate_clock[2] = dut.u_config.u_closed_gate.gated_clock;
  assign gate_clock[3] = dut.u_peak.u_pass_gate.gated_clock;
  assign gate_clock[4] = dut.u_mbist.u_engine_gate.gated_clock;
  assign gate_clock[5] = dut.u_line_buffers.u_pix0.u_read_gate.gated_clock;
  assign gate_clock[6] = dut.u_line_buffers.u_pix1.u_read_gate.gated_clock;
  assign gate_clock[7] = dut.u_line_buffers.u_mag0.u_read_gate.gated_clock;
  assign gate_clock[8] = dut.u_line_buffers.u_mag1.u_read_gate.gated_clock;
  assign gate_clock[9] = dut.u_line_buffers.u_dir.u_read_gate.gated_clock;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_clock
    assign gate_clock[FIRST_BANK + bank] = dut.u_vote.g_bank[bank].u_bank.u_read_gate.gated_clock;
  end

  assign gate_clock[FIRST_BANK + BANKS] = dut.u_kalman.u_capture_gate.gated_clock;
  assign gate_clock[FIRST_BANK + BANKS + 1] = dut.u_kalman.u_reciprocal_gate.gated_clock;
  assign gate_clock[FIRST_BANK + BANKS + 2] = dut.u_kalman.u_output_gate.gated_clock;
  assign gate_clock[FIRST_BANK + BANKS + 3] = dut.u_kalman.u_mac.u_datapath_gate.gated_clock;
  assign gate_clock[FIRST_BANK + BANKS + 4] = dut.u_kalman.u_divider.u_datapath_gate.gated_clock;

  for (genvar word = 0; word < KALMAN_WORDS; word++) begin : g_word_clock
    assign gate_clock[FIRST_WORD + word] = dut.u_kalman.g_word[word].u_word_gate.gated_clock;
  end

  initial begin
    gate_name[0] = "u_config.u_stage_gate";
    gate_name[1] = "u_config.u_active_gate";
    gate_name[2] = "u_config.u_closed_gate";
    gate_name[3] = "u_peak.u_pass_gate";
    gate_name[4] = "u_mbist.u_engine_gate";
    gate_name[5] = "u_line_buffers.u_pix0.u_read_gate";
    gate_name[6] = "u_line_buffers.u_pix1.u_read_gate";
    gate_name[7] = "u_line_buffers.u_mag0.u_read_gate";
    gate_name[8] = "u_line_buffers.u_mag1.u_read_gate";
    gate_name[9] = "u_line_buffers.u_dir.u_read_gate";
    for (int bank = 0; bank < BANKS; bank++) begin
      gate_name[FIRST_BANK + bank] = $sformatf("u_vote.g_bank[%0d].u_bank.u_read_gate", bank);
    end
    gate_name[FIRST_BANK + BANKS] = "u_kalman.u_capture_gate";
    gate_name[FIRST_BANK + BANKS + 1] = "u_kalman.u_reciprocal_gate";
    gate_name[FIRST_BANK + BANKS + 2] = "u_kalman.u_output_gate";
    gate_name[FIRST_BANK + BANKS + 3] = "u_kalman.u_mac.u_datapath_gate";
    gate_name[FIRST_BANK + BANKS + 4] = "u_kalman.u_divider.u_datapath_gate";
    for (int word = 0; word < KALMAN_WORDS; word++) begin
      gate_name[FIRST_WORD + word] = $sformatf("u_kalman.g_word[%0d].u_word_gate", word);
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulse_count
    always @(posedge gate_clock[gate]) gate_pulses[gate]++;
  end

  // Random scan_en, changed while clk is low
  bit scan_en_random = 1'b0;

  always @(negedge clk) begin
    if (scan_en_random) scan_en <= 1'($urandom_range(1));
  end

  // Byte 0 and tx_fault of each packet, and the marks, at the core's pins
  int         marks = 0;
  int         packets = 0;
  logic [7:0] first_byte = 8'h00;
  logic       first_fault = 1'b0;
  bit         previous_valid = 1'b0;
  bit         previous_mark = 1'b0;

  always @(negedge clk) begin
    if (tx_valid && !previous_valid) begin
      first_byte = tx_data;
      first_fault = tx_fault;
      packets++;
    end
    if (tx_mark && !previous_mark) marks++;
    previous_valid = tx_valid;
    previous_mark = tx_mark;
  end

  // Whole packets as the drive samples them, with the core cycles of marks and first bytes
  longint          core_cycle = 0;
  longint          mark_cycle = 0;
  longint          valid_cycle = 0;
  longint          valid_mark_cycle = 0;
  longint          last_byte_cycle = 0;
  int              whole_packets = 0;
  int              packet_length = 0;
  int              byte_index = 0;
  logic [9:0][7:0] receiving = '0;
  logic [9:0][7:0] packet = '0;
  bit              mark_level = 1'b0;
  bit              valid_level = 1'b0;

  always @(posedge clk) core_cycle++;

  always @(negedge clk) begin
    if (tx_mark && !mark_level) mark_cycle = core_cycle;
    if (tx_valid && !valid_level) begin
      valid_cycle = core_cycle;
      valid_mark_cycle = mark_cycle;
    end
    mark_level = tx_mark;
    valid_level = tx_valid;
  end

  always @(posedge tx_clk) begin
    if (tx_valid) begin
      if (byte_index < 10) receiving[byte_index] = tx_data;
      byte_index++;
    end else if (byte_index > 0) begin
      packet = receiving;
      packet_length = byte_index;
      whole_packets++;
      byte_index = 0;
    end
  end

  always @(posedge rx_clk) begin
    if (rx_valid) last_byte_cycle = core_cycle;
  end

  // Receive link
  int next_line = 0;

  task automatic send_byte(input logic [7:0] value);
    @(posedge rx_clk);
    #2.5;
    rx_valid = 1'b1;
    rx_data = value;
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles) begin
      @(posedge rx_clk);
      #2.5;
      rx_valid = 1'b0;
      rx_data = 8'h00;
    end
  endtask

  task automatic send_config(input logic [7:0] address, input logic [15:0] value);
    send_byte(8'h43);
    send_byte(address);
    send_byte(value[15:8]);
    send_byte(value[7:0]);
    send_idle(1);
  endtask

  // Short lines, which take no vote and still open and close a window
  task automatic send_lines(input int count, input int pixels = 100);
    repeat (count) begin
      send_byte(8'h4C);
      repeat (pixels) send_byte(8'h80);
      send_idle(1);
      next_line++;
    end
  endtask

  // JTAG, from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_step(input bit select, input bit data_in, output bit data_out);
    tms = select;
    tdi = data_in;
    #(TCK_PERIOD / 2.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0 - 1.0);
    data_out = tdo;
    #1.0;
    tck = 1'b0;
  endtask

  task automatic jtag_shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
  endtask

  task automatic jtag_instruction(input logic [3:0] code);
    bit out;
    logic [31:0] captured;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_shift(4, {28'h0, code}, captured);
  endtask

  task automatic jtag_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit out;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_shift(length, data_in, data_out);
  endtask

  task automatic set_test_mode(input bit value);
    logic [31:0] out;
    jtag_instruction(IR_SCAN_SETUP);
    jtag_data(1, {31'h0, value}, out);
  endtask

  task automatic read_status(output logic [31:0] value);
    jtag_instruction(IR_STATUS);
    jtag_data(32, 32'h0, value);
  endtask

  // Leave Test-Logic-Reset after trst_n
  task automatic pulse_trst();
    bit out;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    jtag_step(1'b0, 1'b0, out);
  endtask

  // Release rst_n and wait out the bank clear that follows every core release
  task automatic pulse_reset();
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    next_line = 0;
    send_idle(SCAN_IDLE);
  endtask

  // Place a window on the next line, with a CONTROL write unless control is negative
  task automatic place_window(input int control, input int count = 1);
    send_config(8'h00, 16'(next_line));
    send_config(8'h01, 16'(count));
    if (control >= 0) send_config(8'h10, 16'(control));
    send_idle(80);
  endtask

  task automatic wait_mark(input int marks_before, input string what);
    int limit;
    limit = PACKET_WAIT;
    while (marks == marks_before && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    check(marks > marks_before, $sformatf("%s: tx_mark after the window's lines", what));
  endtask

  task automatic wait_packet(input int packets_before, input string what);
    int limit;
    limit = PACKET_WAIT;
    while (packets == packets_before && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    check(packets > packets_before, $sformatf("%s: a packet after tx_mark", what));
  endtask

  task automatic check_packet(input logic [7:0] status, input bit fault, input string what);
    check(first_byte == status, $sformatf("%s: byte 0 %02h, expected %02h", what, first_byte, status));
    check(first_fault == fault, $sformatf("%s: tx_fault %b at byte 0, expected %b", what, first_fault, fault));
  endtask

  // One window whose packet carries the given status
  task automatic run_window(input int control, input logic [7:0] status, input bit fault, input string what);
    int marks_before;
    int packets_before;
    marks_before = marks;
    packets_before = packets;
    forced_status = status;
    place_window(control);
    send_lines(3);
    wait_mark(marks_before, what);
    wait_packet(packets_before, what);
    check_packet(status, fault, what);
    send_idle(SCAN_IDLE);
  endtask

  // Receive order: time stamps and writes that follow the line closing a window
  localparam int          SHORT_PIXELS = 16;
  localparam logic [31:0] FIRST_STAMP = 32'h0001_1000;
  localparam logic [31:0] SECOND_STAMP = 32'h0002_3000;

  task automatic send_stamp(input logic [31:0] value);
    send_byte(8'h54);
    send_byte(value[31:24]);
    send_byte(value[23:16]);
    send_byte(value[15:8]);
    send_byte(value[7:0]);
    send_idle(1);
    next_line = 0;
  endtask

  // Send a line packet and leave rx_valid high on its last byte
  task automatic send_line_held(input int pixels);
    send_byte(8'h4C);
    repeat (pixels) send_byte(8'h80);
    next_line++;
  endtask

  task automatic wait_whole_packet(input int packets_before, output bit arrived);
    int limit;
    limit = PACKET_WAIT;
    while (whole_packets == packets_before && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    arrived = whole_packets > packets_before;
  endtask

  // Check the next packet of a window whose closing line ended at closing_cycle
  task automatic expect_packet(input int marks_before, input int packets_before, input longint closing_cycle,
                               input bit die, inout int number, output bit arrived, input string what);
    wait_whole_packet(packets_before, arrived);
    check(arrived, $sformatf("%s: no correction packet", what));
    if (arrived) begin
      check(marks == marks_before + 1, $sformatf("%s: %0d tx_mark pulses, expected 1", what, marks - marks_before));
      check(packet_length == 10, $sformatf("%s: %0d bytes, expected 10", what, packet_length));
      check(valid_cycle - valid_mark_cycle == 1024,
            $sformatf("%s: tx_valid %0d core cycles after tx_mark, expected 1024", what,
                      valid_cycle - valid_mark_cycle));
      check(valid_cycle > closing_cycle && valid_cycle - closing_cycle <= 1100,
            $sformatf("%s: byte 0 %0d core cycles after the closing line, expected at most 1100", what,
                      valid_cycle - closing_cycle));
      check(packet[0][4] == die, $sformatf("%s: byte 0 %02h, die measurement bit %b, expected %b", what, packet[0],
                                           packet[0][4], die));
      check(packet[9] == 8'(number), $sformatf("%s: sequence number %0d, expected %0d", what, packet[9], number));
      number = (packet[9] + 1) % 256;
    end
  endtask

  task automatic check_counts(inout int skipped, inout int closed, input string what);
    logic [31:0] word;
    read_status(word);
    check(word[19:16] == 4'(skipped),
          $sformatf("%s: STATUS %08h, SKIPPED_COUNT %0d, expected %0d", what, word, word[19:16], skipped));
    check(word[15:8] == 8'(closed),
          $sformatf("%s: STATUS %08h, CLOSED_COUNT %0d, expected %0d", what, word, word[15:8], closed));
    skipped = word[19:16];
    closed = word[15:8];
  endtask

  task automatic report_trial(input int failed_before, input string what);
    if (failed == failed_before) begin
      $display("PASS: %s", what);
    end else begin
      $display("FAIL: %s", what);
    end
  endtask

  // Reset and place a window on centre line 10, eight pixels wide
  task automatic start_label_run();
    pulse_reset();
    send_config(8'h00, 16'd10);
    send_config(8'h01, 16'd1);
    send_config(8'h03, 16'd8);
    send_config(8'h10, 16'h0001);
  endtask

  // Close the window with a full line 12 and start the next label's stamp on the given edge after it
  task automatic stamp_after_full_line(input int start_edge);
    string what;
    int failed_before;
    int marks_before;
    int packets_before;
    int number;
    int skipped;
    int closed;
    longint closing_cycle;
    bit arrived;
    what = $sformatf("time stamp on edge %0d after a full closing line", start_edge);
    failed_before = failed;
    number = 0;
    skipped = 0;
    closed = 2;

    start_label_run();
    send_stamp(FIRST_STAMP);
    send_lines(12, SHORT_PIXELS);
    marks_before = marks;
    packets_before = whole_packets;
    send_line_held(2048);
    send_idle(start_edge - 1);
    closing_cycle = last_byte_cycle;
    send_stamp(SECOND_STAMP);
    expect_packet(marks_before, packets_before, closing_cycle, 1'b1, number, arrived, {what, ", window on line 10"});

    // Run the next label from the new stamp
    marks_before = marks;
    packets_before = whole_packets;
    send_lines(13, SHORT_PIXELS);
    closing_cycle = last_byte_cycle;
    expect_packet(marks_before, packets_before, closing_cycle, 1'b1, number, arrived, {what, ", next window"});
    check_counts(skipped, closed, what);
    report_trial(failed_before, what);
  endtask

  // Close the window with a line 12 of its type byte alone; edge 0 sends no stamp after it
  task automatic stamp_after_empty_line(input int start_edge, input bit stamp_before,
                                        inout logic [9:0][7:0] reference);
    string what;
    int failed_before;
    int marks_before;
    int packets_before;
    int number;
    int skipped;
    int closed;
    longint closing_cycle;
    bit arrived;
    string origin;
    origin = "lines from rst_n";
    if (stamp_before) origin = "lines from a time stamp";
    what = $sformatf("time stamp on edge %0d after a line of its type byte, %s", start_edge, origin);
    if (start_edge == 0) what = "line of its type byte without a later time stamp";
    failed_before = failed;
    number = 0;
    skipped = 0;
    closed = 2;

    start_label_run();
    if (stamp_before) send_stamp(FIRST_STAMP);
    send_lines(12, SHORT_PIXELS);
    marks_before = marks;
    packets_before = whole_packets;
    send_line_held(0);
    if (start_edge == 0) begin
      send_idle(1);
      closing_cycle = last_byte_cycle;
      expect_packet(marks_before, packets_before, closing_cycle, stamp_before, number, arrived, what);
      reference = packet;
      report_trial(failed_before, what);
      return;
    end
    send_idle(start_edge - 1);
    closing_cycle = last_byte_cycle;
    send_stamp(SECOND_STAMP);
    expect_packet(marks_before, packets_before, closing_cycle, stamp_before, number, arrived,
                  {what, ", window on line 10"});

    // Compare the filter's output bytes with those of the run without the later stamp
    if (stamp_before && arrived) begin
      check(packet[8:1] == reference[8:1],
            $sformatf({"%s, window on line 10: bytes 1 to 8 %h %h %h %h %h %h %h %h, ",
                       "expected %h %h %h %h %h %h %h %h as without the later time stamp"},
                      what, packet[1], packet[2], packet[3], packet[4], packet[5], packet[6], packet[7], packet[8],
                      reference[1], reference[2], reference[3], reference[4], reference[5], reference[6],
                      reference[7], reference[8]));
    end

    // Run the next label from the new stamp
    marks_before = marks;
    packets_before = whole_packets;
    send_lines(13, SHORT_PIXELS);
    closing_cycle = last_byte_cycle;
    expect_packet(marks_before, packets_before, closing_cycle, 1'b1, number, arrived, {what, ", next window"});
    check_counts(skipped, closed, what);
    report_trial(failed_before, what);
  endtask

  // Move WIN_LINE_START from 2 to 8 with a write that starts on the given edge after line 4
  task automatic write_after_short_line(input int pixels, input int start_edge, inout int number, inout int skipped,
                                        inout int closed);
    string what;
    int failed_before;
    int marks_before;
    int packets_before;
    longint closing_cycle;
    bit arrived;
    what = $sformatf("WIN_LINE_START write on edge %0d after a line of %0d pixels", start_edge, pixels);
    failed_before = failed;

    send_config(8'h00, 16'd2);
    send_stamp(FIRST_STAMP);
    send_lines(4, SHORT_PIXELS);
    marks_before = marks;
    packets_before = whole_packets;
    send_line_held(pixels);
    send_idle(start_edge - 1);
    closing_cycle = last_byte_cycle;
    send_config(8'h00, 16'd8);
    expect_packet(marks_before, packets_before, closing_cycle, 1'b1, number, arrived, {what, ", window on line 2"});

    // Run on to the window on centre line 8
    marks_before = marks;
    packets_before = whole_packets;
    send_lines(6, SHORT_PIXELS);
    closing_cycle = last_byte_cycle;
    expect_packet(marks_before, packets_before, closing_cycle, 1'b0, number, arrived, {what, ", window on line 8"});
    closed = (closed + 2) % 256;
    check_counts(skipped, closed, what);
    report_trial(failed_before, what);
  endtask

  // scan_en against TEST_MODE
  localparam int COPY_BITS = 512;

  // Match every bound probe against the list, so a new gate fails here until it is listed
  task automatic check_gate_census(input string what);
    check(core_gate_census::found.size() == GATES,
          $sformatf("%s: %0d prc_clock_gate instances in the core, expected %0d", what,
                    core_gate_census::found.size(), GATES));
    foreach (core_gate_census::found[probe]) begin
      bit listed;
      listed = 1'b0;
      foreach (gate_name[gate]) begin
        if (core_gate_census::found[probe] == {"core_tb.dut.", gate_name[gate], ".u_census"}) listed = 1'b1;
      end
      check(listed, $sformatf("%s: clock gate %s missing from the list", what, core_gate_census::found[probe]));
    end
  endtask

  // Change scan_en while clk is low, so the next rising edge sees it
  task automatic drive_scan_en(input bit value);
    scan_en_random = 1'b0;
    @(negedge clk);
    scan_en = value;
    @(negedge clk);
  endtask

  task automatic count_pulses(input int cycles, output gate_counts_t counts);
    gate_counts_t start;
    @(negedge clk);
    start = gate_pulses;
    repeat (cycles) @(negedge clk);
    foreach (counts[gate]) counts[gate] = gate_pulses[gate] - start[gate];
  endtask

  task automatic check_closed(input gate_counts_t counts, input string what);
    foreach (counts[gate]) begin
      check(counts[gate] == 0, $sformatf("%s: %s gave %0d pulses", what, gate_name[gate], counts[gate]));
    end
  endtask

  task automatic check_open(input gate_counts_t counts, input int cycles, input string what);
    foreach (counts[gate]) begin
      check(counts[gate] == cycles,
            $sformatf("%s: %s gave %0d pulses in %0d cycles", what, gate_name[gate], counts[gate], cycles));
    end
  endtask

  // Every configuration copy, with the staging fields that reach no port
  function automatic logic [COPY_BITS-1:0] config_copies();
    return COPY_BITS'({dut.u_config.stage_line_start_q, dut.u_config.stage_line_count_q,
                      dut.u_config.stage_pixel_start_q, dut.u_config.stage_pixel_width_q,
                      dut.u_config.stage_threshold_q, dut.u_config.stage_field_q, dut.u_config.stage_enable_q,
                      dut.u_config.stage_filter_reset_q, dut.u_config.stage_flat_fault_q,
                      dut.active_line_start, dut.active_line_count, dut.active_pixel_start,
                      dut.active_pixel_width, dut.active_edge_threshold, dut.u_config.active_field_q,
                      dut.u_config.active_filter_reset_q, dut.u_config.active_flat_fault_q,
                      dut.u_config.closed_field_q, dut.closed_filter_reset, dut.closed_flat_fault});
  endfunction

  // One window from rst_n with writes to every copy, scan_en at 0 or at random
  task automatic scan_en_traffic(input bit toggling, output bit arrived, output logic [9:0][7:0] sent,
                                 output logic [31:0] status_word, output logic [COPY_BITS-1:0] copies,
                                 output gate_counts_t counts);
    gate_counts_t start;
    int packets_before;
    pulse_reset();
    start = gate_pulses;
    scan_en_random = toggling;

    send_config(8'h00, 16'd2);
    send_config(8'h01, 16'd1);
    send_config(8'h03, 16'd8);
    send_config(8'h08, 16'h0ABC);
    send_config(8'h0D, 16'h0200);
    send_config(8'h10, 16'h0007);
    packets_before = whole_packets;
    send_stamp(FIRST_STAMP);
    send_lines(5, SHORT_PIXELS);
    wait_whole_packet(packets_before, arrived);
    sent = packet;

    // Leave the staging copy unlike the active one
    send_config(8'h04, 16'd40);
    send_idle(40);
    drive_scan_en(1'b0);
    foreach (counts[gate]) counts[gate] = gate_pulses[gate] - start[gate];
    copies = config_copies();
    read_status(status_word);
  endtask

  task automatic scan_en_run();
    string what;
    int failed_before;
    logic [31:0] status_word;
    gate_counts_t reference;
    gate_counts_t counts;
    bit arrived[2];
    logic [9:0][7:0] sent[2];
    logic [31:0] status[2];
    logic [COPY_BITS-1:0] copies[2];
    gate_counts_t traffic[2];

    what = "gate list";
    failed_before = failed;
    check_gate_census(what);
    report_trial(failed_before, $sformatf("%s of %0d clock gates", what, GATES));

    // Idle in function, scan_en 0 and then 1
    what = "idle with TEST_MODE 0";
    failed_before = failed;
    pulse_reset();
    read_status(status_word);
    check(status_word[20] == 1'b0, $sformatf("%s: STATUS %08h, TEST_MODE 1 after rst_n", what, status_word));
    count_pulses(GATE_IDLE, reference);
    check_closed(reference, {what, ", scan_en 0"});
    drive_scan_en(1'b1);
    count_pulses(GATE_IDLE, counts);
    check_closed(counts, {what, ", scan_en 1"});
    drive_scan_en(1'b0);
    report_trial(failed_before, $sformatf("%s, no gate pulses in %0d cycles with scan_en 0 or 1", what, GATE_IDLE));

    // The same traffic with scan_en at 0 and at random
    what = "traffic with TEST_MODE 0";
    failed_before = failed;
    scan_en_traffic(1'b0, arrived[0], sent[0], status[0], copies[0], traffic[0]);
    scan_en_traffic(1'b1, arrived[1], sent[1], status[1], copies[1], traffic[1]);
    check(arrived[0] && arrived[1],
          $sformatf("%s: correction packet %b with scan_en 0, %b with scan_en at random", what, arrived[0],
                    arrived[1]));
    check(sent[1] == sent[0],
          $sformatf("%s: packet %h with scan_en at random, %h with scan_en 0", what, sent[1], sent[0]));
    check(status[1] == status[0],
          $sformatf("%s: STATUS %08h with scan_en at random, %08h with scan_en 0", what, status[1], status[0]));
    check(copies[1] == copies[0], $sformatf("%s: configuration copies differ from those with scan_en 0", what));
    foreach (traffic[1][gate]) begin
      check(traffic[1][gate] == traffic[0][gate],
            $sformatf("%s: %s gave %0d pulses with scan_en at random, %0d with scan_en 0", what, gate_name[gate],
                      traffic[1][gate], traffic[0][gate]));
    end
    report_trial(failed_before, {what, ", scan_en at random as at 0"});

    // Test mode through SCAN_SETUP
    what = "TEST_MODE 1";
    failed_before = failed;
    set_test_mode(1'b1);
    read_status(status_word);
    check(status_word[20] == 1'b1, $sformatf("%s: STATUS %08h, TEST_MODE 0 after SCAN_SETUP", what, status_word));
    drive_scan_en(1'b1);
    count_pulses(GATE_OPEN, counts);
    check_open(counts, GATE_OPEN, {what, ", scan_en 1"});
    drive_scan_en(1'b0);
    count_pulses(GATE_IDLE, counts);
    check_closed(counts, {what, ", scan_en 0"});
    report_trial(failed_before,
                 $sformatf("%s, every gate open on every cycle with scan_en 1, closed with scan_en 0", what));

    // Leave test mode, which resets the core
    what = "exit from test mode";
    failed_before = failed;
    set_test_mode(1'b0);
    next_line = 0;
    send_idle(SCAN_IDLE);
    read_status(status_word);
    check(status_word[20] == 1'b0, $sformatf("%s: STATUS %08h, TEST_MODE 1", what, status_word));
    drive_scan_en(1'b1);
    count_pulses(GATE_IDLE, counts);
    check_closed(counts, {what, ", scan_en 1"});
    drive_scan_en(1'b0);
    report_trial(failed_before, {what, ", scan_en blocked again"});
  endtask

  initial begin
    logic [31:0] status_word;
    int marks_before;
    int packets_before;
    int number;
    int skipped;
    int closed;
    logic [9:0][7:0] reference;

    // Hold the assertions off until the reset has acted, because the registers start at random.
    $display("core_tb: start");
    $assertoff;
    repeat (4) @(posedge clk);
    pulse_trst();
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $asserton;
    pulse_reset();

    // FLAT_FAULT against a found line with a flat peak in either family
    $display("core_tb: FLAT_FAULT with found lines and flat peaks");
    run_window(16'h0001, 8'h07, 1'b0, "FLAT_FAULT 0, cross-web flat");
    run_window(16'h0005, 8'h07, 1'b1, "FLAT_FAULT 1, cross-web flat");
    run_window(-1, 8'h0B, 1'b1, "FLAT_FAULT kept, along-web flat");
    run_window(-1, 8'h03, 1'b0, "FLAT_FAULT 1, no flat peak");
    run_window(-1, 8'h02, 1'b1, "FLAT_FAULT 1, cross-web line missing");
    run_window(16'h0003, 8'h0F, 1'b0, "FLAT_FAULT 0 with FILTER_RESET, both flat");
    run_window(16'h0005, 8'h0F, 1'b1, "FLAT_FAULT 1, both flat");
    read_status(status_word);
    check(status_word[23] == 1'b1, $sformatf("STATUS %08h: LAST_FAULT 0 after a flat fault", status_word));

    // A write between the close and byte 0 leaves the window's packet alone
    $display("core_tb: CONTROL written between a close and its packet");
    marks_before = marks;
    packets_before = packets;
    forced_status = 8'h07;
    place_window(-1);
    send_lines(3);
    wait_mark(marks_before, "write after the close");
    send_config(8'h10, 16'h0001);
    check(packets == packets_before, "the CONTROL write ends before byte 0");
    wait_packet(packets_before, "write after the close");
    check_packet(8'h07, 1'b1, "write after the close");
    send_idle(SCAN_IDLE);
    run_window(-1, 8'h07, 1'b0, "the window after the write");
    read_status(status_word);
    check(status_word[23] == 1'b0, $sformatf("STATUS %08h: LAST_FAULT 1 without a fault", status_word));

    // A write while the window is open leaves its packet alone
    $display("core_tb: CONTROL written while a window is open");
    marks_before = marks;
    packets_before = packets;
    forced_status = 8'h0B;
    place_window(16'h0005, 2);
    send_lines(3, 300);
    send_config(8'h10, 16'h0001);
    check(marks == marks_before, "the CONTROL write comes before the close");
    send_lines(1, 300);
    wait_mark(marks_before, "write while open");
    wait_packet(packets_before, "write while open");
    check_packet(8'h0B, 1'b1, "write while open");
    send_idle(SCAN_IDLE);
    run_window(-1, 8'h0B, 1'b0, "the window after the write while open");

    // Byte 0 loaded in test mode takes the found bits alone, with FLAT_FAULT still 1
    $display("core_tb: byte 0 loaded in test mode");
    run_window(16'h0005, 8'h0B, 1'b1, "FLAT_FAULT 1 ahead of test mode");
    marks_before = marks;
    packets_before = packets;
    forced_status = 8'h0F;
    place_window(-1);
    send_lines(3);
    wait_mark(marks_before, "test mode");
    set_test_mode(1'b1);
    check(packets == packets_before, "test mode set before byte 0");
    check(tx_fault == 1'b1, "tx_fault 1 from the packet before");
    wait_packet(packets_before, "test mode");
    check_packet(8'h0F, 1'b0, "byte 0 in test mode");
    repeat (8) @(posedge clk);
    check(tx_fault == 1'b0, "tx_fault stays 0 in test mode");
    read_status(status_word);
    check(status_word[20] == 1'b1, $sformatf("STATUS %08h: TEST_MODE 0 after SCAN_SETUP", status_word));

    // The exit from test mode, rst_n and trst_n
    $display("core_tb: resets");
    set_test_mode(1'b0);
    next_line = 0;
    send_idle(SCAN_IDLE);
    run_window(-1, 8'h07, 1'b0, "after the exit from test mode");
    run_window(16'h0005, 8'h07, 1'b1, "FLAT_FAULT 1 ahead of rst_n");
    pulse_reset();
    run_window(-1, 8'h07, 1'b0, "after rst_n");
    run_window(16'h0005, 8'h07, 1'b1, "FLAT_FAULT 1 ahead of trst_n");
    pulse_trst();
    run_window(-1, 8'h07, 1'b1, "after trst_n");

    // The filter's own status from here on, because the die measurement bit is checked
    release dut.correction_status;

    // A time stamp right after a full line that closes a window
    $display("core_tb: time stamp after a full closing line");
    for (int start_edge = 2; start_edge <= 12; start_edge++) stamp_after_full_line(start_edge);
    stamp_after_full_line(20);

    // A time stamp right after a closing line of its type byte alone
    $display("core_tb: time stamp after a closing line of its type byte");
    for (int start_edge = 2; start_edge <= 12; start_edge++) stamp_after_empty_line(start_edge, 1'b0, reference);
    stamp_after_empty_line(20, 1'b0, reference);
    stamp_after_empty_line(0, 1'b1, reference);
    for (int start_edge = 2; start_edge <= 12; start_edge++) stamp_after_empty_line(start_edge, 1'b1, reference);
    stamp_after_empty_line(20, 1'b1, reference);

    // A WIN_LINE_START write right after a short closing line
    $display("core_tb: WIN_LINE_START written after a short closing line");
    pulse_reset();
    send_config(8'h01, 16'd1);
    number = 0;
    skipped = 0;
    closed = 0;
    for (int pixels = 0; pixels <= 11; pixels++) begin
      for (int start_edge = 2; start_edge <= 13; start_edge++) begin
        write_after_short_line(pixels, start_edge, number, skipped, closed);
      end
    end

    // scan_en in function and in test mode
    $display("core_tb: scan_en qualified by TEST_MODE");
    scan_en_run();

    $display("core_tb: %0d packets, %0d passed, %0d failed", packets, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
