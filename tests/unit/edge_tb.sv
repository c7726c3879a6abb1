// Edge unit testbench

`timescale 1ns / 1ps

module edge_tb;

  localparam int WIDTH = 2048;
  localparam int SLOTS = 8;

  localparam int PIX0 = 0;
  localparam int MAG0 = 2;
  localparam int DIR = 4;

  localparam int POINT = 0;
  localparam int CENTRE_END = 1;
  localparam int CENTRE_START = 2;

  localparam int STRUCTURED = 0;
  localparam int NOISE = 1;
  localparam int RAMPS = 2;
  localparam int CHECKERS = 3;
  localparam int BORDERS = 4;

  localparam int NO_GAPS = 0;
  localparam int SOME_GAPS = 1;
  localparam int MANY_GAPS = 2;
  localparam int STALLED = 3;

  // A build with STALL_EVERY set leaves one idle cycle after that many pixels of the dense run, which
  // the throughput check must reject.
`ifdef STALL_EVERY
  localparam int STALL_PERIOD = `STALL_EVERY;
`else
  localparam int STALL_PERIOD = 0;
`endif

  typedef struct {
    int kind;
    int x;
    int line;
    int x16;
    int y16;
    int family;
    bit optional;
  } event_t;

  logic clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic pixel_valid = 1'b0;
  logic [7:0] pixel_data = 8'd0;
  logic [10:0] pixel_x = 11'd0;
  logic [11:0] line_number = 12'd0;
  logic line_end = 1'b0;
  logic line_complete = 1'b0;
  logic [7:0] edge_threshold = 8'd24;
  logic bist_owns = 1'b0;
  logic functional_enable = 1'b1;
  logic bist_enable = 1'b0;
  logic bist_a_men = 1'b0;
  logic bist_a_wen = 1'b0;
  logic bist_a_ren = 1'b0;
  logic [8:0] bist_a_address = 9'd0;
  logic [31:0] bist_a_data = 32'd0;
  logic bist_b_men = 1'b0;
  logic bist_b_wen = 1'b0;
  logic bist_b_ren = 1'b0;
  logic [8:0] bist_b_address = 9'd0;
  logic [31:0] bist_b_data = 32'd0;

  logic [4:0]         buffer_read_enable;
  logic [4:0][8:0]    buffer_read_address;
  logic [4:0][31:0]   buffer_read_data;
  logic [4:0]         buffer_write_enable;
  logic [4:0][8:0]    buffer_write_address;
  logic [4:0][31:0]   buffer_write_data;
  logic [4:0][31:0]   buffer_write_mask;
  logic [4:0][31:0]   bist_read_a;
  logic [4:0][31:0]   bist_read_b;
  logic               point_valid;
  logic [10:0]        point_x;
  logic [11:0]        point_line;
  logic signed [16:0] point_x16;
  logic signed [17:0] point_y16;
  logic               point_family;
  logic               centre_start;
  logic               centre_end;
  logic [11:0]        centre_line;

  prc_edge u_edge (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .pixel_valid          (pixel_valid),
    .pixel_data           (pixel_data),
    .pixel_x              (pixel_x),
    .line_number          (line_number),
    .line_end             (line_end),
    .line_complete        (line_complete),
    .edge_threshold       (edge_threshold),
    .bist_owns            (bist_owns),
    .event_valid          (1'b0),
    .event_release        (),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_mask    (buffer_write_mask),
    .point_valid          (point_valid),
    .point_x              (point_x),
    .point_line           (point_line),
    .point_x16            (point_x16),
    .point_y16            (point_y16),
    .point_family         (point_family),
    .centre_start         (centre_start),
    .centre_end           (centre_end),
    .centre_line          (centre_line)
  );

  prc_line_buffers u_line_buffers (
    .clk               (clk),
    .scan_en           (1'b0),
    .core_reset_n      (core_reset_n),
    .read_enable       (buffer_read_enable),
    .read_address      (buffer_read_address),
    .read_data         (buffer_read_data),
    .write_enable      (buffer_write_enable),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data),
    .write_mask        (buffer_write_mask),
    .functional_enable (functional_enable),
    .bist_enable       (bist_enable),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_a_address    (bist_a_address),
    .bist_a_data       (bist_a_data),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_b_address    (bist_b_address),
    .bist_b_data       (bist_b_data),
    .bist_read_a       (bist_read_a),
    .bist_read_b       (bist_read_b)
  );

  // run a 120 MHz clock
  always #4.1665 clk = !clk;

  // reference state
  byte unsigned row_pixels [SLOTS][WIDTH];
  int row_length [SLOTS];
  bit row_complete [SLOTS];
  int row_number [SLOTS];
  int lines_since_reset = 0;
  int complete_run = 0;
  int current_number = 0;
  int lines_sent = 0;
  event_t expected [$];

  int passed = 0;
  int failed = 0;
  int points_seen = 0;
  int points_expected = 0;
  int sector_count [4];
  int axis_count [4];
  int falling_count = 0;
  int diagonal_down_count = 0;
  int reported = 0;
  int collisions = 0;
  int unsigned random_state = 32'h1234_5678;
  int stall_count = 0;

  // points seen by line and x, for the checks at known places
  int seen_x16 [int];
  int seen_y16 [int];
  int seen_family [int];

  // count checks
  function automatic void pass_check();
    passed++;
  endfunction

  function automatic void fail_check(input string message);
    failed++;
    if (reported < 20) begin
      $display("FAIL at %0t: %s", $time, message);
      reported++;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // reference gradient at row s (counted from the last reset), pixel x
  function automatic int pixel_at(input int s, input int x);
    return int'(row_pixels[s % SLOTS][x]);
  endfunction

  function automatic void gradient_at(input int s, input int x, output int magnitude, output int direction);
    int gx;
    int gy;
    int ax;
    int ay;
    int sector;
    if (x == 0 || x == WIDTH - 1) begin
      magnitude = 0;
      direction = 0;
      return;
    end
    gx = pixel_at(s - 1, x + 1) + 2 * pixel_at(s, x + 1) + pixel_at(s + 1, x + 1)
       - pixel_at(s - 1, x - 1) - 2 * pixel_at(s, x - 1) - pixel_at(s + 1, x - 1);
    gy = pixel_at(s + 1, x - 1) + 2 * pixel_at(s + 1, x) + pixel_at(s + 1, x + 1)
       - pixel_at(s - 1, x - 1) - 2 * pixel_at(s - 1, x) - pixel_at(s - 1, x + 1);
    ax = (gx < 0) ? -gx : gx;
    ay = (gy < 0) ? -gy : gy;
    magnitude = (ax + ay) >> 3;
    if (128 * ay < 53 * ax) begin
      sector = 0;
    end else if (ay <= ax) begin
      sector = 1;
    end else if (53 * ay <= 128 * ax) begin
      sector = 2;
    end else begin
      sector = 3;
    end
    direction = ((gx < 0) ? 8 : 0) + ((gy < 0) ? 4 : 0) + sector;
  endfunction

  // expected points of centre line n - 2 while line n is received
  function automatic void expect_points(input int n, input bit optional);
    int c;
    int last;
    int m0;
    int ma;
    int mb;
    int direction;
    int unused;
    int sx;
    int sy;
    int d;
    int q;
    int offset;
    event_t point;
    c = n - 2;
    last = row_complete[n % SLOTS] ? WIDTH - 2 : row_length[n % SLOTS] - 3;
    for (int x = 1; x <= last; x++) begin
      gradient_at(c, x, m0, direction);
      if ((direction & 3) == 0) begin
        sx = 1;
        sy = 0;
      end else if ((direction & 3) == 3) begin
        sx = 0;
        sy = 1;
      end else if (((direction >> 3) & 1) == ((direction >> 2) & 1)) begin
        sx = 1;
        sy = 1;
      end else begin
        sx = 1;
        sy = -1;
      end
      gradient_at(c - sy, x - sx, ma, unused);
      gradient_at(c + sy, x + sx, mb, unused);
      if (m0 > int'(edge_threshold) && m0 > ma && m0 >= mb) begin
        d = 2 * m0 - ma - mb;
        q = (8 * ((mb >= ma) ? mb - ma : ma - mb)) / d;
        offset = (mb >= ma) ? q : -q;
        point.kind = POINT;
        point.x = x;
        point.line = row_number[c % SLOTS];
        point.x16 = 16 * x + offset * sx;
        point.y16 = 16 * row_number[c % SLOTS] + offset * sy;
        point.family = ((direction & 3) < 2) ? 1 : 0;
        point.optional = optional;
        expected.push_back(point);
        axis_count[(sx == 0) ? 1 : (sy == 0) ? 0 : (sy == 1) ? 2 : 3]++;
        points_expected++;
      end
    end
  endfunction

  function automatic void expect_marker(input int kind, input int line);
    event_t marker;
    marker.kind = kind;
    marker.x = 0;
    marker.line = line;
    marker.x16 = 0;
    marker.y16 = 0;
    marker.family = 0;
    marker.optional = 1'b0;
    expected.push_back(marker);
  endfunction

  // expect the start of centre line n - 2 with the first token of line n
  function automatic void start_line(input int n);
    if (n >= 2) begin
      expect_marker(CENTRE_START, row_number[(n - 2) % SLOTS]);
    end
  endfunction

  // record a finished line in the reference
  function automatic void finish_line(input bit complete, input bit restart_numbers);
    int n;
    n = lines_since_reset;
    row_number[n % SLOTS] = current_number;
    if (n >= 2) begin
      expect_marker(CENTRE_END, row_number[(n - 2) % SLOTS]);
    end
    if (!complete) begin
      complete_run = 0;
    end else if (complete_run < 4) begin
      complete_run++;
    end
    lines_since_reset++;
    if (restart_numbers) begin
      current_number = 0;
    end else if (current_number < 4095) begin
      current_number++;
    end
  endfunction

  // test image
  function automatic int image_value(input int pattern, input int s, input int x);
    int value;
    int t;
    case (pattern)
      STRUCTURED: begin
        value = (x > 100 && x <= 1500) ? 200 : 40;
        if (s >= 12) begin
          value += 55;
        end
        if (x >= 600 + 3 * s && x < 620 + 3 * s) begin
          value = 10;
        end
        if (x >= 1800 - 2 * s && x < 1830 - 2 * s) begin
          value = 250;
        end
      end
      NOISE: begin
        value = random_below(256);
      end
      RAMPS: begin
        t = 16 * x - (16000 + 7 * s);
        value = 128 + (t * 25) / 16;
        t = 16 * x - (8000 - 5 * s);
        if (t > -1200 && t < 1200) begin
          value = 60 + random_below(5);
        end
        if (x > 200 && x < 400 && s % 9 > 4) begin
          value = 180 - (x - 200) / 3;
        end
        value += random_below(9) - 4;
      end
      CHECKERS: begin
        value = (((x / 3) + (s / 3)) % 2 == 1) ? 255 : 0;
      end
      default: begin
        value = (x <= 1 || x >= 2045) ? 255 : 0;
        if (x == 2046 && s % 2 == 1) begin
          value = 0;
        end
        if (x >= 1000 && x < 1003) begin
          value = 255;
        end
        value += (value == 0) ? random_below(4) : -random_below(4);
      end
    endcase
    if (value < 0) begin
      value = 0;
    end
    if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  function automatic int gap_length(input int gaps);
    int gap;
    gap = 0;
    if (gaps == SOME_GAPS && random_below(10) == 0) begin
      gap = 1 + random_below(3);
    end
    if (gaps == MANY_GAPS && random_below(2) == 0) begin
      gap = 1 + random_below(5);
    end
    if (gaps == STALLED) begin
      stall_count++;
      gap = int'(stall_count % STALL_PERIOD == 0);
    end
    return gap;
  endfunction

  // drive one cycle of the parser outputs
  task automatic drive(input bit valid, input int data, input int x, input bit finish, input bit complete);
    @(posedge clk);
    pixel_valid <= valid;
    pixel_data <= 8'(data);
    pixel_x <= 11'(x);
    line_end <= finish;
    line_complete <= complete;
    line_number <= 12'(current_number);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 0, 0, 1'b0, 1'b0);
    end
  endtask

  // send one line packet, cut after length pixels, or at bist_at by the BIST taking the macros
  // The expected points go into the queue before the line is sent, because they leave the edge unit
  // while the line is still received.
  task automatic send_line(input int pattern, input int length, input int gaps, input int bist_at,
                           input bit restart_numbers);
    int n;
    int received;
    n = lines_since_reset;
    received = (bist_at >= 0) ? bist_at : length;
    for (int x = 0; x < received; x++) begin
      row_pixels[n % SLOTS][x] = 8'(image_value(pattern, lines_sent, x));
    end
    row_length[n % SLOTS] = received;
    row_complete[n % SLOTS] = received == WIDTH;
    start_line(n);
    if (complete_run >= 4) begin
      expect_points(n, bist_at >= 0);
    end
    if (length == 0) begin
      idle(1);
    end
    for (int x = 0; x < received; x++) begin
      idle(gap_length(gaps));
      drive(1'b1, int'(row_pixels[n % SLOTS][x]), x, 1'b0, 1'b0);
    end
    if (bist_at >= 0) begin
      @(posedge clk);
      pixel_valid <= 1'b0;
      bist_owns <= 1'b1;
      take_macros();
    end
    idle(gap_length(gaps));
    drive(1'b0, 0, 0, 1'b1, received == WIDTH);
    finish_line(received == WIDTH, restart_numbers);
    lines_sent++;
    if (received == 0) begin
      idle(1);
    end
  endtask

  // mark points still in flight as optional when the BIST takes the macros
  function automatic void take_macros();
    for (int i = 0; i < expected.size(); i++) begin
      expected[i].optional = 1'b1;
    end
    complete_run = 0;
  endfunction

  // run a BIST session that overwrites every buffer, with dropped lines meanwhile
  task automatic run_bist(input int dropped_lines);
    fork
      begin
        repeat (4) @(posedge clk);
        functional_enable <= 1'b0;
        @(posedge clk);
        bist_enable <= 1'b1;
        @(posedge clk);
        for (int address = 0; address < 512; address++) begin
          @(posedge clk);
          bist_b_men <= 1'b1;
          bist_b_wen <= 1'b1;
          bist_b_address <= 9'(address);
          bist_b_data <= next_random();
        end
        @(posedge clk);
        bist_b_men <= 1'b0;
        bist_b_wen <= 1'b0;
        @(posedge clk);
        @(posedge clk);
        bist_enable <= 1'b0;
        @(posedge clk);
        @(posedge clk);
        functional_enable <= 1'b1;
        @(posedge clk);
        bist_owns <= 1'b0;
      end
      begin
        for (int line = 0; line < dropped_lines; line++) begin
          idle(40);
          drive(1'b0, 0, 0, 1'b1, 1'b0);
          row_length[lines_since_reset % SLOTS] = 0;
          row_complete[lines_since_reset % SLOTS] = 1'b0;
          start_line(lines_since_reset);
          finish_line(1'b0, 1'b0);
          idle(1);
        end
      end
    join
  endtask

  // reset the core domain in the middle of a line
  task automatic reset_core(input int pattern, input int pixels);
    int n;
    n = lines_since_reset;
    for (int x = 0; x < pixels; x++) begin
      row_pixels[n % SLOTS][x] = 8'(image_value(pattern, lines_sent, x));
    end
    row_length[n % SLOTS] = pixels;
    row_complete[n % SLOTS] = 1'b0;
    start_line(n);
    if (complete_run >= 4) begin
      expect_points(n, 1'b1);
    end
    for (int x = 0; x < pixels; x++) begin
      drive(1'b1, int'(row_pixels[n % SLOTS][x]), x, 1'b0, 1'b0);
    end
    @(negedge clk);
    core_reset_n = 1'b0;
    pixel_valid = 1'b0;
    expected.delete();
    lines_since_reset = 0;
    complete_run = 0;
    current_number = 0;
    repeat (3) @(negedge clk);
    core_reset_n = 1'b1;
    lines_sent++;
  endtask

  task automatic drain();
    idle(40);
    for (int i = 0; i < expected.size(); i++) begin
      if (!expected[i].optional) begin
        fail_check($sformatf("event kind %0d line %0d x %0d never came", expected[i].kind, expected[i].line,
                             expected[i].x));
      end
    end
    expected.delete();
  endtask

  task automatic send_lines(input int pattern, input int count, input int gaps);
    for (int line = 0; line < count; line++) begin
      send_line(pattern, WIDTH, gaps, -1, 1'b0);
    end
  endtask

  // compare every output event with the reference
  function automatic bit same_event(input event_t a, input event_t b);
    return a.kind == b.kind && a.x == b.x && a.line == b.line && a.x16 == b.x16 && a.y16 == b.y16 &&
           a.family == b.family;
  endfunction

  function automatic void observe(input event_t seen);
    while (expected.size() > 0 && expected[0].optional && !same_event(expected[0], seen)) begin
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail_check($sformatf("unexpected event kind %0d line %0d x %0d", seen.kind, seen.line, seen.x));
    end else if (!same_event(expected[0], seen)) begin
      fail_check({$sformatf("event kind %0d x %0d line %0d x16 %0d y16 %0d family %0d, ", seen.kind, seen.x,
                            seen.line, seen.x16, seen.y16, seen.family),
                  $sformatf("expected kind %0d x %0d line %0d x16 %0d y16 %0d family %0d", expected[0].kind,
                            expected[0].x, expected[0].line, expected[0].x16, expected[0].y16,
                            expected[0].family)});
      void'(expected.pop_front());
    end else begin
      pass_check();
      void'(expected.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    event_t seen;
    if (core_reset_n) begin
      if (int'(point_valid) + int'(centre_start) + int'(centre_end) > 1) begin
        fail_check("two output events in one cycle");
      end
      seen.x = 0;
      seen.x16 = 0;
      seen.y16 = 0;
      seen.family = 0;
      seen.optional = 1'b0;
      if (point_valid) begin
        seen.kind = POINT;
        seen.x = int'(point_x);
        seen.line = int'(point_line);
        seen.x16 = int'(point_x16);
        seen.y16 = int'(point_y16);
        seen.family = int'(point_family);
        observe(seen);
        if (point_line != centre_line) begin
          fail_check("point line differs from the centre line");
        end
        seen_x16[seen.line * WIDTH + seen.x] = seen.x16;
        seen_y16[seen.line * WIDTH + seen.x] = seen.y16;
        seen_family[seen.line * WIDTH + seen.x] = seen.family;
        points_seen++;
        if (seen.x16 < 16 * seen.x) begin
          falling_count++;
        end
        if (seen.y16 < 16 * seen.line) begin
          diagonal_down_count++;
        end
        sector_count[2 * seen.family + int'(seen.x16 % 16 != 0 || seen.y16 % 16 != 0)]++;
      end
      if (centre_end) begin
        seen.kind = CENTRE_END;
        seen.line = int'(centre_line);
        observe(seen);
      end
      if (centre_start) begin
        seen.kind = CENTRE_START;
        seen.line = int'(centre_line);
        observe(seen);
      end
    end
  end

  // check buffer port rules
  logic bist_owns_before = 1'b0;

  task automatic check_ports(input string name, input logic read_enable, input logic [8:0] read_address,
                             input logic write_enable, input logic [8:0] write_address);
    if (functional_enable && read_enable && write_enable && read_address == write_address) begin
      collisions++;
      fail_check($sformatf("%s read and written at address %0d in one cycle", name, read_address));
    end
  endtask

  always @(posedge clk) begin
    check_ports("pix0", u_line_buffers.u_pix0.a_read_enable, u_line_buffers.u_pix0.a_address,
                u_line_buffers.u_pix0.b_write_enable, u_line_buffers.u_pix0.b_address);
    check_ports("pix1", u_line_buffers.u_pix1.a_read_enable, u_line_buffers.u_pix1.a_address,
                u_line_buffers.u_pix1.b_write_enable, u_line_buffers.u_pix1.b_address);
    check_ports("mag0", u_line_buffers.u_mag0.a_read_enable, u_line_buffers.u_mag0.a_address,
                u_line_buffers.u_mag0.b_write_enable, u_line_buffers.u_mag0.b_address);
    check_ports("mag1", u_line_buffers.u_mag1.a_read_enable, u_line_buffers.u_mag1.a_address,
                u_line_buffers.u_mag1.b_write_enable, u_line_buffers.u_mag1.b_address);
    check_ports("dir", u_line_buffers.u_dir.a_read_enable, u_line_buffers.u_dir.a_address,
                u_line_buffers.u_dir.b_write_enable, u_line_buffers.u_dir.b_address);
    if (bist_owns_before && (buffer_read_enable != 5'b00000 || buffer_write_enable != 5'b00000)) begin
      fail_check("buffer access issued while the BIST owns the macros");
    end
    bist_owns_before <= bist_owns;
  end

  // count tokens and buffer writes of the dense run at the unit's ports
  bit measuring = 1'b0;
  longint cycle = 0;
  longint run_first = -1;
  longint run_last = 0;
  longint run_tokens = 0;
  longint run_pixels = 0;
  int run_lines = 0;
  longint line_first = 0;
  longint line_last = 0;
  int line_pixels = 0;
  int slow_lines = 0;
  real lowest_line_rate = 1.0;
  int pixel_words = 0;
  int magnitude_words = 0;
  int direction_words = 0;

  always @(posedge clk) begin
    cycle++;
    if (measuring && core_reset_n) begin
      if (pixel_valid || line_end) begin
        if (run_first < 0) begin
          run_first = cycle;
        end
        run_last = cycle;
        run_tokens++;
      end
      if (pixel_valid) begin
        if (line_pixels == 0) begin
          line_first = cycle;
        end
        line_last = cycle;
        line_pixels++;
        run_pixels++;
      end
      if (line_end) begin
        if (line_pixels > 0) begin
          if (real'(line_pixels) / real'(line_last - line_first + 1) < lowest_line_rate) begin
            lowest_line_rate = real'(line_pixels) / real'(line_last - line_first + 1);
          end
          if (line_last - line_first + 1 != longint'(line_pixels)) begin
            slow_lines++;
          end
        end
        run_lines++;
        line_pixels = 0;
      end
      pixel_words += int'(buffer_write_enable[PIX0]);
      magnitude_words += int'(buffer_write_enable[MAG0]);
      direction_words += int'(buffer_write_enable[DIR]);
    end
  end

`ifdef BREAK_DROP_PIXEL
  // Clear one pixel token just inside the unit, as a unit that loses a pixel would.
  always @(negedge clk) begin
    if (measuring && run_lines == 100 && u_edge.token_pixel[0] && u_edge.token_field[0] == 12'd1003) begin
      u_edge.token_pixel[0] = 1'b0;
    end
  end
`endif

  // send complete lines back to back and measure the pixel rate
  task automatic dense_run(input int lines);
    int points_before;
    int expected_before;
    int failed_before;
    int mismatches;
    real pixel_rate;
    real token_rate;
    points_before = points_seen;
    expected_before = points_expected;
    failed_before = failed;
    run_first = -1;
    run_tokens = 0;
    run_pixels = 0;
    run_lines = 0;
    line_pixels = 0;
    slow_lines = 0;
    lowest_line_rate = 1.0;
    pixel_words = 0;
    magnitude_words = 0;
    direction_words = 0;
    current_number = 0;
    measuring = 1'b1;
    send_lines(NOISE, lines, (STALL_PERIOD > 0) ? STALLED : NO_GAPS);
    drain();
    measuring = 1'b0;
    mismatches = failed - failed_before;

    // report the rates
    pixel_rate = real'(run_pixels) / real'(run_last - run_first + 1);
    token_rate = real'(run_tokens) / real'(run_last - run_first + 1);
    $display("  %0d lines, %0d pixels and %0d line ends in %0d cycles", run_lines, run_pixels,
             run_tokens - run_pixels, run_last - run_first + 1);
    $display("  MEASURED edge pixels_per_cycle_in_line %0.4f (lowest line)", lowest_line_rate);
    $display("  MEASURED edge tokens_per_cycle %0.4f", token_rate);
    $display("  MEASURED edge pixels_per_cycle_with_line_ends %0.4f", pixel_rate);
    $display("  %0d edge points, %0d line buffer words written (pix0 %0d, mag0 %0d, dir %0d)",
             points_seen - points_before, pixel_words + magnitude_words + direction_words, pixel_words,
             magnitude_words, direction_words);

    // check rate and losses
    if (run_lines != lines || run_pixels != longint'(lines) * WIDTH) begin
      fail_check($sformatf("dense run sent %0d pixels in %0d lines", run_pixels, run_lines));
    end else if (slow_lines > 0 || lowest_line_rate < 1.0) begin
      fail_check($sformatf("%0d lines taken below one pixel per cycle, lowest %0.4f", slow_lines,
                           lowest_line_rate));
    end else if (run_tokens != run_last - run_first + 1) begin
      fail_check($sformatf("%0d idle cycles between the lines", run_last - run_first + 1 - run_tokens));
    end else begin
      pass_check();
    end
    if (4 * longint'(pixel_words) != run_pixels || magnitude_words != lines * WIDTH / 4 ||
        direction_words != lines * WIDTH / 4) begin
      fail_check($sformatf("line buffer words written pix0 %0d, mag0 %0d, dir %0d for %0d lines", pixel_words,
                           magnitude_words, direction_words, lines));
    end else begin
      pass_check();
    end
    if (mismatches > 0 || points_seen - points_before != points_expected - expected_before) begin
      fail_check($sformatf("dense run gave %0d edge points, the reference %0d, %0d events differ",
                           points_seen - points_before, points_expected - expected_before, mismatches));
    end else begin
      pass_check();
    end
  endtask

  // check points at known places of the structured image
  task automatic check_known_point(input int line, input int x, input int x16, input int y16,
                                   input int family);
    int key;
    key = line * WIDTH + x;
    if (!seen_x16.exists(key)) begin
      fail_check($sformatf("no edge point at line %0d x %0d", line, x));
    end else if (seen_x16[key] != x16 || seen_y16[key] != y16 || seen_family[key] != family) begin
      fail_check($sformatf("edge point at line %0d x %0d is x16 %0d y16 %0d family %0d", line, x,
                           seen_x16[key], seen_y16[key], seen_family[key]));
    end else begin
      pass_check();
    end
  endtask

  task automatic check_no_point(input int line, input int x);
    if (seen_x16.exists(line * WIDTH + x)) begin
      fail_check($sformatf("edge point at line %0d x %0d, where none is", line, x));
    end else begin
      pass_check();
    end
  endtask

  initial begin
    int points_before;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    end
    $display("edge unit test, random state %08x", random_state);
    repeat (4) @(negedge clk);
    core_reset_n = 1'b1;
    idle(5);

    // step edges at known places, lines back to back
    $display("structured image, no gaps");
    edge_threshold <= 8'd24;
    send_lines(STRUCTURED, 18, NO_GAPS);
    drain();
    for (int line = 2; line <= 15; line++) begin
      if (line >= 10 && line <= 13) begin
        continue;
      end
      check_known_point(line, 100, 1608, 16 * line, 1);
      check_known_point(line, 1500, 24008, 16 * line, 1);
      check_no_point(line, 101);
      check_no_point(line, 1501);
    end
    for (int x = 50; x <= 2000; x += 150) begin
      if (x != 650 && x != 1550 && x != 1700 && x != 1850) begin
        check_known_point(11, x, 16 * x, 16 * 11 + 8, 0);
        check_no_point(12, x);
      end
    end
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // noise with gaps between pixels
    $display("noise, some gaps");
    send_lines(NOISE, 8, SOME_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // short and dropped lines restart suppression
    $display("short and dropped lines");
    send_line(NOISE, 1000, SOME_GAPS, -1, 1'b0);
    send_lines(NOISE, 5, NO_GAPS);
    send_line(NOISE, 0, NO_GAPS, -1, 1'b0);
    idle(1);
    send_line(NOISE, 0, NO_GAPS, -1, 1'b0);
    send_lines(NOISE, 6, NO_GAPS);
    send_line(NOISE, 2047, NO_GAPS, -1, 1'b0);
    send_lines(NOISE, 5, SOME_GAPS);
    send_line(NOISE, 3, NO_GAPS, -1, 1'b0);
    send_lines(NOISE, 5, NO_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // BIST takes the macros in the middle of a line and overwrites them
    $display("BIST in the middle of a line");
    send_lines(NOISE, 2, NO_GAPS);
    points_before = points_seen;
    send_line(NOISE, WIDTH, NO_GAPS, 700, 1'b0);
    run_bist(3);
    send_lines(NOISE, 7, SOME_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // core reset in the middle of a line
    $display("core reset in the middle of a line");
    send_lines(NOISE, 2, NO_GAPS);
    reset_core(NOISE, 900);
    idle(3);
    send_lines(NOISE, 7, NO_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // line numbers restart at a time stamp and saturate
    $display("line numbers restart and saturate");
    send_line(RAMPS, WIDTH, NO_GAPS, -1, 1'b1);
    send_lines(RAMPS, 3, NO_GAPS);
    // Jump close to saturation instead of sending 4,000 lines.
    current_number = 4092;
    send_lines(RAMPS, 8, SOME_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // blurred edges for sub-pixel offsets, many gaps
    $display("ramps, many gaps, threshold 8");
    edge_threshold <= 8'd8;
    send_lines(RAMPS, 10, MANY_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // largest gradients
    $display("checkers, threshold 0");
    edge_threshold <= 8'd0;
    send_lines(CHECKERS, 8, NO_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // edges next to both ends of the line
    $display("edges at the line ends");
    edge_threshold <= 8'd24;
    send_lines(BORDERS, 8, SOME_GAPS);
    drain();
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // Lines WIN_LINE_START - 2 to WIN_LINE_START + 225 are received for a window of the largest
    // WIN_LINE_COUNT (224).
    $display("dense window, one pixel per cycle");
    dense_run(228);
    $display("  %0d points, %0d checks passed, %0d failed", points_seen, passed, failed);

    // highest threshold
    $display("noise, threshold 255");
    edge_threshold <= 8'd255;
    points_before = points_seen;
    send_lines(NOISE, 7, NO_GAPS);
    drain();
    if (points_seen != points_before) begin
      fail_check("edge points above the highest threshold");
    end else begin
      pass_check();
    end

    $display("%0d points seen, %0d expected; family 0/1 whole and fractional: %0d %0d %0d %0d",
             points_seen, points_expected, sector_count[0], sector_count[1], sector_count[2],
             sector_count[3]);
    $display("%0d points placed left of their pixel, %0d above their line", falling_count,
             diagonal_down_count);
    $display("%0d reads of a word in the cycle of its write", collisions);
    $display("expected points across x, across y, on the falling and on the rising diagonal: %0d %0d %0d %0d",
             axis_count[0], axis_count[1], axis_count[2], axis_count[3]);
    if (points_seen < 10000 || falling_count == 0 || diagonal_down_count == 0 || axis_count[0] < 100 ||
        axis_count[1] < 100 || axis_count[2] < 100 || axis_count[3] < 100) begin
      fail_check("too few points of some kind to trust the run");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
