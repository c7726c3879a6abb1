// Window control unit testbench

`timescale 1ns / 1ps

module window_tb;

  localparam realtime CLK_HALF = 4.167ns;

  logic        clk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        centre_start = 1'b0;
  logic        centre_end = 1'b0;
  logic [11:0] centre_line = 12'd0;
  logic [11:0] stage_line_start = 12'd8;
  logic [7:0]  stage_line_count = 8'd32;
  logic        stage_window_enable = 1'b1;
  logic        timestamp_valid = 1'b0;
  logic [31:0] timestamp = 32'd0;
  logic        bist_owns = 1'b0;
  logic        scan_busy = 1'b0;

  logic        window_open;
  logic        window_active;
  logic        window_close;
  logic        window_abort;
  logic [3:0]  skipped_count;
  logic [7:0]  closed_count;
  logic [15:0] closed_timestamp;
  logic        closed_timestamp_valid;

  int passed = 0;
  int failed = 0;

  prc_window dut (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .centre_start           (centre_start),
    .centre_end             (centre_end),
    .centre_line            (centre_line),
    .stage_line_start       (stage_line_start),
    .stage_line_count       (stage_line_count),
    .stage_window_enable    (stage_window_enable),
    .timestamp_valid        (timestamp_valid),
    .timestamp              (timestamp),
    .bist_owns              (bist_owns),
    .scan_busy              (scan_busy),
    .window_open            (window_open),
    .window_active          (window_active),
    .window_close           (window_close),
    .window_abort           (window_abort),
    .skipped_count          (skipped_count),
    .closed_count           (closed_count),
    .closed_timestamp       (closed_timestamp),
    .closed_timestamp_valid (closed_timestamp_valid)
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

  // Model state
  bit          model_active = 1'b0;
  int          model_last_line = 0;
  int          model_skipped = 0;
  int          model_closed = 0;
  logic [15:0] model_stamp = 16'h0000;
  bit          model_stamp_seen = 1'b0;
  logic [15:0] model_closed_stamp = 16'h0000;
  bit          model_closed_stamp_valid = 1'b0;
  bit          model_open = 1'b0;
  bit          model_close = 1'b0;
  bit          model_abort = 1'b0;

  int opens = 0;
  int closes = 0;
  int aborts = 0;
  int skips = 0;

  task automatic model_reset();
    model_active = 1'b0;
    model_last_line = 0;
    model_skipped = 0;
    model_closed = 0;
    model_stamp = 16'h0000;
    model_stamp_seen = 1'b0;
    model_closed_stamp = 16'h0000;
    model_closed_stamp_valid = 1'b0;
    model_close = 1'b0;
    model_abort = 1'b0;
  endtask

  // One cycle of the model, from the inputs of that cycle
  task automatic model_cycle();
    bit first;
    bit skip;
    first = centre_start && centre_line == stage_line_start && stage_line_count != 0;
    model_open = first && stage_window_enable && !scan_busy && !bist_owns && !model_active && !model_close && !model_abort;
    skip = first && !model_open;
    model_abort = model_active && (timestamp_valid || bist_owns);
    model_close = model_active && !model_abort && centre_end && int'(centre_line) == model_last_line;
    if (model_open) begin
      model_active = 1'b1;
      model_last_line = int'(stage_line_start) + int'(stage_line_count) - 1;
      opens++;
    end else if (model_close || model_abort) begin
      model_active = 1'b0;
    end
    model_skipped = model_skipped + int'(skip) + int'(model_abort);
    if (model_skipped > 15) begin
      model_skipped = 15;
    end
    skips += int'(skip);
    aborts += int'(model_abort);
    if (model_close) begin
      closes++;
      model_closed = (model_closed + 1) % 256;
      model_closed_stamp = model_stamp;
      model_closed_stamp_valid = model_stamp_seen;
    end
    if (timestamp_valid) begin
      model_stamp = timestamp[15:0];
      model_stamp_seen = 1'b1;
    end else if (model_close) begin
      model_stamp_seen = 1'b0;
    end
  endtask

  // Check the open pulse in its cycle, then the registered outputs after the edge
  task automatic step(input string label);
    #0.5ns;
    model_cycle();
    check(window_open == model_open, $sformatf("%s: window_open %b, expected %b", label, window_open, model_open));
    @(posedge clk);
    #1ns;
    check(window_active == model_active && window_close == model_close && window_abort == model_abort,
          $sformatf("%s: active/close/abort %b%b%b, expected %b%b%b", label, window_active, window_close, window_abort,
                    model_active, model_close, model_abort));
    check(int'(skipped_count) == model_skipped && int'(closed_count) == model_closed,
          $sformatf("%s: skipped %0d closed %0d, expected %0d %0d", label, skipped_count, closed_count, model_skipped,
                    model_closed));
    check(closed_timestamp == model_closed_stamp && closed_timestamp_valid == model_closed_stamp_valid,
          $sformatf("%s: closed time stamp %h %b, expected %h %b", label, closed_timestamp, closed_timestamp_valid,
                    model_closed_stamp, model_closed_stamp_valid));
    centre_start = 1'b0;
    centre_end = 1'b0;
    timestamp_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step("idle");
    end
  endtask

  // One centre line from the edge unit: start, a few cycles of points, end
  task automatic centre(input int line, input int length);
    centre_line = 12'(line);
    centre_start = 1'b1;
    step($sformatf("start of line %0d", line));
    idle(length);
    centre_end = 1'b1;
    step($sformatf("end of line %0d", line));
    idle(2);
  endtask

  task automatic stamp(input logic [31:0] value);
    timestamp = value;
    timestamp_valid = 1'b1;
    step("time stamp");
  endtask

  task automatic apply_reset();
    @(posedge clk);
    #1ns;
    core_reset_n = 1'b0;
    model_reset();
    #1ns;
    check(!window_active && !window_close && !window_abort && skipped_count == 0 && closed_count == 0,
          "reset clears the window state at once");
    @(posedge clk);
    #1ns;
    core_reset_n = 1'b1;
  endtask

  initial begin
    int closes_before;

    $display("window_tb: start");
    apply_reset();
    idle(3);

    // A window over lines 8 to 39 opens at the start of line 8 and closes at the end of line 39
    $display("window_tb: open and close");
    stamp(32'h0001_2345);
    for (int line = 0; line < 44; line++) begin
      centre(line, 3);
      if (line == 8) begin
        check(window_active, "window active after its first line starts");
      end
    end
    check(closed_count == 1 && closed_timestamp == 16'h2345 && closed_timestamp_valid, "close counts and keeps the time stamp");
    check(!window_active, "window inactive after its last line");

    // The next window without a new time stamp closes with the stamp flagged old
    stage_line_start = 12'd50;
    stage_line_count = 8'd2;
    for (int line = 44; line < 56; line++) begin
      centre(line, 1);
    end
    check(closed_count == 2 && !closed_timestamp_valid && closed_timestamp == 16'h2345, "no new time stamp since the close");

    // The close uses the start and count taken at the open
    $display("window_tb: values taken at the open");
    stamp(32'h0000_0077);
    stage_line_start = 12'd3;
    stage_line_count = 8'd4;
    centre(0, 1);
    centre(1, 1);
    centre(2, 1);
    centre(3, 1);
    stage_line_start = 12'd1;
    stage_line_count = 8'd1;
    centre(4, 1);
    check(window_active, "a staging change during the window does not move the close");
    centre(5, 1);
    centre(6, 1);
    check(!window_active && closed_count == 3, "close at the line taken at the open");

    // Skips: count 0 opens nothing, WINDOW_ENABLE low, scan busy or BIST owning skip
    $display("window_tb: skips and aborts");
    stage_line_start = 12'd7;
    stage_line_count = 8'd0;
    centre(7, 1);
    check(skipped_count == 0 && !window_active, "WIN_LINE_COUNT 0 opens nothing and skips nothing");
    stage_line_count = 8'd1;
    stage_window_enable = 1'b0;
    centre(7, 1);
    stage_window_enable = 1'b1;
    scan_busy = 1'b1;
    centre(7, 1);
    scan_busy = 1'b0;
    bist_owns = 1'b1;
    centre(7, 1);
    bist_owns = 1'b0;
    check(skipped_count == 3 && closed_count == 3, "three skipped windows");

    // Aborts by a time stamp and by BIST
    stage_line_start = 12'd9;
    stage_line_count = 8'd3;
    centre(9, 1);
    check(window_active, "window open");
    stamp(32'h0000_0001);
    check(!window_active && skipped_count == 4, "a time stamp aborts the window");
    centre(9, 1);
    idle(3);
    bist_owns = 1'b1;
    step("BIST takes the macros");
    bist_owns = 1'b0;
    check(!window_active && skipped_count == 5, "BIST aborts the window");
    centre(11, 1);
    check(closed_count == 3, "no close after an abort");

    // An abort wins over a close in the same cycle
    stage_line_start = 12'd20;
    stage_line_count = 8'd1;
    centre_line = 12'd20;
    centre_start = 1'b1;
    step("open of a one-line window");
    timestamp = 32'h0000_0055;
    timestamp_valid = 1'b1;
    centre_end = 1'b1;
    step("close and time stamp together");
    check(window_abort && !window_close && closed_count == 3, "abort wins over close");
    idle(2);

    // A first line while a window is still open is skipped
    stage_line_start = 12'd30;
    stage_line_count = 8'd2;
    centre(30, 1);
    stage_line_start = 12'd31;
    centre(31, 1);
    check(!window_active && closed_count == 4 && skipped_count == 7, "first line during an open window is skipped");

    // A first line in the cycle of the close pulse is skipped
    stage_line_start = 12'd40;
    stage_line_count = 8'd1;
    centre_line = 12'd40;
    centre_start = 1'b1;
    step("open of a one-line window");
    centre_end = 1'b1;
    step("end of its line");
    centre_start = 1'b1;
    step("first line during the close pulse");
    check(!window_active && closed_count == 5 && skipped_count == 8, "first line in the close cycle is skipped");
    idle(2);

    // A one-line window at line 4095
    stage_line_start = 12'd4095;
    stage_line_count = 8'd1;
    centre(4095, 1);
    check(closed_count == 6, "window at the last line number");

    // Reset in mid-window, then an open in the first cycle after the reset
    $display("window_tb: reset");
    stage_line_start = 12'd2;
    stage_line_count = 8'd5;
    centre(2, 1);
    apply_reset();
    check(!window_active, "reset closes the window");
    centre(2, 1);
    check(window_active && closed_count == 0, "open right after reset");
    apply_reset();
    centre_line = 12'd2;
    centre_start = 1'b1;
    step("open in the first cycle after reset");
    idle(2);

    // Saturation of the skipped count and wrap of the closed count
    $display("window_tb: counters");
    stamp(32'h0000_0000);
    check(!window_active, "time stamp ends the window left open");
    stage_window_enable = 1'b0;
    for (int window = 0; window < 20; window++) begin
      centre(2, 0);
    end
    check(skipped_count == 15, "skipped count saturates at 15");
    stage_window_enable = 1'b1;
    stage_line_count = 8'd1;
    closes_before = int'(closed_count);
    for (int window = 0; window < 258; window++) begin
      centre(2, 0);
      if (window % 3 == 0) begin
        stamp($urandom);
      end
    end
    check(int'(closed_count) == (closes_before + 258) % 256, $sformatf("closed count wraps modulo 256 (%0d)", closed_count));

    // Random inputs against the model
    $display("window_tb: random inputs");
    for (int cycle = 0; cycle < 40000; cycle++) begin
      centre_start = ($urandom_range(0, 3) == 0);
      centre_end = ($urandom_range(0, 3) == 0);
      centre_line = 12'($urandom_range(0, 7));
      if ($urandom_range(0, 200) == 0) begin
        centre_line = 12'hFFF;
      end
      timestamp_valid = ($urandom_range(0, 40) == 0);
      timestamp = $urandom;
      if ($urandom_range(0, 30) == 0) begin
        bist_owns = ~bist_owns;
      end
      if ($urandom_range(0, 20) == 0) begin
        scan_busy = ~scan_busy;
      end
      if ($urandom_range(0, 50) == 0) begin
        stage_window_enable = ~stage_window_enable;
      end
      if ($urandom_range(0, 25) == 0) begin
        stage_line_start = 12'($urandom_range(0, 7));
        stage_line_count = 8'($urandom_range(0, 4));
        if ($urandom_range(0, 10) == 0) begin
          stage_line_start = 12'hFFF;
          stage_line_count = 8'($urandom_range(1, 255));
        end
      end
      step("random");
      if (cycle % 10000 == 9999) begin
        apply_reset();
      end
    end

    $display("window_tb: %0d opens, %0d closes, %0d aborts, %0d skips", opens, closes, aborts, skips);
    $display("window_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
