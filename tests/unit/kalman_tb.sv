// Kalman filter unit testbench

`timescale 1ns / 1ps

module kalman_tb;

  // latency from measure_valid to correction_valid, fixed by the microcode
  localparam int LATENCY     = 258;
  localparam int LATENCY_MAX = 420;

  logic        clk = 1'b0;
  logic        core_reset_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        measure_valid = 1'b0;
  logic [15:0] cross_rho16 = '0;
  logic        cross_found = 1'b0;
  logic        cross_flat = 1'b0;
  logic [15:0] along_rho16 = '0;
  logic        along_found = 1'b0;
  logic        along_flat = 1'b0;
  logic [15:0] timestamp = '0;
  logic        timestamp_valid = 1'b0;
  logic [15:0] expect_cross = 16'h0200;
  logic [15:0] expect_along = 16'h0600;
  logic [15:0] die_ref = 16'h0000;
  logic [15:0] q_print = 16'h0010;
  logic [15:0] q_rate = 16'h0004;
  logic [15:0] q_die = 16'h0010;
  logic [15:0] q_web = 16'h0010;
  logic [15:0] r_print = 16'h0100;
  logic [15:0] r_die = 16'h0100;
  logic [15:0] r_web = 16'h0100;
  logic        filter_reset = 1'b0;
  logic        correction_valid;
  logic [7:0]  correction_status;
  logic [31:0] correction_phase;
  logic [15:0] correction_web;

  int passed = 0;
  int failed = 0;
  int windows = 0;
  longint cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  prc_kalman u_dut (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .measure_valid     (measure_valid),
    .cross_rho16       (cross_rho16),
    .cross_found       (cross_found),
    .cross_flat        (cross_flat),
    .along_rho16       (along_rho16),
    .along_found       (along_found),
    .along_flat        (along_flat),
    .timestamp         (timestamp),
    .timestamp_valid   (timestamp_valid),
    .expect_cross      (expect_cross),
    .expect_along      (expect_along),
    .die_ref           (die_ref),
    .q_print           (q_print),
    .q_rate            (q_rate),
    .q_die             (q_die),
    .q_web             (q_web),
    .r_print           (r_print),
    .r_die             (r_die),
    .r_web             (r_web),
    .filter_reset      (filter_reset),
    .correction_valid  (correction_valid),
    .correction_status (correction_status),
    .correction_phase  (correction_phase),
    .correction_web    (correction_web)
  );

  // multiply-accumulate and divider on their own, driven with extreme operands
  logic        mac_issue = 1'b0;
  logic [31:0] mac_a = '0;
  logic [31:0] mac_b = '0;
  logic        mac_subtract = 1'b0;
  logic [4:0]  mac_tag = '0;
  logic [4:0]  mac_select;
  logic [31:0] mac_c;
  logic        mac_valid;
  logic [4:0]  mac_dest;
  logic [31:0] mac_result;
  logic [31:0] mac_addend [32];
  longint      mac_expected [32];

  prc_kalman_mac u_mac_check (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .issue             (mac_issue),
    .operand_a         (mac_a),
    .operand_b         (mac_b),
    .subtract          (mac_subtract),
    .issue_select      (mac_tag),
    .issue_dest        (mac_tag),
    .accumulate_select (mac_select),
    .operand_c         (mac_c),
    .result_valid      (mac_valid),
    .result_dest       (mac_dest),
    .result            (mac_result)
  );

  assign mac_c = mac_addend[mac_select];

  logic        divide_start = 1'b0;
  logic [31:0] divide_divisor = '0;
  logic        divide_done;
  logic [31:0] divide_result;

  prc_kalman_divider u_divider_check (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (divide_start),
    .divisor      (divide_divisor),
    .done         (divide_done),
    .reciprocal   (divide_result)
  );

  // reference arithmetic, written from the filter equations
  int saturated_products = 0;
  int saturated_sums = 0;
  int saturated_reciprocals = 0;
  int zero_reciprocals = 0;
  int saturated_webs = 0;

  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic longint mul(longint a, longint b);
    longint product;
    product = a * b;
    if (sat32(product >>> 16) != (product >>> 16)) begin
      saturated_products++;
    end
    return sat32(product >>> 16);
  endfunction

  function automatic longint add(longint a, longint b);
    if (sat32(a + b) != a + b) begin
      saturated_sums++;
    end
    return sat32(a + b);
  endfunction

  function automatic longint sub(longint a, longint b);
    if (sat32(a - b) != a - b) begin
      saturated_sums++;
    end
    return sat32(a - b);
  endfunction

  function automatic longint recip(longint s);
    if (s <= 0) begin
      zero_reciprocals++;
      return 0;
    end
    if (s <= 2) begin
      saturated_reciprocals++;
    end
    return sat32(64'sd4294967296 / s);
  endfunction

  function automatic longint to_long(logic [31:0] word);
    return longint'($signed(word));
  endfunction

  longint model_x [4];
  longint model_p [4][4];
  longint model_phase;
  longint model_web;
  logic [7:0] model_status;

  task automatic model_restart();
    for (int m = 0; m < 4; m++) begin
      model_x[m] = 0;
      for (int n = 0; n < 4; n++) begin
        model_p[m][n] = (m == n) ? 64'sh0010_0000 : 0;
      end
    end
  endtask

  task automatic model_measure(int j, longint z, bit valid, longint r_noise);
    longint s;
    longint r;
    longint e;
    longint gain [4];
    longint row [4];
    s = add(model_p[j][j], r_noise);
    r = valid ? recip(s) : 0;
    for (int m = 0; m < 4; m++) begin
      gain[m] = mul(model_p[m][j], r);
    end
    e = sub(z, model_x[j]);
    for (int m = 0; m < 4; m++) begin
      model_x[m] = add(model_x[m], mul(gain[m], e));
    end
    for (int n = 0; n < 4; n++) begin
      row[n] = model_p[j][n];
    end
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 4; n++) begin
        model_p[m][n] = sub(model_p[m][n], mul(gain[m], row[n]));
      end
    end
  endtask

  task automatic model_window();
    longint old [4][4];
    longint z_print;
    longint z_die;
    longint z_web;
    logic [15:0] die_offset;
    longint web_shifted;

    if (filter_reset) begin
      model_restart();
    end

    // predict
    model_x[0] = add(model_x[0], model_x[1]);
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 4; n++) begin
        old[m][n] = model_p[m][n];
      end
    end
    model_p[0][0] = add(add(add(add(old[0][0], old[0][1]), old[1][0]), old[1][1]), longint'(q_print) << 8);
    for (int j = 1; j < 4; j++) begin
      model_p[0][j] = add(old[0][j], old[1][j]);
      model_p[j][0] = add(old[j][0], old[j][1]);
    end
    model_p[1][1] = add(old[1][1], longint'(q_rate) << 8);
    model_p[2][2] = add(old[2][2], longint'(q_die) << 8);
    model_p[3][3] = add(old[3][3], longint'(q_web) << 8);

    // update: print, die, web
    z_print = (longint'($signed(cross_rho16)) - longint'($signed(expect_cross))) * 4096;
    die_offset = timestamp - die_ref;
    z_die = longint'($signed(die_offset)) * 65536;
    z_web = (longint'($signed(along_rho16)) - longint'($signed(expect_along))) * 4096;
    model_measure(0, z_print, cross_found, longint'(r_print) << 8);
    model_measure(2, z_die, timestamp_valid, longint'(r_die) << 8);
    model_measure(3, z_web, along_found, longint'(r_web) << 8);

    // output
    model_phase = sub(add(model_x[0], model_x[1]), model_x[2]);
    web_shifted = model_x[3] >>> 8;
    if (web_shifted > 32767) begin
      model_web = 32767;
      saturated_webs++;
    end else if (web_shifted < -32768) begin
      model_web = -32768;
      saturated_webs++;
    end else begin
      model_web = web_shifted;
    end
    model_status = {2'b00, filter_reset, timestamp_valid, along_flat, cross_flat, along_found, cross_found};
  endtask

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL window %0d: %s", windows, what);
    end
  endtask

  task automatic check_state();
    bit state_ok;
    state_ok = 1'b1;
    for (int m = 0; m < 4; m++) begin
      if (to_long(u_dut.word_q[16 + m]) != model_x[m]) begin
        state_ok = 1'b0;
        $display("  x%0d dut %0d model %0d", m, to_long(u_dut.word_q[16 + m]), model_x[m]);
      end
      for (int n = 0; n < 4; n++) begin
        if (to_long(u_dut.word_q[4 * m + n]) != model_p[m][n]) begin
          state_ok = 1'b0;
          $display("  P%0d%0d dut %0d model %0d", m, n, to_long(u_dut.word_q[4 * m + n]), model_p[m][n]);
        end
      end
    end
    check(state_ok, "state x and P");
  endtask

  // outputs must hold between corrections
  logic [55:0] held_outputs;
  bit          held_known = 1'b0;
  int          unheld = 0;

  int          pulses = 0;

  always @(posedge clk) begin
    if (correction_valid) begin
      pulses <= pulses + 1;
    end
    if (correction_valid || !core_reset_n) begin
      held_outputs <= {correction_status, correction_phase, correction_web};
      held_known   <= 1'b1;
    end else if (held_known && held_outputs != {correction_status, correction_phase, correction_web}) begin
      unheld <= unheld + 1;
    end
  end

  // one window: pulse measure_valid, scramble the measurement, wait for the correction
  task automatic run_window(bit restart_here, int gap);
    longint start;
    longint finish;

    @(negedge clk);
    repeat (gap) @(negedge clk);
    filter_reset = restart_here;
    measure_valid = 1'b1;
    @(posedge clk);
    start = cycle;
    model_window();
    @(negedge clk);
    measure_valid = 1'b0;
    cross_rho16 = 16'($urandom());
    along_rho16 = 16'($urandom());
    cross_found = 1'($urandom());
    along_found = 1'($urandom());
    cross_flat = 1'($urandom());
    along_flat = 1'($urandom());
    timestamp = 16'($urandom());

    finish = 0;
    for (int i = 0; i < LATENCY_MAX + 20 && finish == 0; i++) begin
      @(posedge clk);
      if (correction_valid) begin
        finish = cycle;
      end
    end
    windows++;

    check(finish != 0, "correction_valid seen");
    check(finish - start == LATENCY, $sformatf("latency %0d", finish - start));
    check(finish - start <= LATENCY_MAX, "latency within 420");
    check(to_long(correction_phase) == model_phase,
          $sformatf("phase dut %0d model %0d", to_long(correction_phase), model_phase));
    check(longint'($signed(correction_web)) == model_web,
          $sformatf("web dut %0d model %0d", $signed(correction_web), model_web));
    check(correction_status == model_status,
          $sformatf("status dut %02h model %02h", correction_status, model_status));
    check_state();
    if (windows % 20 == 0) begin
      $display("kalman_tb: %0d windows, %0d checks passed, %0d failed", windows, passed, failed);
    end
  endtask

  function automatic logic [31:0] extreme_word();
    unique case ($urandom_range(0, 9))
      0:       return 32'h7FFF_FFFF;
      1:       return 32'h8000_0000;
      2:       return 32'h0000_0000;
      3:       return 32'h0001_0000;
      4:       return 32'hFFFF_0000;
      5:       return 32'h0000_0001;
      6:       return 32'hFFFF_FFFF;
      7:       return 32'($urandom_range(0, 65535)) << $urandom_range(0, 16);
      default: return 32'($urandom());
    endcase
  endfunction

  // every operation of the multiply-accumulate against the reference, one issue per cycle
  task automatic check_mac(int operations);
    int mac_passed;
    int mac_failed;
    int product_saturations;
    int sum_saturations;
    longint product;
    mac_passed = 0;
    mac_failed = 0;
    product_saturations = 0;
    sum_saturations = 0;
    fork
      begin
        for (int i = 0; i < operations; i++) begin
          @(negedge clk);
          mac_issue = 1'b1;
          mac_a = extreme_word();
          mac_b = extreme_word();
          mac_subtract = 1'($urandom());
          mac_tag = 5'(i);
          mac_addend[i % 32] = extreme_word();
          product = (to_long(mac_a) * to_long(mac_b)) >>> 16;
          if (sat32(product) != product) begin
            product_saturations++;
          end
          if (mac_subtract) begin
            mac_expected[i % 32] = sat32(to_long(mac_addend[i % 32]) - sat32(product));
          end else begin
            mac_expected[i % 32] = sat32(to_long(mac_addend[i % 32]) + sat32(product));
          end
          if (mac_expected[i % 32] == 64'sd2147483647 || mac_expected[i % 32] == -64'sd2147483648) begin
            sum_saturations++;
          end
        end
        @(negedge clk);
        mac_issue = 1'b0;
        repeat (8) @(negedge clk);
      end
      begin
        for (int i = 0; i < operations; i++) begin
          do @(posedge clk); while (!mac_valid);
          if (mac_dest == 5'(i) && to_long(mac_result) == mac_expected[i % 32]) begin
            mac_passed++;
          end else begin
            mac_failed++;
            if (mac_failed < 5) begin
              $display("  mac operation %0d: dest %0d result %0d expected %0d", i, mac_dest, to_long(mac_result),
                       mac_expected[i % 32]);
            end
          end
        end
      end
    join
    $display("kalman_tb: multiply-accumulate %0d operations, %0d saturated products, %0d saturated results",
             operations, product_saturations, sum_saturations);
    check(mac_failed == 0 && mac_passed == operations, $sformatf("multiply-accumulate %0d failed", mac_failed));
    check(product_saturations > 0 && sum_saturations > 0, "multiply-accumulate saturations reached");
  endtask

  // reciprocal of one divisor, with its fixed latency
  task automatic check_divider(logic [31:0] divisor);
    longint started;
    longint expected;
    @(negedge clk);
    divide_start = 1'b1;
    divide_divisor = divisor;
    @(posedge clk);
    started = cycle;
    @(negedge clk);
    divide_start = 1'b0;
    divide_divisor = 32'($urandom());
    do @(posedge clk); while (!divide_done);
    expected = recip(to_long(divisor));
    check(cycle - started == 34 && to_long(divide_result) == expected,
          $sformatf("reciprocal of %0d: %0d after %0d cycles, expected %0d", to_long(divisor),
                    to_long(divide_result), cycle - started, expected));
  endtask

  // measurement near the expected lines
  task automatic near_measurement(int spread, bit cross_ok, bit die_ok, bit along_ok);
    cross_rho16 = expect_cross + 16'($urandom_range(0, 2 * spread) - spread);
    along_rho16 = expect_along + 16'($urandom_range(0, 2 * spread) - spread);
    timestamp = die_ref + 16'($urandom_range(0, 2 * spread) - spread);
    cross_found = cross_ok;
    along_found = along_ok;
    timestamp_valid = die_ok;
    cross_flat = 1'b0;
    along_flat = 1'b0;
  endtask

  // measurement and configuration anywhere in range
  task automatic wild_measurement();
    cross_rho16 = 16'($urandom());
    along_rho16 = 16'($urandom());
    timestamp = 16'($urandom());
    cross_found = 1'($urandom());
    along_found = 1'($urandom());
    timestamp_valid = 1'($urandom());
    cross_flat = 1'($urandom());
    along_flat = 1'($urandom());
    expect_cross = 16'($urandom());
    expect_along = 16'($urandom());
    die_ref = 16'($urandom());
    q_print = ($urandom_range(0, 3) == 0) ? 16'hFFFF : 16'($urandom());
    q_rate = 16'($urandom());
    q_die = 16'($urandom());
    q_web = 16'($urandom());
    r_print = ($urandom_range(0, 3) == 0) ? 16'h0000 : 16'($urandom_range(0, 600));
    r_die = ($urandom_range(0, 3) == 0) ? 16'h0000 : 16'($urandom());
    r_web = ($urandom_range(0, 3) == 0) ? 16'h0001 : 16'($urandom_range(0, 600));
  endtask

  function automatic logic [15:0] pick_noise(logic [15:0] high);
    unique case ($urandom_range(0, 2))
      0:       return 16'h0000;
      1:       return high;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic reset_pulse();
    @(negedge clk);
    core_reset_n = 1'b0;
    repeat (3) @(negedge clk);
    core_reset_n = 1'b1;
    model_restart();
  endtask

  logic [31:0] divisor_cases [12] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd4, 32'h7FFF_FFFF, 32'h8000_0000,
                                       32'hFFFF_FFFF, 32'h0001_0000, 32'h0000_FFFF, 32'h0001_0001, 32'h4000_0000};

  initial begin
    int seed;
    int result;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    result = $urandom(seed);
    $display("kalman_tb: seed %0d", seed);
    model_restart();

    // assert reset with an edge, since the register file sees no clock then
    #1 core_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    core_reset_n = 1'b1;
    repeat (4) @(negedge clk);

    // reset state seen at the outputs
    check(correction_valid == 1'b0 && correction_phase == '0 && correction_web == '0 && correction_status == '0,
          "outputs after reset");

    $display("kalman_tb: multiply-accumulate alone");
    check_mac(4000);

    $display("kalman_tb: divider alone");
    foreach (divisor_cases[i]) begin
      check_divider(divisor_cases[i]);
    end
    for (int i = 0; i < 200; i++) begin
      check_divider(($urandom_range(0, 1) == 0) ? 32'($urandom()) : (32'($urandom()) >> $urandom_range(0, 31)));
    end

    $display("kalman_tb: tracking with valid measurements");
    for (int w = 0; w < 12; w++) begin
      near_measurement(64, 1'b1, 1'b1, 1'b1);
      run_window(1'b0, 30);
    end

    $display("kalman_tb: missing marks and time stamps");
    for (int w = 0; w < 12; w++) begin
      near_measurement(64, 1'($urandom()), 1'($urandom()), 1'($urandom()));
      run_window(1'b0, 10);
    end
    near_measurement(64, 1'b0, 1'b0, 1'b0);
    run_window(1'b0, 10);

    $display("kalman_tb: flat peaks");
    for (int w = 0; w < 4; w++) begin
      near_measurement(16, 1'b1, 1'b1, 1'b1);
      cross_flat = 1'($urandom());
      along_flat = 1'($urandom());
      run_window(1'b0, 5);
    end

    $display("kalman_tb: filter reset");
    near_measurement(64, 1'b1, 1'b1, 1'b1);
    run_window(1'b1, 5);
    for (int w = 0; w < 3; w++) begin
      near_measurement(64, 1'b1, 1'b0, 1'b1);
      run_window(1'b0, 5);
    end
    near_measurement(64, 1'b0, 1'b1, 1'b0);
    run_window(1'b1, 5);

    $display("kalman_tb: die variance driven to zero and to one");
    q_die = 16'h0000;
    r_die = 16'h0000;
    near_measurement(64, 1'b1, 1'b1, 1'b1);
    run_window(1'b1, 5);
    run_window(1'b0, 5);
    check(zero_reciprocals > 0, "a reciprocal of a sum that is not positive");
    q_die = 16'h0003;
    near_measurement(64, 1'b1, 1'b1, 1'b1);
    run_window(1'b0, 5);
    q_die = 16'h0000;
    for (int w = 0; w < 2; w++) begin
      near_measurement(64, 1'b1, 1'b1, 1'b1);
      run_window(1'b0, 5);
    end
    check(saturated_reciprocals > 0, "a reciprocal saturated");
    q_die = 16'h0010;
    r_die = 16'h0100;

    $display("kalman_tb: back-to-back windows");
    for (int w = 0; w < 4; w++) begin
      near_measurement(200, 1'b1, 1'b1, 1'b1);
      run_window(1'b0, 0);
    end

    $display("kalman_tb: core reset during an update");
    near_measurement(64, 1'b1, 1'b1, 1'b1);
    @(negedge clk);
    measure_valid = 1'b1;
    @(negedge clk);
    measure_valid = 1'b0;
    repeat (120) @(negedge clk);
    reset_pulse();
    repeat (LATENCY_MAX) @(negedge clk);
    check(correction_valid == 1'b0 && correction_phase == '0 && correction_web == '0 && correction_status == '0,
          "no correction from an update cut by reset");
    for (int w = 0; w < 3; w++) begin
      near_measurement(64, 1'b1, 1'b1, 1'b1);
      run_window(1'b0, 5);
    end

    $display("kalman_tb: saturation and wide values");
    for (int w = 0; w < 60; w++) begin
      wild_measurement();
      run_window(($urandom_range(0, 9) == 0), 3);
    end

    $display("kalman_tb: covariance grown to saturation, then collapsed");
    for (int episode = 0; episode < 20; episode++) begin
      int grow;
      grow = $urandom_range(5, 39);
      for (int w = 0; w < 60; w++) begin
        wild_measurement();
        if (w < grow) begin
          q_print = pick_noise(16'hFFFF);
          q_rate = pick_noise(16'hFFFF);
          q_die = pick_noise(16'hFFFF);
          q_web = pick_noise(16'hFFFF);
          r_print = ($urandom_range(0, 1) == 0) ? 16'h0000 : 16'hFFFF;
          r_die = ($urandom_range(0, 1) == 0) ? 16'h0000 : 16'hFFFF;
          r_web = ($urandom_range(0, 1) == 0) ? 16'h0000 : 16'hFFFF;
          cross_found = ($urandom_range(0, 4) == 0);
          along_found = ($urandom_range(0, 4) == 0);
          timestamp_valid = ($urandom_range(0, 4) == 0);
        end else begin
          q_print = 16'($urandom_range(0, 2) == 0);
          q_rate = 16'($urandom_range(0, 2) == 0);
          q_die = 16'($urandom_range(0, 2) == 0);
          q_web = 16'($urandom_range(0, 2) == 0);
          r_print = 16'($urandom_range(0, 2) == 0);
          r_die = 16'($urandom_range(0, 2) == 0);
          r_web = 16'($urandom_range(0, 2) == 0);
          cross_found = ($urandom_range(0, 9) != 0);
          along_found = ($urandom_range(0, 9) != 0);
          timestamp_valid = ($urandom_range(0, 9) != 0);
        end
        run_window(w == 0, 0);
      end
    end
    $display("kalman_tb: products saturated inside the filter %0d times", saturated_products);

    $display("kalman_tb: long tracking from wide values");
    for (int w = 0; w < 20; w++) begin
      near_measurement(400, 1'($urandom_range(0, 4) != 0), 1'($urandom_range(0, 4) != 0), 1'($urandom_range(0, 4) != 0));
      run_window(1'b0, 2);
    end

    repeat (LATENCY_MAX) @(negedge clk);
    check(unheld == 0, $sformatf("outputs changed between corrections %0d times", unheld));
    check(pulses == windows, $sformatf("correction_valid pulses %0d for %0d windows", pulses, windows));

    // the filter stimulus must reach the saturations of its own steps
    $display("kalman_tb: saturated products %0d, sums %0d, reciprocals %0d, webs %0d; zero reciprocals %0d",
             saturated_products, saturated_sums, saturated_reciprocals, saturated_webs, zero_reciprocals);
    check(saturated_sums > 0, "a sum saturated");
    check(saturated_webs > 0, "a web offset saturated");

    $display("kalman_tb: %0d windows, latency %0d cycles", windows, LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
