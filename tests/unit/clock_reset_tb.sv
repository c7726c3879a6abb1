// Clock and reset unit testbench

`timescale 1ns / 1ps

module clock_reset_tb;

  localparam realtime CLK_HALF = 4.167ns;
  localparam realtime RX_HALF  = 5.0ns;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic clk_run = 1'b1;
  logic rx_run = 1'b1;

  logic rx_clock;
  logic tx_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic tx_rise_next;
  logic tx_clk_out;

  int passed = 0;
  int failed = 0;

  prc_clock_reset dut (
    .clk          (clk),
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rx_clock     (rx_clock),
    .tx_clock     (tx_clock),
    .core_reset_n (core_reset_n),
    .rx_reset_n   (rx_reset_n),
    .tx_reset_n   (tx_reset_n),
    .tx_rise_next (tx_rise_next),
    .tx_clk_out   (tx_clk_out)
  );

  // Wrappers under test
  logic sync_reset_n = 1'b0;
  logic sync_d = 1'b0;
  logic sync_q0;
  logic sync_q1;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clock;
  logic lockup_d = 1'b0;
  logic lockup_q;

  prc_sync #(.RESET_VALUE(1'b0)) u_sync0 (.clk(clk), .reset_n(sync_reset_n), .d(sync_d), .q(sync_q0));
  prc_sync #(.RESET_VALUE(1'b1)) u_sync1 (.clk(clk), .reset_n(sync_reset_n), .d(sync_d), .q(sync_q1));

  prc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clock (gated_clock)
  );

  prc_lockup u_lockup (
    .clk (clk),
    .d   (lockup_d),
    .q   (lockup_q)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Free-running clocks that the test can stop
  initial begin
    forever begin
      #(CLK_HALF);
      if (clk_run) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #1.3ns;
    forever begin
      #(RX_HALF);
      if (rx_run) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  // Edge counters and times
  int      clk_edges = 0;
  int      rx_edges = 0;
  int      tx_edges = 0;
  realtime last_clk_edge = 0;
  realtime last_rx_edge = 0;
  realtime last_tx_edge = 0;

  always @(posedge clk) begin
    clk_edges++;
    last_clk_edge = $realtime;
  end

  always @(posedge rx_clock) begin
    rx_edges++;
    last_rx_edge = $realtime;
  end

  always @(posedge tx_clock) begin
    tx_edges++;
    last_tx_edge = $realtime;
  end

  // Watch every phase of the divided clocks
  bit      watch_phases = 1'b0;
  realtime tx_clock_change = 0;
  realtime tx_clk_change = 0;
  int      short_phases = 0;

  always @(tx_clock) begin
    if (watch_phases && !test_mode && ($realtime - tx_clock_change) < 8.3ns) begin
      short_phases++;
      $display("FAIL at %0t: tx_div phase of %0t", $time, $realtime - tx_clock_change);
    end
    tx_clock_change = $realtime;
  end

  always @(tx_clk_out) begin
    if (watch_phases && ($realtime - tx_clk_change) < 8.3ns) begin
      short_phases++;
      $display("FAIL at %0t: tx_clk phase of %0t", $time, $realtime - tx_clk_change);
    end
    tx_clk_change = $realtime;
  end

  // Check tx_rise_next and the forwarded clock phase at every core edge once the divider is cleared
  bit      check_divider = 1'b0;
  realtime last_clear = 0;
  int      rise_errors = 0;
  int      forward_errors = 0;

  always @(posedge clk) begin
    logic    rise_expected;
    logic    tx_before;
    realtime advance;
    if (dut.divider_clear) begin
      last_clear = $realtime;
    end
    rise_expected = tx_rise_next;
    tx_before = tx_clock;
    #0.5ns;
    if (check_divider && !test_mode) begin
      if (rise_expected != (!tx_before && tx_clock)) begin
        rise_errors++;
        $display("FAIL at %0t: tx_rise_next %b but tx_div went %b to %b", $time, rise_expected, tx_before, tx_clock);
      end
      // The first rise after a divider clear may follow a longer tx_clk high phase
      if (tx_clock && !tx_before) begin
        advance = $realtime - tx_clk_change - 0.5ns;
        if (!tx_clk_out || advance < CLK_HALF - 0.1ns || (advance > CLK_HALF + 0.1ns && $realtime - last_clear > 5 * CLK_HALF)) begin
          forward_errors++;
          $display("FAIL at %0t: tx_clk rose %0t before tx_div", $time, advance);
        end
      end
    end
  end

  // Release rst_n, or leave test mode, and check the order of the domain releases
  task automatic release_and_check(input string label, input bit leave_test_mode);
    int      core_start;
    int      rx_start;
    int      tx_start;
    realtime core_time;

    core_start = clk_edges;
    if (leave_test_mode) begin
      test_mode = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    @(posedge core_reset_n);
    core_time = $realtime;
    check(clk_edges - core_start == 2, $sformatf("%s: core release on clk edge %0d after rst_n", label, clk_edges - core_start));
    check(core_time == last_clk_edge, $sformatf("%s: core release on a clk edge", label));
    rx_start = rx_edges;
    tx_start = tx_edges;

    fork
      begin
        @(posedge rx_reset_n);
        check(rx_edges - rx_start == 2, $sformatf("%s: receive release on rx_clk edge %0d after the core", label, rx_edges - rx_start));
      end
      begin
        @(posedge tx_reset_n);
        check(tx_edges - tx_start == 2, $sformatf("%s: transmit release on tx_div edge %0d after the core", label, tx_edges - tx_start));
        check(clk_edges - core_start >= 5 && clk_edges - core_start <= 7,
              $sformatf("%s: transmit release %0d clk edges after rst_n", label, clk_edges - core_start));
      end
    join
    check_divider = 1'b1;
  endtask

  // Watch the divider clear pulse and the first tx_div rises after each core release
  int clear_pulses = 0;
  int clear_errors = 0;

  always @(posedge core_reset_n) begin
    int start;
    start = clk_edges;
    if (!test_mode) begin
      @(posedge clk);
      #0.5ns;
      if (!dut.divider_clear || clk_edges != start + 1) begin
        clear_errors++;
        $display("FAIL at %0t: divider clear not raised one cycle after the core release", $time);
      end
      @(posedge clk);
      #0.5ns;
      if (dut.divider_clear || tx_clock) begin
        clear_errors++;
        $display("FAIL at %0t: divider clear longer than one cycle or tx_div not cleared", $time);
      end
      @(posedge clk);
      #0.5ns;
      if (!tx_clock) begin
        clear_errors++;
        $display("FAIL at %0t: tx_div does not rise on the third clk edge after the core release", $time);
      end
      clear_pulses++;
    end
  end

  initial begin
    int cycles;

    $display("clock_reset_tb: start");

    // Reset from power-up, with the divider in an unknown state
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1ns;
    check(!core_reset_n && !rx_reset_n && !tx_reset_n, "every domain in reset while rst_n is low");
    begin
      int edges_in_reset;
      edges_in_reset = tx_edges;
      repeat (8) @(posedge clk);
      check(tx_edges - edges_in_reset >= 3, "tx_div keeps running during reset");
    end
    #1.7ns;
    release_and_check("power-up", 1'b0);
    watch_phases = 1'b1;
    repeat (20) @(posedge clk);

    // Minimum-length resets at drifting phases between clk and rx_clk
    $display("clock_reset_tb: minimum-length resets");
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge clk);
      #(0.3ns + 0.19ns * trial);
      check_divider = 1'b0;
      rst_n = 1'b0;
      #0.1ns;
      check(!core_reset_n && !rx_reset_n && !tx_reset_n, "resets assert at once when rst_n falls");
      repeat (8) @(posedge clk);
      #(0.2ns + 0.2ns * (trial % 20));
      release_and_check($sformatf("trial %0d", trial), 1'b0);
      cycles = 3 + ((trial * 7) % 23);
      repeat (cycles) @(posedge clk);
    end

    // Reset assertion with every clock stopped
    $display("clock_reset_tb: reset with clocks stopped");
    @(posedge clk);
    #1ns;
    clk_run = 1'b0;
    rx_run = 1'b0;
    check_divider = 1'b0;
    watch_phases = 1'b0;
    #20ns;
    rst_n = 1'b0;
    #1ns;
    check(!core_reset_n && !rx_reset_n && !tx_reset_n, "resets assert without any clock");
    #20ns;
    clk_run = 1'b1;
    rx_run = 1'b1;
    repeat (10) @(posedge clk);
    #1ns;
    release_and_check("after stopped clocks", 1'b0);
    watch_phases = 1'b1;
    repeat (10) @(posedge clk);

    // Test mode: every domain on clk and released
    $display("clock_reset_tb: test mode");
    @(posedge clk);
    #1ns;
    check_divider = 1'b0;
    watch_phases = 1'b0;
    test_mode = 1'b1;
    #0.5ns;
    check(core_reset_n && rx_reset_n && tx_reset_n, "test mode releases every domain");
    for (int sample = 0; sample < 40; sample++) begin
      #1.1ns;
      check(rx_clock == clk && tx_clock == clk, "test mode puts rx_clock and tx_clock on clk");
    end
    check(dut.u_core_reset_sync.sync_q == 1'b0 && dut.u_rx_reset_sync.sync_q == 1'b0 && dut.u_tx_reset_sync.sync_q == 1'b0,
          "test mode holds the synchronizer flops in reset");
    rst_n = 1'b0;
    #1ns;
    check(core_reset_n && rx_reset_n && tx_reset_n, "test mode keeps the domains released with rst_n low");
    repeat (4) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1.3ns;

    // Leaving test mode resets every domain and releases them in order
    fork
      release_and_check("after test mode", 1'b1);
      begin
        #0.2ns;
        check(!core_reset_n && !rx_reset_n && !tx_reset_n, "leaving test mode resets every domain");
      end
    join
    watch_phases = 1'b1;
    repeat (10) @(posedge clk);

    // Two-flop synchronizers
    $display("clock_reset_tb: prc_sync");
    sync_reset_n = 1'b0;
    sync_d = 1'b1;
    #1ns;
    check(sync_q0 == 1'b0 && sync_q1 == 1'b1, "prc_sync reset values");
    @(posedge clk);
    #1ns;
    sync_reset_n = 1'b1;
    for (int step = 0; step < 30; step++) begin
      logic [2:0] history;
      @(posedge clk);
      #1ns;
      history = {history[1:0], sync_d};
      if (step >= 2) begin
        check(sync_q0 == history[1] && sync_q1 == history[1], "prc_sync output follows d sampled one edge before");
      end
      sync_d = step[1] ^ step[0];
    end

    // Clock gate
    $display("clock_reset_tb: prc_clock_gate");
    begin
      int gated_edges;
      int core_edges;
      int stray_edges;

      gate_enable = 1'b0;
      gate_test = 1'b0;
      repeat (2) @(posedge clk);
      gated_edges = 0;
      core_edges = 0;
      stray_edges = 0;
      fork
        begin
          repeat (400) begin
            @(posedge gated_clock);
            gated_edges++;
            if (clk != 1'b1) begin
              stray_edges++;
            end
          end
        end
        begin
          repeat (20) begin
            @(posedge clk);
            core_edges++;
          end
        end
      join_any
      check(gated_edges == 0, "gated clock stops with enable low");

      // Change the enable while clk is high to test that the gate holds it
      @(posedge clk);
      #1ns;
      gate_enable = 1'b1;
      #0.1ns;
      check(gated_clock == 1'b0, "enable raised while clk is high does not open the gate at once");
      @(negedge clk);
      @(posedge clk);
      #0.1ns;
      check(gated_clock == 1'b1, "gate opens at the next clk edge");
      #1ns;
      gate_enable = 1'b0;
      #0.1ns;
      check(gated_clock == 1'b1, "enable dropped while clk is high does not cut the pulse");
      @(negedge clk);
      @(posedge clk);
      #0.1ns;
      check(gated_clock == 1'b0, "gate closes at the next clk edge");
      gate_test = 1'b1;
      @(negedge clk);
      @(posedge clk);
      #0.1ns;
      check(gated_clock == 1'b1, "test enable opens the gate");
      gate_test = 1'b0;
      check(stray_edges == 0, "gated clock rises only while clk is high");
    end

    // Lockup latch
    $display("clock_reset_tb: prc_lockup");
    @(posedge clk);
    #1ns;
    lockup_d = ~lockup_q;
    #0.5ns;
    check(lockup_q != lockup_d, "lockup latch holds while clk is high");
    @(negedge clk);
    #0.5ns;
    check(lockup_q == lockup_d, "lockup latch follows d while clk is low");
    lockup_d = ~lockup_d;
    #0.5ns;
    check(lockup_q == lockup_d, "lockup latch is transparent during the low phase");
    @(posedge clk);
    #0.5ns;
    lockup_d = ~lockup_d;
    #0.5ns;
    check(lockup_q != lockup_d, "lockup latch closes at the rising edge");

    // Collect the monitors
    check(short_phases == 0, $sformatf("no tx_div or tx_clk phase shorter than one core cycle (%0d)", short_phases));
    check(rise_errors == 0, $sformatf("tx_rise_next predicts every tx_div rise (%0d errors)", rise_errors));
    check(forward_errors == 0, $sformatf("tx_clk rises half a core cycle before tx_div (%0d errors)", forward_errors));
    check(clear_errors == 0 && clear_pulses >= 40, $sformatf("divider clear after %0d core releases (%0d errors)", clear_pulses, clear_errors));

    $display("clock_reset_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
