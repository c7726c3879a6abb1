// Edge unit

module prc_edge (
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               pixel_valid,
  input  logic [7:0]         pixel_data,
  input  logic [10:0]        pixel_x,
  input  logic [11:0]        line_number,
  input  logic               line_end,
  input  logic               line_complete,
  input  logic [7:0]         edge_threshold,
  input  logic               bist_owns,
  input  logic               event_valid,
  output logic               event_release,
  output logic [4:0]         buffer_read_enable,
  output logic [4:0][8:0]    buffer_read_address,
  input  logic [4:0][31:0]   buffer_read_data,
  output logic [4:0]         buffer_write_enable,
  output logic [4:0][8:0]    buffer_write_address,
  output logic [4:0][31:0]   buffer_write_data,
  output logic [4:0][31:0]   buffer_write_mask,
  output logic               point_valid,
  output logic [10:0]        point_x,
  output logic [11:0]        point_line,
  output logic signed [16:0] point_x16,
  output logic signed [17:0] point_y16,
  output logic               point_family,
  output logic               centre_start,
  output logic               centre_end,
  output logic [11:0]        centre_line
);

  localparam int PIX0 = 0;
  localparam int PIX1 = 1;
  localparam int MAG0 = 2;
  localparam int MAG1 = 3;
  localparam int DIR = 4;

  // pipeline stages
  // A buffer read issued by a token at stage s returns while that token is at s + 3, or s + 7 for
  // dir, whose buses carry two more register stages each way.
  localparam int PIX_ISSUE = 0;
  localparam int DIR_ISSUE = 1;
  localparam int PIX_TAKE = 3;
  localparam int GRADIENT = 4;
  localparam int MAG_ISSUE = 4;
  localparam int MAG_TAKE = 7;
  localparam int DIR_TAKE = 8;
  localparam int EDGE_TEST = 9;
  localparam int OUTPUT = 14;
  localparam int LAST = OUTPUT;

  // tokens
  // Every pixel and every line end travels down the pipeline as one token. A line end token carries
  // the number of the line before it in the field where a pixel token carries x, and when its line
  // was complete it stands for x = 2048, which flushes the last columns of the line. A time stamp or
  // configuration write travels as an event token, so it leaves in the order in which it arrived.
  logic [LAST:0]       token_pixel;
  logic [LAST:0]       token_flush;
  logic [LAST:0]       token_event;
  logic [DIR_TAKE:0]   token_complete;
  logic [EDGE_TEST:0]  token_enable;
  logic [LAST:0][11:0] token_field;

  logic [2:0]  complete_lines;
  logic [11:0] previous_number;

  logic [PIX_TAKE:0][7:0] pixel_value;

  logic        pix_read;
  logic        dir_read;
  logic        mag_read;
  logic        pix_write;
  logic        mag_write;
  logic        dir_write;

  logic [31:0] pix0_current;
  logic [31:0] pix0_next;
  logic [31:0] pix1_current;
  logic [31:0] pix1_next;
  logic        pix_take;
  logic [7:0]  row_new;
  logic [7:0]  row_mid;
  logic [7:0]  row_old;
  logic [9:0]  column_sum;
  logic [8:0]  column_diff;
  logic [2:0][9:0] sum_window;
  logic [2:0][8:0] diff_window;
  logic [31:0] pix_assembly;

  logic        gradient_zero;
  logic [10:0] gx;
  logic [10:0] gy;
  logic [10:0] gx_q;
  logic [10:0] gy_q;
  logic        zero_5;
  logic [9:0]  ax;
  logic [9:0]  ay;
  logic [9:0]  ax_6;
  logic [9:0]  ay_6;
  logic        gx_negative_6;
  logic        gy_negative_6;
  logic        zero_6;
  logic [10:0] magnitude_sum;
  logic [7:0]  magnitude;
  logic [15:0] ax_53;
  logic [15:0] ay_53;
  logic [7:0]  magnitude_7;
  logic [9:0]  ax_7;
  logic [9:0]  ay_7;
  logic [15:0] ax_53_7;
  logic [15:0] ay_53_7;
  logic        gx_negative_7;
  logic        gy_negative_7;
  logic        zero_7;
  logic [1:0]  sector;
  logic [3:0]  direction_8;

  logic [31:0] mag0_current;
  logic [31:0] mag0_next;
  logic [31:0] mag1_current;
  logic [31:0] mag1_next;
  logic        mag_take;
  logic [11:0] mag_position;
  logic        mag_step;
  logic        column_zero;
  logic [1:0]  mag_index;
  logic [7:0]  mag_centre;
  logic [7:0]  mag_upper;
  logic [2:0][7:0] upper_window;
  logic [2:0][7:0] centre_window;
  logic [2:0][7:0] lower_window;
  logic [31:0] mag_assembly;

  logic [15:0] dir_current;
  logic [15:0] dir_next;
  logic        dir_take;
  logic [11:0] dir_position;
  logic        dir_step;
  logic        dir_half;
  logic        read_upper;
  logic [15:0] dir_assembly;
  logic        thin;
  logic [1:0]  dir_index;
  logic [3:0]  centre_direction;
  logic [7:0]  m0;
  logic [7:0]  ma;
  logic [7:0]  mb;
  logic        axis_x;
  logic        axis_y;
  logic        axis_y_negative;

  logic        thin_9;
  logic [7:0]  m0_9;
  logic [7:0]  ma_9;
  logic [7:0]  mb_9;
  logic        axis_x_9;
  logic        axis_y_9;
  logic        axis_y_negative_9;
  logic        family_9;
  logic        is_point;
  logic        rising;
  logic [7:0]  difference;
  logic [8:0]  denominator;
  logic [3:0]  quotient;

  logic [OUTPUT:EDGE_TEST+1] point_live;
  logic [OUTPUT:EDGE_TEST+1] point_axis_x;
  logic [OUTPUT:EDGE_TEST+1] point_axis_y;
  logic [OUTPUT:EDGE_TEST+1] point_axis_y_negative;
  logic [OUTPUT:EDGE_TEST+1] point_falling;
  logic [OUTPUT:EDGE_TEST+1] point_family_stage;

  logic signed [4:0]  offset;
  logic signed [4:0]  offset_y;
  logic [10:0]        centre_x;
  logic signed [16:0] x16;
  logic signed [17:0] y16;

  logic        first_token;
  logic        line_started;
  logic [1:0]  lines_done;
  logic        start_due;
  logic        end_due;
  logic        end_late;
  logic        end_later;
  logic        event_due;
  logic [11:0] next_number;
  logic [11:0] start_number;

  logic [4:0]       read_enable_q;
  logic [4:0][8:0]  read_address_q;
  logic [4:0]       write_enable_q;
  logic [4:0][8:0]  write_address_q;
  logic             write_upper_q;

  // byte of a word pair, entry 0 from the word just read
  function automatic logic [7:0] pick_byte(input logic [31:0] current, input logic [7:0] first,
                                           input logic [1:0] index);
    logic [7:0] value;
    value = current[8 * index +: 8];
    if (index == 2'd0) begin
      value = first;
    end
    return value;
  endfunction

  // count complete lines for suppression
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      complete_lines <= 3'd0;
      previous_number <= 12'd0;
    end else begin
      if (bist_owns || (line_end && !line_complete)) begin
        complete_lines <= 3'd0;
      end else if (line_end && (complete_lines != 3'd4)) begin
        complete_lines <= complete_lines + 3'd1;
      end
      if (line_end) begin
        previous_number <= line_number;
      end
    end
  end

  // advance tokens
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      token_pixel <= '0;
      token_flush <= '0;
      token_event <= '0;
      token_complete <= '0;
      token_enable <= '0;
    end else begin
      token_pixel <= {token_pixel[LAST-1:0], pixel_valid};
      token_flush <= {token_flush[LAST-1:0], line_end};
      token_event <= {token_event[LAST-1:0], event_valid};
      token_complete <= {token_complete[DIR_TAKE-1:0], line_end && line_complete};
      token_enable <= {token_enable[EDGE_TEST-1:0] & {EDGE_TEST{!bist_owns}},
                       (complete_lines == 3'd4) && !bist_owns};
    end
  end

  always_ff @(posedge clk) begin
    token_field <= {token_field[LAST-1:0], line_end ? previous_number : {1'b0, pixel_x}};
    pixel_value <= {pixel_value[PIX_TAKE-1:0], pixel_data};
  end

  // issue reads one word ahead
  assign pix_read = token_pixel[PIX_ISSUE] && (token_field[PIX_ISSUE][1:0] == 2'd0);
  assign dir_read = token_pixel[DIR_ISSUE] && (token_field[DIR_ISSUE][1:0] == 2'd2);
  assign mag_read = token_pixel[MAG_ISSUE] && (token_field[MAG_ISSUE][1:0] == 2'd1);

  // take pixel words of lines n-1 and n-2
  assign pix_take = token_pixel[PIX_TAKE] && (token_field[PIX_TAKE][1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (pix_take) begin
      pix0_current <= pix0_next;
      pix0_next <= buffer_read_data[PIX0];
      pix1_current <= pix1_next;
      pix1_next <= buffer_read_data[PIX1];
    end
  end

  assign row_new = pixel_value[PIX_TAKE];
  assign row_mid = pick_byte(pix0_current, pix0_next[7:0], token_field[PIX_TAKE][1:0]);
  assign row_old = pick_byte(pix1_current, pix1_next[7:0], token_field[PIX_TAKE][1:0]);

  // shift Sobel columns
  assign column_sum = {2'b00, row_old} + {1'b0, row_mid, 1'b0} + {2'b00, row_new};
  assign column_diff = {1'b0, row_new} - {1'b0, row_old};

  always_ff @(posedge clk) begin
    if (token_pixel[PIX_TAKE]) begin
      sum_window <= {sum_window[1:0], column_sum};
      diff_window <= {diff_window[1:0], column_diff};
      pix_assembly <= {row_new, pix_assembly[31:8]};
    end
  end

  // write pixel words
  assign pix_write = token_pixel[PIX_TAKE] && (token_field[PIX_TAKE][1:0] == 2'd3);

  // form gradients
  // A token at x computes the gradient at x - 1. Positions 1 and 2048 are the line's ends, where
  // magnitude and direction are 0.
  assign gradient_zero = token_flush[GRADIENT] || (token_field[GRADIENT] == 12'd1);
  assign gx = gradient_zero ? 11'd0 : {1'b0, sum_window[0]} - {1'b0, sum_window[2]};
  assign gy = gradient_zero ? 11'd0 : {{2{diff_window[2][8]}}, diff_window[2]}
                                     + {diff_window[1][8], diff_window[1], 1'b0}
                                     + {{2{diff_window[0][8]}}, diff_window[0]};

  always_ff @(posedge clk) begin
    gx_q <= gx;
    gy_q <= gy;
    zero_5 <= gradient_zero;
  end

  // take absolute values
  assign ax = gx_q[10] ? 10'(-gx_q) : gx_q[9:0];
  assign ay = gy_q[10] ? 10'(-gy_q) : gy_q[9:0];

  always_ff @(posedge clk) begin
    ax_6 <= ax;
    ay_6 <= ay;
    gx_negative_6 <= gx_q[10];
    gy_negative_6 <= gy_q[10];
    zero_6 <= zero_5;
  end

  // form magnitude and sector products
  assign magnitude_sum = {1'b0, ax_6} + {1'b0, ay_6};
  assign magnitude = 8'(magnitude_sum >> 3);
  assign ax_53 = {1'b0, ax_6, 5'b00000} + {2'b00, ax_6, 4'b0000} + {4'b0000, ax_6, 2'b00}
               + {6'b000000, ax_6};
  assign ay_53 = {1'b0, ay_6, 5'b00000} + {2'b00, ay_6, 4'b0000} + {4'b0000, ay_6, 2'b00}
               + {6'b000000, ay_6};

  always_ff @(posedge clk) begin
    magnitude_7 <= magnitude;
    ax_7 <= ax_6;
    ay_7 <= ay_6;
    ax_53_7 <= ax_53;
    ay_53_7 <= ay_53;
    gx_negative_7 <= gx_negative_6;
    gy_negative_7 <= gy_negative_6;
    zero_7 <= zero_6;
  end

  // choose direction sector
  always_comb begin
    if ({ay_7, 7'b0000000} < {1'b0, ax_53_7}) begin
      sector = 2'd0;
    end else if (ay_7 <= ax_7) begin
      sector = 2'd1;
    end else if ({1'b0, ay_53_7} <= {ax_7, 7'b0000000}) begin
      sector = 2'd2;
    end else begin
      sector = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    direction_8 <= zero_7 ? 4'd0 : {gx_negative_7, gy_negative_7, sector};
  end

  // take magnitude words of lines n-2 and n-3
  assign mag_take = token_pixel[MAG_TAKE] && (token_field[MAG_TAKE][1:0] == 2'd1);

  always_ff @(posedge clk) begin
    if (mag_take) begin
      mag0_current <= mag0_next;
      mag0_next <= buffer_read_data[MAG0];
      mag1_current <= mag1_next;
      mag1_next <= buffer_read_data[MAG1];
    end
  end

  // shift magnitude columns
  // The token at x carries the magnitude column at x - 1, so the window below centres on x - 2.
  assign mag_position = token_flush[MAG_TAKE] ? 12'd2048 : token_field[MAG_TAKE];
  assign mag_step = (token_pixel[MAG_TAKE] && (token_field[MAG_TAKE] != 12'd0)) ||
                    (token_flush[MAG_TAKE] && token_complete[MAG_TAKE]);
  assign column_zero = token_flush[MAG_TAKE] || (token_field[MAG_TAKE] == 12'd1);
  assign mag_index = token_field[MAG_TAKE][1:0] - 2'd1;
  assign mag_centre = pick_byte(mag0_current, mag0_next[7:0], mag_index);
  assign mag_upper = pick_byte(mag1_current, mag1_next[7:0], mag_index);

  always_ff @(posedge clk) begin
    if (mag_step) begin
      upper_window <= {upper_window[1:0], column_zero ? 8'd0 : mag_upper};
      centre_window <= {centre_window[1:0], column_zero ? 8'd0 : mag_centre};
      lower_window <= {lower_window[1:0], column_zero ? 8'd0 : magnitude_7};
      mag_assembly <= {magnitude_7, mag_assembly[31:8]};
    end
  end

  // write magnitude words
  assign mag_write = mag_step && (mag_position[1:0] == 2'd0) && (mag_position[11:2] != 10'd0);

  // take direction words of line n-2
  // Each line's directions fill the half that its line parity selects. The read for the first word
  // of the next line already wants the half that this line is writing.
  assign dir_take = token_pixel[DIR_TAKE] && (token_field[DIR_TAKE][1:0] == 2'd2);
  assign read_upper = (token_field[DIR_TAKE][10:0] == 11'd2046) ? dir_half : !dir_half;

  always_ff @(posedge clk) begin
    if (dir_take) begin
      dir_current <= dir_next;
      dir_next <= read_upper ? buffer_read_data[DIR][31:16] : buffer_read_data[DIR][15:0];
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dir_half <= 1'b0;
    end else if (token_flush[DIR_TAKE]) begin
      dir_half <= !dir_half;
    end
  end

  // write direction words
  assign dir_position = token_flush[DIR_TAKE] ? 12'd2048 : token_field[DIR_TAKE];
  assign dir_step = (token_pixel[DIR_TAKE] && (token_field[DIR_TAKE] != 12'd0)) ||
                    (token_flush[DIR_TAKE] && token_complete[DIR_TAKE]);
  assign dir_write = dir_step && (dir_position[1:0] == 2'd0) && (dir_position[11:2] != 10'd0);

  always_ff @(posedge clk) begin
    if (dir_step) begin
      dir_assembly <= {direction_8, dir_assembly[15:4]};
    end
  end

  // thin across the gradient
  assign thin = dir_step && (dir_position >= 12'd3);
  assign dir_index = dir_position[1:0] - 2'd2;

  always_comb begin
    centre_direction = dir_current[4 * dir_index +: 4];
    if (dir_index == 2'd0) begin
      centre_direction = dir_next[3:0];
    end
  end

  always_comb begin
    m0 = centre_window[1];
    if (centre_direction[1:0] == 2'd0) begin
      ma = centre_window[2];
      mb = centre_window[0];
      axis_x = 1'b1;
      axis_y = 1'b0;
      axis_y_negative = 1'b0;
    end else if (centre_direction[1:0] == 2'd3) begin
      ma = upper_window[1];
      mb = lower_window[1];
      axis_x = 1'b0;
      axis_y = 1'b1;
      axis_y_negative = 1'b0;
    end else if (centre_direction[3] == centre_direction[2]) begin
      ma = upper_window[2];
      mb = lower_window[0];
      axis_x = 1'b1;
      axis_y = 1'b1;
      axis_y_negative = 1'b0;
    end else begin
      ma = lower_window[2];
      mb = upper_window[0];
      axis_x = 1'b1;
      axis_y = 1'b1;
      axis_y_negative = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    thin_9 <= thin;
    m0_9 <= m0;
    ma_9 <= ma;
    mb_9 <= mb;
    axis_x_9 <= axis_x;
    axis_y_9 <= axis_y;
    axis_y_negative_9 <= axis_y_negative;
    family_9 <= !centre_direction[1];
  end

  // test for an edge point
  assign is_point = token_enable[EDGE_TEST] && thin_9 && (m0_9 > edge_threshold) && (m0_9 > ma_9) &&
                    (m0_9 >= mb_9);
  assign rising = mb_9 >= ma_9;
  assign difference = rising ? mb_9 - ma_9 : ma_9 - mb_9;
  assign denominator = {m0_9, 1'b0} - {1'b0, ma_9} - {1'b0, mb_9};

  prc_edge_divider u_divider (
    .clk         (clk),
    .difference  (difference),
    .denominator (denominator),
    .quotient    (quotient)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      point_live <= '0;
    end else begin
      point_live <= {point_live[OUTPUT-1:EDGE_TEST+1] & {(OUTPUT-EDGE_TEST-1){!bist_owns}},
                     is_point && !bist_owns};
    end
  end

  always_ff @(posedge clk) begin
    point_axis_x <= {point_axis_x[OUTPUT-1:EDGE_TEST+1], axis_x_9};
    point_axis_y <= {point_axis_y[OUTPUT-1:EDGE_TEST+1], axis_y_9};
    point_axis_y_negative <= {point_axis_y_negative[OUTPUT-1:EDGE_TEST+1], axis_y_negative_9};
    point_falling <= {point_falling[OUTPUT-1:EDGE_TEST+1], !rising};
    point_family_stage <= {point_family_stage[OUTPUT-1:EDGE_TEST+1], family_9};
  end

  // place the point to 1/16 pixel
  assign offset = point_falling[OUTPUT] ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign offset_y = point_axis_y_negative[OUTPUT] ? -offset : offset;
  assign centre_x = token_flush[OUTPUT] ? 11'd2046 : token_field[OUTPUT][10:0] - 11'd2;
  assign x16 = $signed({1'b0, centre_x, 4'b0000}) + (point_axis_x[OUTPUT] ? 17'(offset) : 17'sd0);
  assign y16 = $signed({2'b00, centre_line, 4'b0000}) + (point_axis_y[OUTPUT] ? 18'(offset_y) : 18'sd0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      point_valid <= 1'b0;
      point_x <= 11'd0;
      point_line <= 12'd0;
      point_x16 <= 17'sd0;
      point_y16 <= 18'sd0;
      point_family <= 1'b0;
    end else begin
      point_valid <= point_live[OUTPUT] && !bist_owns;
      point_x <= centre_x;
      point_line <= centre_line;
      point_x16 <= x16;
      point_y16 <= y16;
      point_family <= point_family_stage[OUTPUT];
    end
  end

  // mark centre lines
  // Centre line n - 2 starts when the first token of line n leaves the pipeline and ends after the
  // point of the line end token, so a window opens only once line n arrives. A line without pixels
  // has one token for both, so its end is delayed one cycle, and the first pixel of the next line must
  // then come at least two cycles after its line end. An event token is released one cycle before
  // the centre lines of its place, so the event queue's registered output meets them in order.
  assign first_token = (token_pixel[LAST] || token_flush[LAST]) && !line_started;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_started <= 1'b0;
      lines_done <= 2'd0;
      start_due <= 1'b0;
      end_due <= 1'b0;
      end_late <= 1'b0;
      end_later <= 1'b0;
      event_due <= 1'b0;
      centre_start <= 1'b0;
      centre_end <= 1'b0;
      centre_line <= 12'd0;
    end else begin
      line_started <= (line_started || token_pixel[LAST]) && !token_flush[LAST];
      if (token_flush[LAST] && (lines_done != 2'd2)) begin
        lines_done <= lines_done + 2'd1;
      end
      start_due <= first_token && (lines_done == 2'd2);
      end_due <= token_flush[LAST] && !first_token && (lines_done == 2'd2);
      end_late <= token_flush[LAST] && first_token && (lines_done == 2'd2);
      end_later <= end_late;
      event_due <= token_event[LAST];
      centre_start <= start_due;
      centre_end <= end_due || end_later;
      if (start_due) begin
        centre_line <= start_number;
      end
    end
  end

  assign event_release = event_due;

  always_ff @(posedge clk) begin
    if (token_flush[LAST]) begin
      next_number <= token_field[LAST];
    end
    start_number <= next_number;
  end

  // register buffer requests
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_enable_q <= 5'b00000;
      write_enable_q <= 5'b00000;
    end else begin
      read_enable_q[PIX0] <= pix_read && !bist_owns;
      read_enable_q[PIX1] <= pix_read && !bist_owns;
      read_enable_q[MAG0] <= mag_read && !bist_owns;
      read_enable_q[MAG1] <= mag_read && !bist_owns;
      read_enable_q[DIR] <= dir_read && !bist_owns;
      write_enable_q[PIX0] <= pix_write && !bist_owns;
      write_enable_q[PIX1] <= pix_write && !bist_owns;
      write_enable_q[MAG0] <= mag_write && !bist_owns;
      write_enable_q[MAG1] <= mag_write && !bist_owns;
      write_enable_q[DIR] <= dir_write && !bist_owns;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q[PIX0] <= token_field[PIX_ISSUE][10:2] + 9'd1;
    read_address_q[PIX1] <= token_field[PIX_ISSUE][10:2] + 9'd1;
    read_address_q[MAG0] <= token_field[MAG_ISSUE][10:2] + 9'd1;
    read_address_q[MAG1] <= token_field[MAG_ISSUE][10:2] + 9'd1;
    read_address_q[DIR] <= token_field[DIR_ISSUE][10:2] + 9'd1;
    write_address_q[PIX0] <= token_field[PIX_TAKE][10:2];
    write_address_q[PIX1] <= token_field[PIX_TAKE][10:2];
    write_address_q[MAG0] <= mag_position[10:2] - 9'd1;
    write_address_q[MAG1] <= mag_position[10:2] - 9'd1;
    write_address_q[DIR] <= dir_position[10:2] - 9'd1;
    write_upper_q <= dir_half;
  end

  assign buffer_read_enable = read_enable_q;
  assign buffer_read_address = read_address_q;
  assign buffer_write_enable = write_enable_q;
  assign buffer_write_address = write_address_q;

  // Write data come straight from the word registers, which hold the word for the cycle after the
  // write request is registered, because the next token can change them only at the following edge.
  assign buffer_write_data[PIX0] = pix_assembly;
  assign buffer_write_data[PIX1] = pix0_current;
  assign buffer_write_data[MAG0] = mag_assembly;
  assign buffer_write_data[MAG1] = mag0_current;
  assign buffer_write_data[DIR] = {dir_assembly, dir_assembly};

  always_comb begin
    buffer_write_mask = {5{32'hFFFF_FFFF}};
    buffer_write_mask[DIR] = write_upper_q ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  // check stream spacing
  assert property (@(posedge clk) !(token_pixel[0] && token_flush[0]));
  assert property (@(posedge clk) !(token_flush[0] && token_flush[1]));
  assert property (@(posedge clk) !(start_due && end_later));
  assert property (@(posedge clk) !(token_event[0] && (token_pixel[0] || token_flush[0] || token_flush[1])));

endmodule
