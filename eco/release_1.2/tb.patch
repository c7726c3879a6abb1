diff -ruN a/tb/prc_tb.sv b/tb/prc_tb.sv
--- a/tb/prc_tb.sv	2026-12-25 11:50:15.123331605 +0000
+++ b/tb/prc_tb.sv	2026-12-25 11:50:30.393657168 +0000
@@ -109,10 +109,12 @@
   `include "prc_tb_transmit.svh"
   `include "prc_tb_jtag.svh"
   `include "prc_tb_runs.svh"
+  `include "prc_tb_revision.svh"
 
   // run selection
   initial begin
     real period_argument;
+    string then_name;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_folder));
@@ -134,9 +136,16 @@
       "stale_lines":    run_stale_lines();
       "test_mode_exit": run_test_mode_exit();
       "mbist_fault":    run_mbist_fault();
+      "flat_fault":     run_flat_fault();
+      "control_timing": run_control_timing();
+      "reset_in_packet": run_reset_in_packet();
+      "idcode_version": run_idcode_version();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // release 1.2 sequences after the run's own
+    if ($value$plusargs("then=%s", then_name)) run_then(then_name);
+
     finish_run();
   end
 
diff -ruN a/tb/prc_tb_jtag.svh b/tb/prc_tb_jtag.svh
--- a/tb/prc_tb_jtag.svh	2026-12-25 11:50:15.123366831 +0000
+++ b/tb/prc_tb_jtag.svh	2026-12-25 11:50:15.151664062 +0000
@@ -6,7 +6,8 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
   localparam logic [3:0] IR_STATUS = 4'h5;
   localparam logic [3:0] IR_BYPASS = 4'hF;
-  localparam logic [31:0] IDCODE_VALUE = 32'h15052001;
+  // Release 1.2 reads VERSION 2 (Portolan-PRC interface, Release 1.2); release 1.1 read 32'h15052001.
+  localparam logic [31:0] IDCODE_VALUE = 32'h25052001;
   localparam int MBIST_STATUS_BITS = 16;
 
   logic [3:0] jtag_instruction_now = IR_IDCODE;
diff -ruN a/tb/prc_tb_receive.svh b/tb/prc_tb_receive.svh
--- a/tb/prc_tb_receive.svh	2026-12-25 11:50:15.123405564 +0000
+++ b/tb/prc_tb_receive.svh	2026-12-25 11:50:15.151919190 +0000
@@ -19,6 +19,10 @@
   logic [31:0] noise_state = 32'h0;
   int          markers [$];
 
+  // FLAT_FAULT of each window whose packet is still to come, and the model's tx_fault for it
+  bit          packet_flat_faults [$];
+  bit          model_faults [$];
+
   // load a case file and check its structure
   task automatic load_case(string name);
     string path;
@@ -161,6 +165,10 @@
         8'h10: index += PACKET_BYTES;
         8'h11: begin
           markers.push_back(word[23:0]);
+          if (word[23:20] == 4'h8) begin
+            packet_flat_faults.push_back(word[1]);
+            model_faults.push_back(word[0]);
+          end
         end
         default: ;
       endcase
diff -ruN a/tb/prc_tb_revision.svh b/tb/prc_tb_revision.svh
--- a/tb/prc_tb_revision.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/prc_tb_revision.svh	2026-12-25 11:50:38.105350049 +0000
@@ -0,0 +1,573 @@
+// Release 1.2 runs: FLAT_FAULT and IDCODE version 2
+
+  localparam int SCAN_IDLE = 600;
+  localparam int WRITE_SHIFTS = 5;
+  localparam int WRITE_GAPS = 7;
+  localparam int PACKET_WAIT_CYCLES = 4000;
+  // a first centre line 520 receive cycles after a close, when the banks are free again
+  localparam int NEXT_OPEN_CYCLES = 624;
+
+  int  revision_angles = 7;
+  int  next_line = 0;
+  int  closed_windows = 0;
+  int  first_byte_edge = 0;
+  int  short_lines = 0;
+  bit  previous_rx_valid = 1'b0;
+
+  // receive edge, counted from the release of rst_n, on which each packet's first byte is sampled
+  always @(posedge rx_clk) begin
+    if (rx_valid && !previous_rx_valid) first_byte_edge = rx_edges_after_release + 1;
+    previous_rx_valid = rx_valid;
+  end
+
+  // Return the bench to its power-up state, so that a sequence can follow another run. The
+  // transmit checks stay off until start_chip has reset the outputs, as at time 0.
+  task automatic restart_bench();
+    tx_checks_on = 1'b0;
+    expect_on = 1'b0;
+    expected_packets.delete();
+    packet_flat_faults.delete();
+    model_faults.delete();
+    fault_reset_exempt = 1'b0;
+    play_abort = 1'b0;
+    scan_en = 1'b0;
+    rx_valid = 1'b0;
+    rx_data = 8'h00;
+    restart_drive();
+    close_line_cycles.delete();
+  endtask
+
+  // Run release 1.2 sequences after the run's own, each from a fresh start of the chip. The errors
+  // of each sequence carry its name.
+  task automatic run_then(string name);
+    string host;
+    string sequences [$];
+    host = test_name;
+    if (name == "revision") begin
+      sequences = '{"flat_fault", "control_timing", "reset_in_packet", "idcode_version"};
+    end else begin
+      sequences = '{name};
+    end
+    foreach (sequences[i]) begin
+      test_name = sequences[i];
+      note($sformatf("after %s, %0d errors so far", host, failures));
+      restart_bench();
+      case (test_name)
+        "flat_fault":      run_flat_fault();
+        "control_timing":  run_control_timing();
+        "reset_in_packet": run_reset_in_packet();
+        "idcode_version":  run_idcode_version();
+        default:           fail($sformatf("unknown sequence %s after %s", test_name, host));
+      endcase
+    end
+    test_name = host;
+  endtask
+
+  // A window of short lines takes no vote: both peaks flat and not found, a zero correction and the
+  // skew of angle 0 in both families.
+  function automatic packet_t empty_packet(logic [7:0] status, int number);
+    logic [7:0] skew;
+    skew = 8'(-16 * ((revision_angles - 1) / 2));
+    return {status, 32'h0, 16'h0, skew, skew, 8'(number)};
+  endfunction
+
+  task automatic send_lines(int count, int pixels = 100);
+    logic [7:0] bytes [$];
+    bytes = '{8'h4C};
+    for (int i = 0; i < pixels; i++) bytes.push_back(8'h80);
+    repeat (count) begin
+      send_packet(bytes);
+      next_line++;
+      if (pixels != PIXELS) short_lines++;
+    end
+  endtask
+
+  task automatic send_time_stamp(logic [31:0] value);
+    logic [7:0] bytes [$];
+    bytes = '{8'h54, value[31:24], value[23:16], value[15:8], value[7:0]};
+    send_packet(bytes);
+    next_line = 0;
+  endtask
+
+  // Place a window on centre lines next_line onwards, well ahead of its open
+  task automatic place_window(int count);
+    send_config(8'h00, 16'(next_line));
+    send_config(8'h01, 16'(count));
+    send_idle(80);
+  endtask
+
+  // Expect the next window's packet and the FLAT_FAULT that the window opens with
+  task automatic expect_empty(logic [7:0] status, bit flat_fault);
+    expected_packets.push_back(empty_packet(status, closed_windows));
+    packet_flat_faults.push_back(flat_fault);
+    closed_windows++;
+  endtask
+
+  task automatic wait_packet(int total, string what);
+    longint limit;
+    limit = core_cycle + PACKET_WAIT_CYCLES;
+    while (packets_received < total && core_cycle < limit) @(posedge clk);
+    if (packets_received < total) begin
+      fail($sformatf("%s: no packet", what));
+      finish_run();
+    end
+  endtask
+
+  task automatic wait_expected(string what);
+    wait_packet(packets_received + expected_packets.size(), what);
+    check_expected_done(what);
+  endtask
+
+  task automatic check_status_fault(bit expected, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[23] !== expected || tx_fault !== expected) begin
+      fail($sformatf("%s: LAST_FAULT %b, tx_fault %b, expected %b", what, status[23], tx_fault, expected));
+    end
+  endtask
+
+  task automatic start_revision_run(real span_ns);
+    start_chip();
+    set_watchdog(span_ns);
+    measure_angles(revision_angles);
+    expected_packets.delete();
+    expect_on = 1'b1;
+    next_line = 0;
+    closed_windows = 0;
+    short_lines = 0;
+    wait_receive_edge(5);
+    send_idle(SCAN_IDLE);
+  endtask
+
+  // FLAT_FAULT 0 and 1 with flat peaks in one family, in both and in neither
+  //
+  // The model gives each packet with its tx_fault and its window's FLAT_FAULT, and STATUS bit 23 is
+  // read after every packet.
+  task automatic run_flat_fault();
+    logic [31:0] status;
+    int received_before;
+    int kinds [4];
+
+    start_chip();
+    load_case("flat_fault");
+    set_watchdog(1.5 * case_span_ns() + 200000.0);
+    received_before = packets_received;
+    kinds = '{0, 0, 0, 0};
+    wait_receive_edge(5);
+    fork
+      play_and_check("flat_fault");
+      begin
+        for (int i = 1; i <= case_expected_total; i++) begin
+          wait (packets_received >= received_before + i);
+          note($sformatf("packet %0d: status %02h, FLAT_FAULT %b, tx_fault %b", i, packet_byte(last_packet, 0),
+                         last_flat_fault, tx_fault));
+          check_status_fault(last_fault_expected, $sformatf("after packet %0d", i));
+          if (packet_byte(last_packet, 0) & 8'h0C) begin
+            kinds[{last_flat_fault, 1'b1}]++;
+          end else begin
+            kinds[{last_flat_fault, 1'b0}]++;
+          end
+        end
+      end
+    join
+    check_case_counts();
+
+    // every pairing of FLAT_FAULT and a flat peak must have been sent
+    note($sformatf("packets by FLAT_FAULT and flat peak: 0 0 %0d, 0 1 %0d, 1 0 %0d, 1 1 %0d", kinds[0], kinds[1],
+                   kinds[2], kinds[3]));
+    foreach (kinds[i]) begin
+      if (kinds[i] == 0) fail($sformatf("no packet with FLAT_FAULT %b and flat %b", i[1], i[0]));
+    end
+  endtask
+
+  // CONTROL written between a close and its packet, while a window is open, in the cycle of an open and
+  // before an abort
+  //
+  // FILTER_RESET goes with FLAT_FAULT in every write, so that byte 0 bit 5 shows which window took the
+  // write. Each write is followed by a second window that opens without one.
+  task automatic run_control_timing();
+    logic [31:0] status;
+    int marks_before;
+    int received_before;
+    int gaps [WRITE_GAPS];
+    bit took_here [WRITE_SHIFTS][WRITE_GAPS];
+    bit here;
+    bit later;
+    bit flat_fault;
+    bit opening_sent;
+    int after_count;
+    packet_t first;
+    packet_t second;
+
+    start_revision_run(4.0e6);
+
+    // between a close and its packet
+    note("CONTROL written between a window close and its packet");
+    marks_before = marks_seen;
+    received_before = packets_received;
+    place_window(1);
+    expect_empty(8'h0C, 1'b0);
+    send_lines(3);
+    wait_mark(marks_before);
+    send_config(8'h10, 16'h0007);
+    if (packets_received != received_before || tx_bytes != 0) fail("the packet came before the CONTROL write");
+    send_idle(SCAN_IDLE);
+    place_window(1);
+    expect_empty(8'h2C, 1'b1);
+    send_lines(3);
+    send_idle(SCAN_IDLE);
+
+    // between a close and its packet, with the next window open before byte 0 and closing after it
+    note("CONTROL written between a close and its packet, the next window open at byte 0");
+    marks_before = marks_seen;
+    place_window(1);
+    expect_empty(8'h0C, 1'b1);
+    send_lines(3);
+    wait_mark(marks_before);
+    send_config(8'h10, 16'h0003);
+    place_window(2);
+    expect_empty(8'h2C, 1'b0);
+    send_lines(2, 10);
+    opening_sent = 1'b0;
+    fork
+      begin
+        wait_after_mark(real'(NEXT_OPEN_CYCLES), rx_period, "the next window's first centre line");
+        opening_sent = 1'b1;
+        send_lines(2, 300);
+      end
+      begin
+        wait (tx_bytes > 0);
+        if (!opening_sent || marks_seen != marks_before + 1) fail("the next window was not open at byte 0");
+      end
+    join
+    send_idle(SCAN_IDLE);
+
+    // while a window is open, after its first centre line has started
+    note("CONTROL written while a window is open");
+    marks_before = marks_seen;
+    send_config(8'h10, 16'h0005);
+    place_window(2);
+    expect_empty(8'h0C, 1'b1);
+    send_lines(3, 300);
+    send_config(8'h10, 16'h0003);
+    if (marks_seen != marks_before) fail("the window closed before the CONTROL write");
+    send_lines(1, 300);
+    send_idle(SCAN_IDLE);
+    place_window(1);
+    expect_empty(8'h2C, 1'b0);
+    send_lines(3);
+    send_idle(SCAN_IDLE);
+    wait_expected("writes after a close and while open");
+
+    // Move the write towards the open of its window, one receive edge at a time, from five phases of
+    // rx_clk against clk. A write that the open takes shows bit 5 in that window, one in the open's
+    // cycle or later in the next window, and none may show it in both or neither. Within 64 core
+    // cycles of the open either is allowed, further ahead only the first.
+    note("CONTROL written just before the line that opens a window");
+    expect_on = 1'b0;
+    gaps = '{70, 6, 5, 4, 3, 2, 1};
+    after_count = 0;
+    for (int shift = 0; shift < WRITE_SHIFTS; shift++) begin
+      for (int index = 0; index < WRITE_GAPS; index++) begin
+        flat_fault = (shift + index) % 2 == 1;
+        received_before = packets_received;
+        place_window(1);
+        send_lines(2);
+        send_idle(shift + 1);
+        send_config(8'h10, {13'h0, flat_fault, 2'b11});
+        send_idle(gaps[index] - 1);
+        send_lines(1);
+        send_idle(SCAN_IDLE);
+        place_window(1);
+        send_lines(3);
+        wait_packet(received_before + 1, "the window with the write");
+        first = last_packet;
+        wait_packet(received_before + 2, "the window after it");
+        second = last_packet;
+        send_idle(SCAN_IDLE);
+
+        here = packet_byte(first, 0)[5];
+        later = packet_byte(second, 0)[5];
+        took_here[shift][index] = here;
+        if (first !== empty_packet(here ? 8'h2C : 8'h0C, closed_windows) ||
+            second !== empty_packet(later ? 8'h2C : 8'h0C, closed_windows + 1)) begin
+          fail($sformatf("gap %0d, shift %0d: packets %s and %s", gaps[index], shift, packet_text(first),
+                         packet_text(second)));
+        end
+        if (here == later) begin
+          fail($sformatf("gap %0d, shift %0d: FILTER_RESET shown %s", gaps[index], shift,
+                         here ? "by both windows" : "by neither window"));
+        end
+        if (!here) after_count++;
+        closed_windows += 2;
+      end
+    end
+
+    // the window that took each write
+    for (int shift = 0; shift < WRITE_SHIFTS; shift++) begin
+      string pattern;
+      pattern = "";
+      for (int index = 0; index < WRITE_GAPS; index++) begin
+        pattern = {pattern, took_here[shift][index] ? "T" : "n"};
+      end
+      note($sformatf("shift %0d, gaps 70 6 5 4 3 2 1: %s (T this window, n the window after)", shift, pattern));
+      if (!took_here[shift][0]) fail($sformatf("shift %0d: a write 70 edges ahead of the line missed its window", shift));
+    end
+    note($sformatf("%0d of %0d writes took effect at the window after", after_count, WRITE_SHIFTS * WRITE_GAPS));
+
+    // A write while a window is open stays staged through the abort that ends that window, and the
+    // next window to open takes it. The time stamp makes that window's die measurement valid, with
+    // a zero difference to DIE_REF.
+    note("CONTROL written while a window is open, then a time stamp aborts it");
+    expect_on = 1'b1;
+    received_before = packets_received;
+    marks_before = marks_seen;
+    send_config(8'h10, 16'h0001);
+    place_window(3);
+    send_lines(3, 300);
+    send_config(8'h10, 16'h0007);
+    send_time_stamp(32'h0);
+    send_idle(SCAN_IDLE);
+    place_window(1);
+    expect_empty(8'h3C, 1'b1);
+    send_lines(3);
+    send_idle(SCAN_IDLE);
+
+    // FILTER_RESET staged before the open is taken, and cleared, by that open even though a time
+    // stamp aborts the window. FLAT_FAULT does not clear itself.
+    note("CONTROL written before a window opens, then a time stamp aborts it");
+    send_config(8'h10, 16'h0003);
+    place_window(3);
+    send_lines(3, 300);
+    send_time_stamp(32'h0);
+    send_idle(SCAN_IDLE);
+    place_window(1);
+    expect_empty(8'h1C, 1'b0);
+    send_lines(3);
+    wait_expected("windows after the aborts");
+    if (marks_seen != marks_before + 2) fail($sformatf("%0d windows closed, expected 2", marks_seen - marks_before));
+
+    // counts: every window closed, the two aborts skipped, each short line a receive error
+    read_status(status);
+    if (status[15:8] != 8'(closed_windows) || status[19:16] != 4'd2 ||
+        status[7:0] != 8'(short_lines > 255 ? 255 : short_lines)) begin
+      fail($sformatf("STATUS %08h: expected %0d windows closed, 2 aborted and %0d short lines", status,
+                     closed_windows, short_lines));
+    end
+    check_status_fault(1'b1, "after the last window");
+  endtask
+
+  // rst_n, trst_n and the exit from test mode, each alone in the middle of a correction packet
+  //
+  // Each packet comes from a window that opened with FLAT_FAULT 1, and FILTER_RESET is staged after
+  // its close, so that the next window shows whether the reset kept the staging copy. FLAT_FAULT itself
+  // gives no other sign at the pins, because the windows are empty.
+  task automatic run_reset_in_packet();
+    logic [31:0] status;
+    logic [63:0] out;
+    int marks_before;
+    int received_before;
+    int cut_before;
+    realtime update_time;
+
+    start_revision_run(2.0e6);
+
+    // rst_n in the packet, then a configuration write on the fifth receive edge after the release
+    note("rst_n in the middle of a correction packet");
+    marks_before = marks_seen;
+    received_before = packets_received;
+    cut_before = packets_cut;
+    send_config(8'h10, 16'h0005);
+    place_window(1);
+    packet_flat_faults.push_back(1'b1);
+    send_lines(3);
+    wait_mark(marks_before);
+    send_config(8'h10, 16'h0007);
+    repeat (MARK_TO_VALID + 2) @(posedge tx_clk);
+    #(clk_period);
+    if (tx_bytes == 0 || tx_bytes >= PACKET_BYTES) fail($sformatf("rst_n at byte %0d, not inside the packet", tx_bytes));
+    pulse_reset(min_reset_ns);
+    closed_windows = 0;
+    next_line = 0;
+    wait (rst_n === 1'b1 && rx_edges_after_release >= 3);
+    send_config(8'h00, 16'd0);
+    if (first_byte_edge != 5) fail($sformatf("first write sampled on edge %0d after rst_n rises", first_byte_edge));
+    if (packets_cut != cut_before + 1 || packets_received != received_before) begin
+      fail("the packet was not cut by rst_n");
+    end
+    send_config(8'h01, 16'd1);
+    read_status(status);
+    if (status[23] || tx_fault) fail("LAST_FAULT or tx_fault not 0 after rst_n");
+    if (status[15:0] != 16'h0) fail($sformatf("STATUS %08h after rst_n", status));
+    send_idle(SCAN_IDLE);
+    expect_empty(8'h0C, 1'b0);
+    send_lines(3);
+    send_idle(SCAN_IDLE);
+    wait_packet(received_before + 1, "window after rst_n");
+    check_status_fault(1'b1, "after the window after rst_n");
+
+    // trst_n in the packet, with a configuration write across it that places the next window, and
+    // the TAP used on its first edge
+    note("trst_n in the middle of a correction packet");
+    marks_before = marks_seen;
+    received_before = packets_received;
+    send_config(8'h10, 16'h0005);
+    place_window(1);
+    expect_empty(8'h0C, 1'b1);
+    send_lines(3);
+    wait_mark(marks_before);
+    send_config(8'h10, 16'h0007);
+    repeat (MARK_TO_VALID + 2) @(posedge tx_clk);
+    fork
+      send_config(8'h00, 16'(next_line));
+      begin
+        #15.0;
+        if (tx_bytes == 0 || tx_bytes >= PACKET_BYTES) fail($sformatf("trst_n at byte %0d, not inside the packet", tx_bytes));
+        pulse_trst(20.0);
+        check_idcode_after_trst();
+      end
+    join
+    wait_packet(received_before + 1, "packet across trst_n");
+    check_status_fault(1'b1, "after the packet across trst_n");
+    send_idle(80);
+    expect_empty(8'h2C, 1'b1);
+    send_lines(3);
+    send_idle(SCAN_IDLE);
+    wait_packet(received_before + 2, "window after trst_n");
+    check_expected_done("packets across and after trst_n");
+
+    // The exit from test mode comes where the packet's byte 3 would be. A write that disables the
+    // windows, sampled from the second receive edge after the falling tck edge that clears TEST_MODE,
+    // must be dropped. The first write that must be taken comes 600 core cycles after that edge, where
+    // the scan test sequence declares the chip ready for traffic. The transmit pads carry scan
+    // outputs in test mode, so their checks pause.
+    note("exit from test mode in the middle of a correction packet");
+    marks_before = marks_seen;
+    received_before = packets_received;
+    send_config(8'h10, 16'h0005);
+    place_window(1);
+    send_lines(3);
+    wait_mark(marks_before);
+    send_config(8'h10, 16'h0007);
+    tx_checks_on = 1'b0;
+    write_register(IR_SCAN_SETUP, 1'b1);
+    wait_after_mark(real'(2 * MARK_TO_VALID + 6), 4.0 * tck_period, "SCAN_SETUP exit");
+    update_time = $realtime + 4.0 * tck_period;
+    fork
+      jtag_data(1, 64'h0, out);
+      begin
+        wait ($realtime >= update_time);
+        send_config(8'h10, 16'h0000);
+      end
+    join
+    if (out[0] !== 1'b1) fail("TEST_MODE not set through SCAN_SETUP");
+    repeat (6) @(posedge tx_clk);
+    restart_drive();
+    reset_tracker();
+    fault_must_be_zero = 1'b1;
+    tx_checks_on = 1'b1;
+    closed_windows = 0;
+    next_line = 0;
+    if (tx_valid || tx_data != 8'h00 || tx_fault || tx_mark) fail("tx outputs not 0 after the exit from test mode");
+    wait ($realtime >= update_time + SCAN_IDLE * clk_period);
+    send_config(8'h00, 16'd0);
+    send_config(8'h01, 16'd1);
+    read_status(status);
+    if (status[23] || status[20] || status[15:0] != 16'h0) fail($sformatf("STATUS %08h after the exit from test mode", status));
+    send_idle(SCAN_IDLE);
+    expect_empty(8'h0C, 1'b0);
+    send_lines(3);
+    send_idle(SCAN_IDLE);
+    wait_packet(received_before + 1, "window after the exit from test mode");
+    check_expected_done("window after the exit from test mode");
+    check_status_fault(1'b1, "after the window after the exit from test mode");
+  endtask
+
+  // IDCODE version 2 after trst_n, after Test-Logic-Reset and through an instruction load, and the
+  // capture of every other instruction
+  task automatic check_idcode(logic [63:0] out, string what);
+    if (out[31:0] !== IDCODE_VALUE) begin
+      fail($sformatf("%s: IDCODE %08h (VERSION %h, PART %04h, MANUFACTURER %03h, bit 0 %b), expected %08h", what,
+                     out[31:0], out[31:28], out[27:12], out[11:1], out[0], IDCODE_VALUE));
+    end
+  endtask
+
+  task automatic run_idcode_version();
+    logic [63:0] out;
+    logic [63:0] pattern;
+    logic [31:0] status;
+    logic [15:0] bist;
+    bit data_out;
+    int angles;
+
+    start_chip();
+    set_watchdog(1.0e6);
+
+    // first scan after trst_n, with no instruction load
+    jtag_data(64, 64'h0, out);
+    check_idcode(out, "first scan after trst_n");
+    if (out[63:32] !== 32'h0) fail($sformatf("IDCODE is not 32 bits: %016h", out));
+
+    // after Test-Logic-Reset by tms, and the bits shifted in come out after 32 bits
+    jtag_reset_by_tms();
+    pattern = {$urandom, $urandom};
+    jtag_data(64, pattern, out);
+    check_idcode(out, "after Test-Logic-Reset");
+    if (out[63:32] !== pattern[31:0]) fail($sformatf("IDCODE shifts %08h for %08h", out[63:32], pattern[31:0]));
+
+    // the other instructions, then IDCODE loaded again
+    repeat (SCAN_IDLE) @(posedge clk);
+    jtag_instruction(IR_STATUS);
+    pattern = {$urandom, $urandom};
+    jtag_data(64, pattern, out);
+    if (out[31:0] !== 32'h0 || out[63:32] !== pattern[31:0]) begin
+      fail($sformatf("STATUS scan gives %016h for %08h shifted in", out, pattern[31:0]));
+    end
+    measure_angles(angles);
+    read_mbist_status(bist);
+    if (bist[13:0] != 14'h0) fail($sformatf("MBIST_STATUS %04h before any run", bist));
+    jtag_instruction(IR_SCAN_SETUP);
+    jtag_data(9, {55'h0, 1'b0, 8'hA5}, out);
+    if (out[8:0] !== {8'hA5, 1'b0}) fail($sformatf("SCAN_SETUP scan gives %03h", out[8:0]));
+    jtag_instruction(IR_MBIST_CTRL);
+    jtag_data(9, {55'h0, 1'b0, 8'h5A}, out);
+    if (out[8:0] !== {8'h5A, 1'b0}) fail($sformatf("MBIST_CTRL scan gives %03h", out[8:0]));
+    check_bypass(4'h0);
+    for (int code = 6; code <= 15; code++) check_bypass(4'(code));
+    jtag_instruction(IR_IDCODE);
+    jtag_data(32, 64'hFFFF_FFFF, out);
+    check_idcode(out, "after an instruction load");
+
+    // RUN and TEST_MODE captured at 1
+    write_register(IR_MBIST_CTRL, 1'b1);
+    jtag_data(1, 64'h1, out);
+    if (out[0] !== 1'b1) fail("MBIST_CTRL does not capture RUN at 1");
+    read_mbist_status(bist);
+    if (bist[1:0] != 2'b10) fail($sformatf("BIST not running: DONE %b BUSY %b", bist[0], bist[1]));
+    read_status(status);
+    if (status[21] !== 1'b1) fail("STATUS does not show the BIST owning the macros");
+    write_register(IR_MBIST_CTRL, 1'b0);
+    repeat (100) @(posedge clk);
+    read_mbist_status(bist);
+    if (bist[1:0] != 2'b00) fail($sformatf("after the abort: DONE %b BUSY %b", bist[0], bist[1]));
+    tx_checks_on = 1'b0;
+    write_register(IR_SCAN_SETUP, 1'b1);
+    jtag_data(1, 64'h1, out);
+    if (out[0] !== 1'b1) fail("SCAN_SETUP does not capture TEST_MODE at 1");
+    read_status(status);
+    if (status[20] !== 1'b1) fail("STATUS does not show TEST_MODE");
+    jtag_instruction(IR_IDCODE);
+    jtag_data(32, 64'h0, out);
+    check_idcode(out, "in test mode");
+    note("IDCODE, every capture and BYPASS checked");
+
+    // trst_n alone in the middle of a STATUS scan, then IDCODE on the first rising edge of tck
+    jtag_instruction(IR_STATUS);
+    jtag_step(1'b1, 1'b0, data_out);
+    jtag_step(1'b0, 1'b0, data_out);
+    repeat (13) jtag_step(1'b0, 1'b0, data_out);
+    pulse_trst(20.0);
+    check_idcode_after_trst();
+    read_status(status);
+    if (status[20]) fail("trst_n does not clear TEST_MODE");
+  endtask
diff -ruN a/tb/prc_tb_transmit.svh b/tb/prc_tb_transmit.svh
--- a/tb/prc_tb_transmit.svh	2026-12-25 11:50:15.123516411 +0000
+++ b/tb/prc_tb_transmit.svh	2026-12-25 11:50:15.152570199 +0000
@@ -41,6 +41,9 @@
   int          reset_edges = 0;
   bit          reset_window = 1'b0;
 
+  bit          last_flat_fault = 1'b0;
+  bit          last_fault_expected = 1'b0;
+
   // figures taken at the pins
   int          latency_max = -1;
   int          close_delay_min = 1000000;
@@ -68,6 +71,8 @@
     mark_close_cycles.delete();
     previous_mark = 1'b0;
     previous_fault = tx_fault;
+    packet_flat_faults.delete();
+    model_faults.delete();
   endtask
 
   // setup and hold at the drive
@@ -104,6 +109,8 @@
     reset_edges = 0;
     reset_window = 1'b1;
     if (tx_bytes > 0) tx_packet_reset = 1'b1;
+    packet_flat_faults.delete();
+    model_faults.delete();
   end
 
   // tx_clk phase after each release of rst_n
@@ -226,8 +233,18 @@
     tx_packet_reset = reset_since_sample;
     tx_packet = '0;
     fault_must_be_zero = 1'b0;
-    if (tx_fault !== !(tx_data[0] && tx_data[1])) begin
-      fail($sformatf("tx_fault %b with status %02h", tx_fault, tx_data));
+    // A window that opened with FLAT_FAULT also faults on a flat peak. No line can be found with a
+    // flat peak, because a tie keeps the earlier count and so both lower neighbours are smaller.
+    last_flat_fault = packet_flat_faults.size() > 0 ? packet_flat_faults.pop_front() : 1'b0;
+    last_fault_expected = !(tx_data[0] && tx_data[1]) || (last_flat_fault && (tx_data[2] || tx_data[3]));
+    if (tx_fault !== last_fault_expected) begin
+      fail($sformatf("tx_fault %b with status %02h and FLAT_FAULT %b", tx_fault, tx_data, last_flat_fault));
+    end
+    if (model_faults.size() > 0 && model_faults.pop_front() !== last_fault_expected) begin
+      fail($sformatf("the model's tx_fault differs from the rule for status %02h", tx_data));
+    end
+    if ((tx_data[0] && tx_data[2]) || (tx_data[1] && tx_data[3])) begin
+      fail($sformatf("status %02h: a line found with a flat peak", tx_data));
     end
     if (mark_edges.size() == 0) begin
       fail("packet without tx_mark");
diff -ruN a/tests/gatesim/reset_bench.v b/tests/gatesim/reset_bench.v
--- a/tests/gatesim/reset_bench.v	2026-12-25 09:47:50.669765652 +0000
+++ b/tests/gatesim/reset_bench.v	2026-12-25 09:49:45.767609524 +0000
@@ -22,7 +22,8 @@
   parameter  integer RUN_CYCLES     = 3800;
   localparam integer SECOND_RESET   = 2000;
   localparam integer REPORT_LIMIT   = 10;
-  localparam [31:0]  IDCODE         = 32'h15052001;
+  // Release 1.2 reads VERSION 2 (Portolan-PRC interface, Release 1.2); release 1.1 read 32'h15052001.
+  localparam [31:0]  IDCODE         = 32'h25052001;
   localparam [3:0]   IR_CAPTURE     = 4'b0101;
   localparam [3:0]   OPCODE_IDCODE  = 4'h1;
   localparam [3:0]   OPCODE_MBIST_STATUS = 4'h4;
diff -ruN a/tests/unit/config_tb.sv b/tests/unit/config_tb.sv
--- a/tests/unit/config_tb.sv	2026-12-25 11:50:15.127859495 +0000
+++ b/tests/unit/config_tb.sv	2026-12-25 11:59:28.294813215 +0000
@@ -35,6 +35,7 @@
   logic [15:0] closed_r_die;
   logic [15:0] closed_r_web;
   logic        closed_filter_reset;
+  logic        closed_flat_fault;
 
   int passed = 0;
   int failed = 0;
@@ -66,7 +67,8 @@
     .closed_r_print        (closed_r_print),
     .closed_r_die          (closed_r_die),
     .closed_r_web          (closed_r_web),
-    .closed_filter_reset   (closed_filter_reset)
+    .closed_filter_reset   (closed_filter_reset),
+    .closed_flat_fault     (closed_flat_fault)
   );
 
   task automatic check(input bit condition, input string what);
@@ -99,7 +101,7 @@
   };
   logic [15:0] used_bits [REGISTERS] = '{
     16'h0FFF, 16'h00FF, 16'h07FF, 16'h00FF, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
-    16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0003
+    16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0007
   };
 
   // Model of the three copies
@@ -148,11 +150,12 @@
           closed_expect_along == closed_model[7] && closed_die_ref == closed_model[8] &&
           closed_q_print == closed_model[9] && closed_q_rate == closed_model[10] && closed_q_die == closed_model[11] &&
           closed_q_web == closed_model[12] && closed_r_print == closed_model[13] && closed_r_die == closed_model[14] &&
-          closed_r_web == closed_model[15] && closed_filter_reset == closed_model[16][1],
-          $sformatf("%s: closed copy min %h cross %h along %h die %h q %h %h %h %h r %h %h %h reset %b", label,
+          closed_r_web == closed_model[15] && closed_filter_reset == closed_model[16][1] &&
+          closed_flat_fault == closed_model[16][2],
+          $sformatf("%s: closed copy min %h cross %h along %h die %h q %h %h %h %h r %h %h %h reset %b flat %b", label,
                     closed_min_votes, closed_expect_cross, closed_expect_along, closed_die_ref, closed_q_print,
                     closed_q_rate, closed_q_die, closed_q_web, closed_r_print, closed_r_die, closed_r_web,
-                    closed_filter_reset));
+                    closed_filter_reset, closed_flat_fault));
   endtask
 
   // Drive one cycle on the DUT and the model
@@ -224,6 +227,82 @@
     step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b1, "open and close together");
     check(closed_expect_cross != 16'hABCD, "close in the open cycle takes the old active copy");
 
+    // FLAT_FAULT goes through the three copies like bits 0 and 1 and never clears itself
+    $display("config_tb: FLAT_FAULT");
+    apply_reset();
+    step(1'b1, 8'h10, 16'h0005, 1'b0, 1'b0, "write FLAT_FAULT 1");
+    check(closed_flat_fault == 1'b0, "a write reaches the staging copy alone");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close before the open");
+    check(closed_flat_fault == 1'b0, "a close before the open takes the active copy, still 0");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open");
+    check(closed_flat_fault == 1'b0, "the open changes only the active copy");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close");
+    check(closed_flat_fault == 1'b1, "the close gives the window's FLAT_FAULT");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open without a write");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close without a write");
+    check(closed_flat_fault == 1'b1, "FLAT_FAULT does not clear itself at the open");
+
+    // Each CONTROL bit reaches its own copy
+    for (int value = 0; value < 8; value++) begin
+      step(1'b1, 8'h10, 16'(value), 1'b0, 1'b0, $sformatf("write CONTROL %0d", value));
+      check(stage_window_enable == value[0], $sformatf("CONTROL %0d: WINDOW_ENABLE %b", value, stage_window_enable));
+      step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, $sformatf("open with CONTROL %0d", value));
+      step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, $sformatf("close with CONTROL %0d", value));
+      check(closed_filter_reset == value[1] && closed_flat_fault == value[2],
+            $sformatf("CONTROL %0d: closed FILTER_RESET %b, FLAT_FAULT %b", value, closed_filter_reset,
+                      closed_flat_fault));
+    end
+
+    // A write in the open's cycle misses that window
+    step(1'b1, 8'h10, 16'h0005, 1'b0, 1'b0, "write FLAT_FAULT 1 ahead of the open");
+    step(1'b1, 8'h10, 16'h0001, 1'b1, 1'b0, "write FLAT_FAULT 0 in the open's cycle");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close");
+    check(closed_flat_fault == 1'b1, "the open in the write's cycle takes the old FLAT_FAULT");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open after");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close after");
+    check(closed_flat_fault == 1'b0, "the window after takes the write");
+
+    // A write while open stays staged
+    step(1'b1, 8'h10, 16'h0005, 1'b0, 1'b0, "write FLAT_FAULT 1");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open");
+    step(1'b1, 8'h10, 16'h0001, 1'b0, 1'b0, "write FLAT_FAULT 0 while open");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close");
+    check(closed_flat_fault == 1'b1, "the packet uses the value the window opened with");
+
+    // A write between the close and the load of byte 0, with the next window opening before byte 0
+    step(1'b1, 8'h10, 16'h0005, 1'b0, 1'b0, "write FLAT_FAULT 1");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close");
+    step(1'b1, 8'h10, 16'h0001, 1'b0, 1'b0, "write FLAT_FAULT 0 after the close");
+    check(closed_flat_fault == 1'b1, "a write after the close keeps the closed copy");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "next open before byte 0");
+    for (int cycle = 0; cycle < 20; cycle++) begin
+      step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b0, "until byte 0");
+      check(closed_flat_fault == 1'b1, "the next open keeps the closed copy until its own close");
+    end
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "next close");
+    check(closed_flat_fault == 1'b0, "the next close takes the later write");
+
+    // A reset clears all three copies
+    step(1'b1, 8'h10, 16'h0005, 1'b0, 1'b0, "write FLAT_FAULT 1");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close");
+    check(closed_flat_fault == 1'b1, "all three copies at 1");
+    apply_reset();
+    check(closed_flat_fault == 1'b0, "reset clears the closed copy");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close after reset");
+    check(closed_flat_fault == 1'b0, "reset clears the active copy");
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open after reset");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close after reset");
+    check(closed_flat_fault == 1'b0, "reset clears the staging copy");
+
+    // A reset between a write and the open
+    step(1'b1, 8'h10, 16'h0005, 1'b0, 1'b0, "write FLAT_FAULT 1");
+    apply_reset();
+    step(1'b0, 8'h00, 16'h0000, 1'b1, 1'b0, "open after reset");
+    step(1'b0, 8'h00, 16'h0000, 1'b0, 1'b1, "close after reset");
+    check(closed_flat_fault == 1'b0, "reset clears a staged FLAT_FAULT");
+
     // Addresses without a register change nothing
     for (int address = REGISTERS; address < 256; address += 7) begin
       step(1'b1, 8'(address), 16'($urandom), 1'b1, 1'b1, $sformatf("write to %h", address));
diff -ruN a/tests/unit/tap_tb.sv b/tests/unit/tap_tb.sv
--- a/tests/unit/tap_tb.sv	2026-12-25 11:50:15.128518919 +0000
+++ b/tests/unit/tap_tb.sv	2026-12-25 12:00:17.207937647 +0000
@@ -8,6 +8,9 @@
   localparam int BIST_BITS = 2 + MACROS;
   localparam real HALF = 50.0;
 
+  // Release 1.2 reads VERSION 2; release 1.1 read 32'h1505_2001
+  localparam logic [31:0] IDCODE_VALUE = 32'h2505_2001;
+
   localparam logic [3:0] IDCODE = 4'h1;
   localparam logic [3:0] SCAN_SETUP = 4'h2;
   localparam logic [3:0] MBIST_CTRL = 4'h3;
@@ -236,7 +239,7 @@
     // IDCODE after reset
     read_dr(32, data_out);
     $display("  IDCODE read %h", data_out[31:0]);
-    check(data_out[31:0] == 32'h1505_2001, "IDCODE selected after trst_n");
+    check(data_out[31:0] == IDCODE_VALUE, "IDCODE selected after trst_n");
 
     // instruction capture
     $display("tap_tb: instruction register");
@@ -404,7 +407,7 @@
     #20;
     move(1'b0);
     read_dr(32, data_out);
-    check(data_out[31:0] == 32'h1505_2001, "IDCODE after trst_n in a session");
+    check(data_out[31:0] == IDCODE_VALUE, "IDCODE after trst_n in a session");
 
     // Test-Logic-Reset by tms
     $display("tap_tb: Test-Logic-Reset by tms");
@@ -418,7 +421,7 @@
     check(model == TLR && !test_mode && !mbist_run, "five tms ones reach Test-Logic-Reset and clear set-up");
     move(1'b0);
     read_dr(32, data_out);
-    check(data_out[31:0] == 32'h1505_2001, "IDCODE after Test-Logic-Reset");
+    check(data_out[31:0] == IDCODE_VALUE, "IDCODE after Test-Logic-Reset");
 
     // random walk through the controller
     $display("tap_tb: random tms walk");
diff -ruN a/tests/unit/tx_link_tb.sv b/tests/unit/tx_link_tb.sv
--- a/tests/unit/tx_link_tb.sv	2026-12-25 11:50:15.128565106 +0000
+++ b/tests/unit/tx_link_tb.sv	2026-12-25 12:01:00.619015001 +0000
@@ -18,6 +18,7 @@
   logic [15:0] correction_web = 16'h0;
   logic [7:0]  cross_skew = 8'h00;
   logic [7:0]  along_skew = 8'h00;
+  logic        flat_fault = 1'b0;
 
   logic        rx_clock;
   logic        tx_clock;
@@ -62,6 +63,7 @@
     .correction_web    (correction_web),
     .cross_skew        (cross_skew),
     .along_skew        (along_skew),
+    .flat_fault        (flat_fault),
     .tx_valid          (tx_valid),
     .tx_mark           (tx_mark),
     .tx_fault          (tx_fault),
@@ -140,7 +142,7 @@
     expected_bytes.push_back(cross_skew);
     expected_bytes.push_back(along_skew);
     expected_bytes.push_back(8'(sequence_number));
-    expected_fault.push_back(!(status[0] && status[1]));
+    expected_fault.push_back(!(status[0] && status[1]) || (flat_fault && (status[2] || status[3])));
     sequence_number++;
     next_cycle();
     correction_valid = 1'b0;
@@ -164,6 +166,46 @@
     end
   endtask
 
+  // One window with both lines found and the cross-web peak flat. FLAT_FAULT changes to its second
+  // value just after the given core edge, counted from the rise of tx_mark.
+  task automatic flat_fault_sample_window(input bit first, input bit second, input int change_edge, input bit fault);
+    int mark_edge;
+    flat_fault = first;
+    close_window(mark_edge);
+    while (clk_edges < mark_edge + 700) begin
+      next_cycle();
+    end
+    correction_status = 8'h07;
+    correction_phase = $urandom;
+    correction_web = 16'($urandom);
+    cross_skew = 8'($urandom);
+    along_skew = 8'($urandom);
+    correction_valid = 1'b1;
+    expected_bytes.push_back(8'h07);
+    expected_bytes.push_back(correction_phase[31:24]);
+    expected_bytes.push_back(correction_phase[23:16]);
+    expected_bytes.push_back(correction_phase[15:8]);
+    expected_bytes.push_back(correction_phase[7:0]);
+    expected_bytes.push_back(correction_web[15:8]);
+    expected_bytes.push_back(correction_web[7:0]);
+    expected_bytes.push_back(cross_skew);
+    expected_bytes.push_back(along_skew);
+    expected_bytes.push_back(8'(sequence_number));
+    expected_fault.push_back(fault);
+    sequence_number++;
+    next_cycle();
+    correction_valid = 1'b0;
+    while (clk_edges < mark_edge + change_edge) begin
+      next_cycle();
+    end
+    flat_fault = second;
+    while (clk_edges < mark_edge + LATENCY + 2 * PACKET + 4) begin
+      next_cycle();
+    end
+    check(tx_fault == fault, $sformatf("FLAT_FAULT %b changed to %b on edge %0d after tx_mark: tx_fault %b", first,
+                                       second, change_edge, tx_fault));
+  endtask
+
   // Mark monitor
   int marks = 0;
   int mark_rise_edge = 0;
@@ -352,8 +394,10 @@
     // Sequence numbers wrap at 256
     $display("tx_link_tb: sequence numbers");
     for (int window = 0; window < 250; window++) begin
+      flat_fault = 1'($urandom);
       window_cycle(520 + window, 8'($urandom), 0);
     end
+    flat_fault = 1'b0;
     check(packets_received == 267, $sformatf("%0d packets received", packets_received));
 
     // Reset in mid-packet at every 1 ns offset across one byte, then a close right after
@@ -383,6 +427,29 @@
     check(!tx_valid && packets_started == 267 + 34, $sformatf("no packet after a reset between close and send (%0d)", packets_started));
     window_cycle(650, 8'h02, 0);
 
+    // FLAT_FAULT adds a flat peak to the fault, for every found and flat bit
+    $display("tx_link_tb: flat fault");
+    for (int enable = 0; enable < 2; enable++) begin
+      for (int bits = 0; bits < 16; bits++) begin
+        bit fault;
+        fault = bits[1:0] != 2'b11 || (enable == 1 && bits[3:2] != 2'b00);
+        flat_fault = 1'(enable);
+        window_cycle(700, {4'b0101, 4'(bits)}, 0);
+        check(tx_fault == fault && last_fault == fault,
+              $sformatf("FLAT_FAULT %0d, status bits %b: tx_fault %b, last_fault %b", enable, 4'(bits), tx_fault,
+                        last_fault));
+      end
+    end
+    flat_fault = 1'b0;
+
+    // FLAT_FAULT is sampled on the edge that loads byte 0, one core edge before tx_valid rises
+    $display("tx_link_tb: FLAT_FAULT at the load of byte 0");
+    flat_fault_sample_window(1'b1, 1'b0, LATENCY - 2, 1'b0);
+    flat_fault_sample_window(1'b0, 1'b1, LATENCY - 2, 1'b1);
+    flat_fault_sample_window(1'b1, 1'b0, LATENCY - 1, 1'b1);
+    flat_fault_sample_window(1'b0, 1'b1, LATENCY - 1, 1'b0);
+    flat_fault = 1'b0;
+
     // With +late_correction the correction misses its slot, which the assertion in the link must catch
     if (late) begin
       $display("tx_link_tb: late correction");
