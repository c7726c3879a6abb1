// Bench runs

  localparam int TX_SWEEP_STEPS = 17;
  localparam int BIST_STOPS = 30;
  localparam int BIST_STOP_STEP = 37;
  localparam int RELEASE_STEPS = 30;
  localparam int MBIST_RUN_CYCLES = 20493;
  localparam int MBIST_LIMIT_CYCLES = 50000;
  localparam int POLL_TCK_CYCLES = 7;
  localparam int STOP_AFTER_MARK = 530;
  localparam int SECOND_FALL_FIRST = 1074;
  localparam int SECOND_FALL_LAST = 1075;

  real min_reset_ns = 8.0 * 8.333;
  bit  sweep_done = 1'b0;
  int  faults_seen = 0;

  // power-up with both resets held until the transmit outputs have taken theirs
  //
  // Pulse rst_n twice. A simulator that starts every register at 0 sees no falling edge of the
  // synchronized core reset on the first pulse, so registers on gated clocks that are stopped during
  // reset would keep their start values instead of their reset values.
  task automatic start_chip();
    min_reset_ns = 8.0 * clk_period;
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge tx_clk);

    // judge the outputs only from here, once the reset has acted
    reset_edges = 2;
    reset_window = 1'b1;
    reset_since_sample = 1'b1;
    fault_must_be_zero = 1'b1;
    previous_fault = 1'b0;
    tx_checks_on = 1'b1;

    trst_n = 1'b1;
    jtag_in_reset = 1'b1;
    jtag_instruction_now = IR_IDCODE;
    repeat (12) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    note("resets released");
  endtask

  task automatic pulse_reset(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic set_watchdog(real span_ns);
    watchdog_ns = $realtime + span_ns;
  endtask

  function automatic real case_span_ns();
    return case_rx_cycles * rx_period;
  endfunction

  // play the loaded case file from a reset state and compare every packet
  task automatic play_and_check(string what);
    int received_before;
    int matched_before;
    received_before = packets_received;
    matched_before = packets_matched;
    expected_packets.delete();
    expect_packets(case_packets);
    expect_on = 1'b1;
    play_case();
    wait_packets(received_before + case_expected_total);
    if (packets_matched - matched_before != case_expected_total) begin
      fail($sformatf("%s: %0d of %0d packets matched", what, packets_matched - matched_before,
                     case_expected_total));
    end
    check_expected_done(what);
    note($sformatf("%s: %0d packets compared", what, packets_matched - matched_before));
  endtask

  // compare the STATUS counts with the totals that the case file gives as markers
  task automatic check_case_counts();
    logic [31:0] status;
    read_status(status);
    foreach (markers[i]) begin
      case (markers[i][23:20])
        4'h5: if (status[7:0] != markers[i][7:0]) begin
          fail($sformatf("receive error count %0d, the model counts %0d", status[7:0], markers[i][19:0]));
        end
        4'h6: if (status[19:16] != markers[i][3:0]) begin
          fail($sformatf("skipped window count %0d, the model counts %0d", status[19:16], markers[i][19:0]));
        end
        4'h7: if (status[15:8] != markers[i][7:0]) begin
          fail($sformatf("closed window count %0d, the model counts %0d", status[15:8], markers[i][19:0]));
        end
        default: ;
      endcase
    end
  endtask

  task automatic play_case_file(string name);
    load_case(name);
    set_watchdog(1.5 * case_span_ns() + 100000.0);
    wait_receive_edge(5);
    play_and_check(name);
    check_case_counts();
  endtask

  task automatic run_case_file(string name);
    start_chip();
    play_case_file(name);
  endtask

  task automatic next_case_file(string name);
    pulse_reset(min_reset_ns);
    note($sformatf("rst_n ahead of %s", name));
    play_case_file(name);
  endtask

  // workload figures, all taken at the pins
  //
  // latency_cycles: core cycles from the rx_clk edge that samples the last byte of the window's closing
  // line (line WIN_LINE_START + WIN_LINE_COUNT + 1, found by the receive tracker) to the tx_clk edge at
  // which the drive samples the first byte of its packet.
  // line_rate_hz: complete lines sent back to back (one idle rx_clk cycle between them) over their time,
  // reported only when every packet matched, so the correction path kept up with them.
  // pixels_per_cycle and edges_per_cycle: the receive FIFO and the vote input cannot be seen at the pins.
  // A pixel arrives at most once per core cycle, so a chip that takes one pixel and votes one edge point
  // in every cycle in which one is waiting holds each for one cycle. Any cycle in which it did not would
  // delay the window's close (tx_mark) against the end of its closing line, or overflow the FIFO and
  // change a packet. The bench therefore counts the waiting cycles as one per pixel (or edge point) plus
  // the close delay beyond the shortest one seen in the run, less two cycles for the clock crossing and
  // the tx_div alignment.
  task automatic report_workload_figures();
    longint excess;
    longint edge_points;
    real pixels_per_cycle;
    real edges_per_cycle;
    real line_rate;

    excess = 0;
    foreach (close_delays[i]) begin
      if (close_delays[i] > close_delay_min + 2) excess += close_delays[i] - close_delay_min - 2;
    end
    if (close_delays.size() != packets_received || packets_received == 0) begin
      fail($sformatf("closing line found for %0d of %0d packets", close_delays.size(), packets_received));
    end
    note($sformatf("close delay %0d to %0d core cycles over %0d windows", close_delay_min, close_delay_max,
                   close_delays.size()));

    edge_points = 0;
    foreach (markers[i]) begin
      if (markers[i][23:20] == 4'h2) edge_points += markers[i][19:0];
    end
    if (edge_points == 0) begin
      fail("workload gives no edge point count");
      edge_points = 1;
    end

    pixels_per_cycle = real'(window_pixels) / real'(window_pixels + excess);
    edges_per_cycle = real'(edge_points) / real'(edge_points + excess);
    if (back_to_back_ns > 0.0 && packets_matched == case_expected_total && failures == 0) begin
      line_rate = real'(back_to_back_lines) * 1.0e9 / back_to_back_ns;
    end else begin
      line_rate = 0.0;
      fail("no back-to-back lines processed");
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d core cycles over %0d", latency_max, LATENCY_LIMIT));
    end
    note($sformatf("%0d pixels, %0d edge points, %0d back-to-back lines in %0.1f us", window_pixels,
                   edge_points, back_to_back_lines, back_to_back_ns / 1000.0));

    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE edges_per_cycle %0.4f", edges_per_cycle);
    $display("FIGURE line_rate_hz %0.0f", line_rate);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_workload();
    run_case_file("workload");
    if (case_expected_total == 0) fail("workload expects no packet");
    report_workload_figures();
  endtask

  task automatic check_error_count();
    logic [31:0] status;
    read_status(status);
    if (status[7:0] != track_errors[7:0]) begin
      fail($sformatf("receive error count %0d, the stream holds %0d malformed packets", status[7:0],
                     track_errors));
    end
  endtask

  // configuration sequences, then every kind of malformed packet
  task automatic run_config_window();
    run_case_file("config_window");
    next_case_file("config_rewrite");
    next_case_file("malformed");
    check_error_count();
  endtask

  task automatic run_vote_sequences();
    run_case_file("vote_sequences");
    next_case_file("top_bins");
  endtask

  // STATUS bit 23 is read after every packet, so that it is seen at 1 and at 0
  task automatic run_missing_mark();
    logic [31:0] status;
    int received_before;
    int status_ones;
    bit fault;

    start_chip();
    load_case("missing_mark");
    set_watchdog(1.5 * case_span_ns() + 100000.0);
    foreach (case_packets[i]) begin
      if ((packet_byte(case_packets[i], 0) & 8'h03) != 8'h03) faults_seen++;
    end
    if (faults_seen == 0) fail("missing_mark has no packet with a missing line");
    received_before = packets_received;
    status_ones = 0;
    wait_receive_edge(5);
    fork
      play_and_check("missing_mark");
      begin
        for (int i = 1; i <= case_expected_total; i++) begin
          wait (packets_received >= received_before + i);
          fault = (packet_byte(last_packet, 0) & 8'h03) != 8'h03;
          read_status(status);
          if (status[23] !== fault || tx_fault !== fault) begin
            fail($sformatf("after packet %0d: STATUS tx_fault %b, pin %b, packet status %02h", i, status[23],
                           tx_fault, packet_byte(last_packet, 0)));
          end
          if (status[23]) status_ones++;
        end
      end
    join
    check_case_counts();
    if (status_ones == 0) fail("STATUS never showed tx_fault at 1");
    read_status(status);
    if (status[23] !== ((packet_byte(last_packet, 0) & 8'h03) != 8'h03)) begin
      fail($sformatf("STATUS tx_fault %b, last packet status %02h", status[23], packet_byte(last_packet, 0)));
    end
    if (status[23] !== tx_fault) fail($sformatf("STATUS tx_fault %b, pin %b", status[23], tx_fault));
  endtask

  // the same lines twice, the second time right after rst_n with full line buffers
  task automatic run_stale_lines();
    start_chip();
    load_case("stale_lines");
    set_watchdog(3.0 * case_span_ns() + 200000.0);
    wait_receive_edge(5);
    play_and_check("stale_lines after power-up");
    check_case_counts();
    pulse_reset(min_reset_ns);
    note("rst_n right before the second pass");
    wait_receive_edge(5);
    play_and_check("stale_lines after rst_n");
    check_case_counts();
  endtask

  // BIST through the TAP
  task automatic poll_mbist(output bit done, output bit busy, output longint capture_cycle);
    bit out;
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    capture_cycle = jtag_rise_cycle;
    jtag_step(1'b0, 1'b0, done);
    jtag_step(1'b1, 1'b0, busy);
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [63:0] out;
    logic [8:0] pattern;
    pattern = 9'($urandom);
    jtag_instruction(code);
    jtag_data(9, {55'h0, pattern}, out);
    if (out[8:0] !== {pattern[7:0], 1'b0}) begin
      fail($sformatf("instruction %h: bypass gives %03h for %03h", code, out[8:0], pattern));
    end
  endtask

  // poll MBIST_STATUS until DONE and check the run length
  task automatic wait_mbist_done(longint start_cycle, output longint mbist_cycles);
    longint capture_cycle;
    longint mbist_early;
    longint mbist_late;
    bit done;
    bit busy;

    jtag_select(IR_MBIST_STATUS);
    done = 1'b0;
    capture_cycle = start_cycle;
    while (!done && capture_cycle - start_cycle < 60000) begin
      poll_mbist(done, busy, capture_cycle);
      if (!done && !busy) fail("BUSY low before DONE");
      if ((capture_cycle - start_cycle) % 5000 < 84) begin
        note($sformatf("BIST busy at %0d core cycles", capture_cycle - start_cycle));
      end
    end
    mbist_cycles = capture_cycle - start_cycle;
    if (!done) fail("BIST not done after 60000 core cycles");
    note($sformatf("DONE after %0d core cycles", mbist_cycles));

    // RUN reaches the core through two clk stages (2 to 3 edges after Update-DR) and DONE reaches
    // the TAP through two tck stages (2 to 3 tck periods), and a poll captures once every
    // POLL_TCK_CYCLES periods, so the first capture that shows DONE comes at most six periods late.
    // A March element skipped, repeated or run with one operation too few moves DONE by at least
    // 1,024 core cycles.
    mbist_early = MBIST_RUN_CYCLES + 2 + 2 * $floor(tck_period / clk_period);
    mbist_late = MBIST_RUN_CYCLES + 3 + (3 + POLL_TCK_CYCLES - 1) * $ceil(tck_period / clk_period);
    if (mbist_cycles < mbist_early || mbist_cycles > mbist_late) begin
      fail($sformatf("DONE seen %0d core cycles after RUN, outside %0d to %0d for a run of %0d", mbist_cycles,
                     mbist_early, mbist_late, MBIST_RUN_CYCLES));
    end
    if (mbist_cycles > MBIST_LIMIT_CYCLES) begin
      fail($sformatf("BIST took %0d core cycles, over %0d", mbist_cycles, MBIST_LIMIT_CYCLES));
    end
  endtask

  task automatic run_mbist();
    logic [63:0] out;
    logic [31:0] status;
    logic [15:0] bist;
    longint start_cycle;
    longint capture_cycle;
    longint mbist_cycles;
    bit done;
    bit busy;
    int angles;

    start_chip();
    set_watchdog(2.0e6);

    // TAP identity and bypass
    check_idcode_after_trst();
    jtag_instruction(IR_IDCODE);
    jtag_data(32, 64'hFFFF_FFFF, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h", out[31:0]));
    check_bypass(IR_BYPASS);
    check_bypass(4'h0);
    check_bypass(4'h7);
    check_bypass(4'hC);
    note("IDCODE, BYPASS and IR capture checked");

    read_status(status);
    if (status[21:20] != 2'b00) fail("test mode or BIST set after reset");
    read_mbist_status(bist);
    if (bist[1:0] != 2'b00) fail($sformatf("MBIST_STATUS %05h before any run", bist));

    // start and poll until DONE
    write_register(IR_MBIST_CTRL, 1'b1);
    start_cycle = jtag_update_cycle;
    note("RUN set");
    jtag_select(IR_MBIST_STATUS);
    poll_mbist(done, busy, capture_cycle);
    if (!busy || done) fail($sformatf("first poll: DONE %b BUSY %b", done, busy));
    read_status(status);
    if (!status[21]) fail("STATUS does not show the BIST owning the macros");
    wait_mbist_done(start_cycle, mbist_cycles);

    // result and register length
    read_mbist_status(bist);
    if (bist[1:0] != 2'b01) fail($sformatf("MBIST_STATUS %05h at the end: DONE %b BUSY %b", bist, bist[0], bist[1]));
    if (bist[15:2] != 14'h0) fail($sformatf("MBIST FAIL bits %04h", bist[15:2]));
    measure_angles(angles);
    read_status(status);
    if (status[21]) fail("STATUS shows the BIST owning the macros after DONE");

    $display("FIGURE mbist_cycles %0d", mbist_cycles);

    // abort by the TAP
    write_register(IR_MBIST_CTRL, 1'b0);
    write_register(IR_MBIST_CTRL, 1'b1);
    repeat (3000) @(posedge clk);
    read_mbist_status(bist);
    if (bist[1:0] != 2'b10) fail($sformatf("second run: DONE %b BUSY %b", bist[0], bist[1]));
    write_register(IR_MBIST_CTRL, 1'b0);
    repeat (100) @(posedge clk);
    read_mbist_status(bist);
    if (bist[1:0] != 2'b00) fail($sformatf("after abort: DONE %b BUSY %b", bist[0], bist[1]));
    note("second run aborted through the TAP");

    // the banks must be clear for the next window
    load_case("traffic");
    set_watchdog(1.5 * case_span_ns() + 100000.0);
    play_and_check("traffic after BIST");

    check_clear_behind_interpolation(angles);
  endtask

  realtime mark_rise_time = 0.0;

  always @(posedge tx_mark) mark_rise_time = $realtime;

  // wait for a point given in core cycles after the clk edge at which tx_mark rose
  task automatic wait_after_mark(real cycles, real lead_ns, string what);
    realtime delay;
    delay = mark_rise_time + cycles * clk_period - lead_ns - $realtime;
    if (delay < 0.0) begin
      fail($sformatf("%s comes %0.1f ns too late", what, -delay));
    end else begin
      #(delay);
    end
  endtask

  // BIST stopped while the peak unit interpolates
  //
  // The run starts during the scan of a closed window and is stopped right after it takes the macros,
  // so its clear pass must wait for the interpolation. BANKS_BUSY then falls on clk edge 1,074 or 1,075
  // after tx_mark, and each window samples it once, half a cycle before the first or after the last.
  task automatic check_clear_behind_interpolation(int angles);
    logic [63:0] out;
    logic [15:0] bist;
    real sample_cycles [2];
    bit busy_expected [2];
    int marks_before;
    int received_before;

    sample_cycles = '{real'(SECOND_FALL_FIRST) - 0.5, real'(SECOND_FALL_LAST) + 0.5};
    busy_expected = '{1'b1, 1'b0};
    for (int i = 0; i < 2; i++) begin
      pulse_reset(min_reset_ns);
      set_watchdog(100000.0);
      expect_on = 1'b0;
      jtag_select(IR_MBIST_CTRL);
      marks_before = marks_seen;
      received_before = packets_received;
      send_empty_window();
      wait_mark(marks_before);

      // start during the scan, then stop with an Update-DR that comes five tck periods into the scan
      write_register(IR_MBIST_CTRL, 1'b1);
      wait_after_mark(STOP_AFTER_MARK, 5.0 * tck_period, "BIST stop");
      write_register(IR_MBIST_CTRL, 1'b0);

      // sample STATUS on the first rising tck edge of the scan
      jtag_select(IR_STATUS);
      wait_after_mark(sample_cycles[i], 0.5 * tck_period, "STATUS capture");
      jtag_data(32, 64'h0, out);
      note($sformatf("BANKS_BUSY %b at %0.1f core cycles after tx_mark", out[22], sample_cycles[i]));
      if (out[22] !== busy_expected[i]) begin
        fail($sformatf("BANKS_BUSY %b at %0.1f core cycles after tx_mark, expected its fall at clk edge %0d or %0d",
                       out[22], sample_cycles[i], SECOND_FALL_FIRST, SECOND_FALL_LAST));
      end

      // check the window's packet and the stopped run
      wait (packets_received > received_before);
      if (!empty_window_packet(last_packet, PACKET_BYTES, angles)) begin
        fail($sformatf("empty window packet %s", packet_text(last_packet)));
      end
      read_mbist_status(bist);
      if (bist[1:0] != 2'b00) fail($sformatf("after the stop: DONE %b BUSY %b", bist[0], bist[1]));
    end
  endtask

  // MBIST_STATUS bit of a macro, less 2: pix0 to dir, then bank k
  function automatic int macro_number(string name);
    int bank;
    case (name)
      "pix0": return 0;
      "pix1": return 1;
      "mag0": return 2;
      "mag1": return 3;
      "dir":  return 4;
      default: ;
    endcase
    if ($sscanf(name, "bank%d", bank) == 1 && bank >= 0) return 5 + bank;
    return -1;
  endfunction

  // BIST through the TAP with one macro fault planted by the models' +sram_fault
  task automatic run_mbist_fault();
    logic [31:0] status;
    logic [15:0] bist;
    logic [15:0] expected;
    longint mbist_cycles;
    string name;
    int macro;
    int angles;

    start_chip();
    set_watchdog(1.0e6);
    measure_angles(angles);
    if (!$value$plusargs("sram_fault=%s", name)) name = "";
    macro = macro_number(name);
    if (macro < 0 || macro >= 5 + angles) begin
      fail($sformatf("+sram_fault=%s names no macro of the chip", name));
      return;
    end
    expected = 16'h0000;
    expected[2 + macro] = 1'b1;
    note($sformatf("fault planted in %s, FAIL bit %0d", name, 2 + macro));

    write_register(IR_MBIST_CTRL, 1'b1);
    note("RUN set");
    wait_mbist_done(jtag_update_cycle, mbist_cycles);
    $display("mbist_fault: %s found in %0d core cycles", name, mbist_cycles);

    read_mbist_status(bist);
    note($sformatf("MBIST_STATUS %04h: DONE %b, BUSY %b, FAIL %014b", bist, bist[0], bist[1], bist[15:2]));
    if (bist[1:0] != 2'b01) fail($sformatf("DONE %b BUSY %b at the end", bist[0], bist[1]));
    if (bist[15:2] != expected[15:2]) begin
      fail($sformatf("FAIL bits %014b, expected %s alone (%014b)", bist[15:2], name, expected[15:2]));
    end
    read_status(status);
    if (status[21]) fail("STATUS shows the BIST owning the macros after DONE");
  endtask

  // BIST started in traffic and stopped by trst_n or rst_n across one March element
  task automatic run_bist_traffic();
    logic [15:0] bist;
    longint start_cycle;
    bit stop_by_trst;

    start_chip();
    load_case("traffic");
    set_watchdog(BIST_STOPS * 30000.0 + 2.0 * case_span_ns() + 200000.0);
    expected_packets.delete();
    expect_on = 1'b1;
    sweep_done = 1'b0;
    wait_receive_edge(5);

    fork
      begin
        while (!sweep_done) play_case();
      end
      begin
        wait (track_complete_lines >= 2);
        for (int i = 0; i < BIST_STOPS; i++) begin
          stop_by_trst = (BIST_STOPS - 1 - i) % 2 == 0;

          // End the traffic before the last rst_n stop, so that the trst_n stop after it leaves the
          // line count, configuration and filter as a reset does and only the banks hold BIST data.
          if (i == BIST_STOPS - 2) begin
            sweep_done = 1'b1;
            play_abort = 1'b1;
            wait (!playing);
          end
          write_register(IR_MBIST_CTRL, 1'b1);
          start_cycle = jtag_update_cycle;
          wait (core_cycle >= start_cycle + 4 + i * BIST_STOP_STEP);
          if (stop_by_trst) begin
            pulse_trst(20.0);
          end else begin
            pulse_reset(min_reset_ns);
          end
          repeat (16) @(posedge clk);
          read_mbist_status(bist);
          if (bist[1:0] != 2'b00) begin
            fail($sformatf("stop %0d by %s: DONE %b BUSY %b", i, stop_by_trst ? "trst_n" : "rst_n", bist[0],
                           bist[1]));
          end
          note($sformatf("BIST stopped by %s %0d core cycles after RUN", stop_by_trst ? "trst_n" : "rst_n",
                         4 + i * BIST_STOP_STEP));
        end
      end
    join

    // one window from empty banks
    send_idle(16);
    play_and_check("traffic after the last BIST stop");
  endtask

  // rst_n alone, trst_n alone and both, at their minimum lengths
  task automatic run_resets();
    logic [31:0] status;
    logic [15:0] bist;
    logic [63:0] out;
    logic [7:0] junk [$];
    logic [7:0] probe [$];
    logic [7:0] early [$];
    realtime release_time;
    real since_rise;
    int tx_phase_hits [2];
    bit both;
    longint mark_cycle;

    start_chip();
    load_case("traffic");
    set_watchdog(RELEASE_STEPS * 10000.0 + 3.0 * case_span_ns() + 400000.0);
    junk = '{8'hE5, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    probe = '{8'hE7, 8'h01, 8'h02};
    early = '{8'hE9, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
    tx_phase_hits = '{0, 0};

    // rst_n across the crossing of a received packet, release swept against rx_clk and tx_div
    wait_receive_edge(5);
    for (int i = 0; i < RELEASE_STEPS; i++) begin
      both = i % 3 == 2;
      send_packet(junk);
      #(real'(i));
      rst_n = 1'b0;
      if (both) trst_n = 1'b0;
      #20.0;
      if (both) begin
        trst_n = 1'b1;
        jtag_in_reset = 1'b1;
        jtag_instruction_now = IR_IDCODE;
      end
      #(min_reset_ns - 20.0);
      rst_n = 1'b1;
      release_time = $realtime;
      since_rise = release_time - tx_rise_time - clk_period / 2.0;
      while (since_rise < 0.0) since_rise += 2.0 * clk_period;
      while (since_rise >= 2.0 * clk_period) since_rise -= 2.0 * clk_period;
      tx_phase_hits[since_rise < clk_period ? 0 : 1]++;

      // the first packet the chip may take, or one it must drop whole
      if (i % 5 == 4) begin
        wait_receive_edge(2);
        send_packet(early);
        send_idle(2);
        send_packet(probe);
      end else begin
        wait_receive_edge(5);
        send_packet(probe);
      end
      send_idle(4);
      read_status(status);
      if (status[7:0] != 8'd1) begin
        fail($sformatf("release %0d (%s): error count %0d after one bad packet", i, both ? "both" : "rst_n",
                       status[7:0]));
      end
      if (status[21:20] != 2'b00) fail("test mode or BIST set after rst_n");
    end
    note($sformatf("rst_n released %0d times in the cycle after tx_div rises, %0d times in the cycle before",
                   tx_phase_hits[0], tx_phase_hits[1]));
    if (tx_phase_hits[0] == 0 || tx_phase_hits[1] == 0) fail("release not swept over both tx_div phases");
    note($sformatf("tx_clk phase checked after %0d releases", tx_restarts_checked));
    if (tx_restarts_checked < RELEASE_STEPS) fail("tx_clk phase not checked after every release");

    // rst_n alone with trst_n high and tck stopped clears test mode, keeping the TAP instruction
    write_register(IR_SCAN_SETUP, 1'b1);
    tx_checks_on = 1'b0;
    read_status(status);
    if (!status[20]) fail("TEST_MODE not set through SCAN_SETUP");
    jtag_instruction(IR_BYPASS);
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    @(posedge tx_clk);
    restart_drive();
    reset_edges = 1;
    tx_checks_on = 1'b1;
    #(min_reset_ns);
    rst_n = 1'b1;
    repeat (8) @(posedge tx_clk);
    if (tx_valid || tx_data != 8'h00) fail("tx_valid or tx_data not 0 after rst_n in test mode");
    jtag_data(9, 64'h15A, out);
    if (out[8:0] !== 9'h0B4) fail($sformatf("TAP instruction lost by rst_n: bypass gives %03h", out[8:0]));
    read_status(status);
    if (status[20]) fail("rst_n alone does not clear TEST_MODE");
    note("rst_n alone left test mode");

    // rst_n alone stops a BIST run for good
    write_register(IR_MBIST_CTRL, 1'b1);
    repeat (1500) @(posedge clk);
    read_mbist_status(bist);
    if (bist[1:0] != 2'b10) fail($sformatf("BIST not running: DONE %b BUSY %b", bist[0], bist[1]));
    repeat (37) @(posedge clk);
    #(clk_period * 0.3);
    pulse_reset(min_reset_ns);
    repeat (20) @(posedge clk);
    read_mbist_status(bist);
    if (bist[1:0] != 2'b00) fail($sformatf("after rst_n: DONE %b BUSY %b", bist[0], bist[1]));
    repeat (3000) @(posedge clk);
    read_mbist_status(bist);
    if (bist[1:0] != 2'b00) fail($sformatf("BIST restarts after rst_n: DONE %b BUSY %b", bist[0], bist[1]));
    read_status(status);
    if (status[21]) fail("BIST still owns the macros after rst_n");
    note("rst_n alone stopped the BIST");

    // five tck edges with tms high clear the test set-up as trst_n does
    write_register(IR_SCAN_SETUP, 1'b1);
    tx_checks_on = 1'b0;
    jtag_reset_by_tms();
    repeat (6) @(posedge tx_clk);
    restart_drive();
    fault_must_be_zero = 1'b1;
    tx_checks_on = 1'b1;
    read_status(status);
    if (status[20]) fail("Test-Logic-Reset by tms does not clear TEST_MODE");
    write_register(IR_MBIST_CTRL, 1'b1);
    repeat (1000) @(posedge clk);
    jtag_reset_by_tms();
    repeat (20) @(posedge clk);
    read_mbist_status(bist);
    if (bist[1:0] != 2'b00) fail($sformatf("after Test-Logic-Reset by tms: DONE %b BUSY %b", bist[0], bist[1]));
    note("Test-Logic-Reset by tms left test mode and stopped the BIST");

    // rst_n during the first peak scan, then the traffic from its first byte on the fifth edge
    pulse_reset(min_reset_ns);
    wait_receive_edge(5);
    expect_on = 1'b0;
    fork
      play_case();
      begin
        wait (mark_edges.size() > 0);
        mark_cycle = core_cycle;
        wait (core_cycle >= mark_cycle + 8 + $urandom_range(0, 511));
        play_abort = 1'b1;
        note($sformatf("rst_n %0d core cycles after tx_mark", core_cycle - mark_cycle));
        pulse_reset(min_reset_ns);
      end
    join
    send_idle(1);
    wait_receive_edge(5);

    // trst_n alone in mid-traffic, with the TAP used on its first edge
    fork
      play_and_check("traffic after rst_n in the peak scan, with trst_n");
      begin
        #(case_span_ns() * (0.3 + 0.4 * real'($urandom_range(0, 100)) / 100.0));
        note("trst_n in mid-traffic");
        pulse_trst(20.0);
        check_idcode_after_trst();
        read_status(status);
        if (status[21:20] != 2'b00) fail("test mode or BIST set after trst_n");
      end
    join
  endtask

  // rst_n across one byte of a correction packet
  task automatic send_config(logic [7:0] address, logic [15:0] value);
    logic [7:0] bytes [$];
    bytes = '{8'h43, address, value[15:8], value[7:0]};
    send_packet(bytes);
  endtask

  task automatic send_short_lines(int count);
    logic [7:0] bytes [$];
    bytes = '{8'h4C};
    for (int i = 0; i < 16; i++) bytes.push_back(8'h80);
    repeat (count) send_packet(bytes);
  endtask

  // A window of short lines takes no vote, so its packet is known without the reference model: both
  // peaks flat and not found at angle 0 and bin 0, no die measurement, a zero correction, a skew of
  // -8 (ANGLES - 1) in both families and sequence number 0 after reset.
  function automatic bit empty_window_packet(packet_t packet, int length, int angles);
    logic [7:0] skew;
    skew = 8'(-8 * (angles - 1));
    for (int b = 0; b < length && b < PACKET_BYTES; b++) begin
      case (b)
        0:       if (packet_byte(packet, b) != 8'h0C) return 1'b0;
        7, 8:    if (packet_byte(packet, b) != skew) return 1'b0;
        default: if (packet_byte(packet, b) != 8'h00) return 1'b0;
      endcase
    end
    return 1'b1;
  endfunction

  // Wait out the bank clear after the release, which would skip the window, and keep the
  // configuration writes well ahead of the window open.
  task automatic send_empty_window();
    wait_receive_edge(5);
    send_idle(600);
    send_config(8'h00, 16'd2);
    send_config(8'h01, 16'd1);
    send_idle(100);
    send_short_lines(5);
  endtask

  task automatic wait_mark(int marks_before);
    longint limit;
    logic [31:0] status;
    limit = core_cycle + 4000;
    while (marks_seen == marks_before && core_cycle < limit) @(posedge clk);
    if (marks_seen == marks_before) begin
      fail("no window close after the lines");
      read_status(status);
      finish_run();
    end
  endtask

  task automatic run_tx_reset_sweep();
    int marks_before;
    int received_before;
    int angles;
    start_chip();
    set_watchdog((TX_SWEEP_STEPS + 2) * 20000.0 + 100000.0);
    expect_on = 1'b0;
    measure_angles(angles);

    for (int step = 0; step <= TX_SWEEP_STEPS; step++) begin
      marks_before = marks_seen;
      send_empty_window();
      wait_mark(marks_before);
      received_before = packets_received;
      if (step == TX_SWEEP_STEPS) begin
        wait (packets_received > received_before);
        if (!empty_window_packet(last_packet, PACKET_BYTES, angles)) begin
          fail($sformatf("empty window packet %s", packet_text(last_packet)));
        end
        note("last packet sent whole");
      end else begin
        repeat (MARK_TO_VALID + 2) @(posedge tx_clk);
        #(real'(step));
        pulse_reset(min_reset_ns);
        repeat (4) @(posedge tx_clk);
        if (packets_received != received_before) fail("a whole packet was accepted across rst_n");
        if (last_cut_length < 2 || last_cut_length > 4) begin
          fail($sformatf("rst_n %0d ns into byte 2 leaves a packet of %0d bytes", step, last_cut_length));
        end
        if (!empty_window_packet(last_cut_packet, last_cut_length, angles)) begin
          fail($sformatf("cut packet %s", packet_text(last_cut_packet)));
        end
        note($sformatf("rst_n %0d ns after byte 2 is sampled: %0d bytes sent", step, last_cut_length));
      end
    end
  endtask

  // leaving test mode by SCAN_SETUP, trst_n and rst_n, each followed by one window
  task automatic scan_traffic();
    clk_period = 40.0;
    scan_en = 1'b1;
    repeat (200) begin
      @(negedge clk);
      rx_data = 8'($urandom);
      rx_valid = 1'($urandom);
    end
    scan_en = 1'b0;
    clk_period = min_reset_ns / 8.0;
    repeat (4) begin
      @(negedge clk);
      rx_data = 8'($urandom);
      rx_valid = 1'($urandom);
    end
    scan_en = 1'b1;
    clk_period = 40.0;
    repeat (50) begin
      @(negedge clk);
      rx_data = 8'($urandom);
      rx_valid = 1'($urandom);
    end
    @(negedge clk);
    scan_en = 1'b0;
    rx_data = 8'h00;
    rx_valid = 1'b0;
    clk_period = min_reset_ns / 8.0;
  endtask

  // A SCAN_SETUP exit must reset every domain as rst_n does. The counts are read while the link is
  // idle, and nothing may leave the transmit pins until the first window after the exit closes.
  task automatic check_scan_setup_exit();
    logic [31:0] status;
    int marks_before;
    int received_before;
    int cut_before;

    read_status(status);
    if (status[7:0] != 8'd0 || status[15:8] != 8'd0 || status[19:16] != 4'd0 || status[21:20] != 2'b00 ||
        status[23]) begin
      fail($sformatf("STATUS %08h after the SCAN_SETUP exit: errors %0d, windows %0d, skipped %0d, fault %b",
                     status, status[7:0], status[15:8], status[19:16], status[23]));
    end

    marks_before = marks_seen;
    received_before = packets_received;
    cut_before = packets_cut;
    close_line_cycles.delete();
    fork
      play_and_check("traffic after leaving test mode by SCAN_SETUP");
      begin
        wait (close_line_cycles.size() > 0 || marks_seen != marks_before);
        if (marks_seen != marks_before || packets_received != received_before || packets_cut != cut_before) begin
          fail("tx_mark or a packet before the first window after the SCAN_SETUP exit closed");
        end else begin
          note("no tx_mark or packet before the first window closed");
        end
      end
    join
  endtask

  task automatic run_test_mode_exit();
    logic [31:0] status;
    string exits [3];
    int marks_before;
    exits = '{"SCAN_SETUP", "trst_n", "rst_n"};

    start_chip();
    load_case("traffic");
    set_watchdog(4.0 * (1.5 * case_span_ns() + 100000.0));

    for (int i = 0; i < 3; i++) begin
      // enter test mode with a window closed and its packet still to come
      if (i == 0) begin
        wait_receive_edge(5);
        expect_on = 1'b0;
        marks_before = marks_seen;
        fork
          play_case();
          begin
            wait (marks_seen > marks_before);
            play_abort = 1'b1;
          end
        join
        note("window closed, entering test mode before its packet");
      end

      // Stop the transmit checks first, because from the Update-DR that sets TEST_MODE the transmit
      // pads carry the scan outputs.
      tx_checks_on = 1'b0;
      write_register(IR_SCAN_SETUP, 1'b1);
      read_status(status);
      if (!status[20]) fail("TEST_MODE not set through SCAN_SETUP");
      scan_traffic();
      note($sformatf("scan data shifted, leaving test mode by %s", exits[i]));

      case (i)
        0: write_register(IR_SCAN_SETUP, 1'b0);
        1: pulse_trst(20.0);
        default: pulse_reset(min_reset_ns);
      endcase
      repeat (6) @(posedge tx_clk);
      restart_drive();
      reset_tracker();
      fault_must_be_zero = 1'b1;
      tx_checks_on = 1'b1;
      if (tx_valid || tx_data != 8'h00 || tx_fault || tx_mark) fail("tx outputs not 0 after test mode");
      if (i == 0) begin
        check_scan_setup_exit();
      end else begin
        read_status(status);
        if (status[20]) fail($sformatf("TEST_MODE still set after %s", exits[i]));
        play_and_check($sformatf("traffic after leaving test mode by %s", exits[i]));
      end
    end
  endtask
