// Portolan-PRC core

module prc_core #(
  parameter int ANGLES = 7
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       rx_clk,
  input  logic       rx_valid,
  input  logic [7:0] rx_data,
  output logic       tx_clk,
  output logic       tx_valid,
  output logic       tx_mark,
  output logic       tx_fault,
  output logic [7:0] tx_data,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_oe
);

  localparam int MACROS = 5 + ANGLES;

  // clocks and resets
  logic rx_clock;
  logic tx_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic tx_rise_next;
  logic test_mode;
  logic scan_enable;

  // receive stream
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;

  // parser outputs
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

  // receive events in line order
  logic        event_release;
  logic        stamp_valid;
  logic [15:0] stamp_value;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  // configuration copies
  logic [11:0] stage_line_start;
  logic [7:0]  stage_line_count;
  logic        stage_window_enable;
  logic [11:0] active_line_start;
  logic [7:0]  active_line_count;
  logic [10:0] active_pixel_start;
  logic [7:0]  active_pixel_width;
  logic [7:0]  active_edge_threshold;
  logic [15:0] closed_min_votes;
  logic [15:0] closed_expect_cross;
  logic [15:0] closed_expect_along;
  logic [15:0] closed_die_ref;
  logic [15:0] closed_q_print;
  logic [15:0] closed_q_rate;
  logic [15:0] closed_q_die;
  logic [15:0] closed_q_web;
  logic [15:0] closed_r_print;
  logic [15:0] closed_r_die;
  logic [15:0] closed_r_web;
  logic        closed_filter_reset;
  logic        closed_flat_fault;

  // window control
  logic        window_open;
  logic        window_active;
  logic        window_close;
  logic        window_abort;
  logic [3:0]  skipped_count;
  logic [7:0]  closed_count;
  logic [15:0] closed_timestamp;
  logic        closed_timestamp_valid;

  // edge points
  logic               point_valid;
  logic [10:0]        point_x;
  logic [11:0]        point_line;
  logic signed [16:0] point_x16;
  logic signed [17:0] point_y16;
  logic               point_family;
  logic               centre_start;
  logic               centre_end;
  logic [11:0]        centre_line;

  // line buffer ports: pix0, pix1, mag0, mag1, dir
  logic [4:0]       buffer_read_enable;
  logic [4:0][8:0]  buffer_read_address;
  logic [4:0][31:0] buffer_read_data;
  logic [4:0]       buffer_write_enable;
  logic [4:0][8:0]  buffer_write_address;
  logic [4:0][31:0] buffer_write_data;
  logic [4:0][31:0] buffer_write_mask;

  // bank scan
  logic                    scan_read_enable;
  logic [8:0]              scan_read_address;
  logic                    scan_write_enable;
  logic [8:0]              scan_write_address;
  logic                    scan_busy;
  logic                    scan_busy_status;
  logic [ANGLES-1:0][15:0] bank_read_data;

  // peak results
  logic        measure_valid;
  logic [15:0] cross_rho16;
  logic [15:0] cross_angle16;
  logic [15:0] cross_count;
  logic        cross_found;
  logic        cross_flat;
  logic [15:0] along_rho16;
  logic [15:0] along_angle16;
  logic [15:0] along_count;
  logic        along_found;
  logic        along_flat;

  // correction
  logic        correction_valid;
  logic [7:0]  correction_status;
  logic [31:0] correction_phase;
  logic [15:0] correction_web;
  logic        last_fault;
  logic [7:0]  cross_skew;
  logic [7:0]  along_skew;

  // memory BIST, broadcast to every macro
  logic        mbist_run;
  logic        bist_enable;
  logic        functional_enable;
  logic        bist_owns;
  logic        bist_end;
  logic        bist_done;
  logic        bist_busy;
  logic [MACROS-1:0] bist_fail;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [8:0]  bist_a_address;
  logic [31:0] bist_a_data;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [8:0]  bist_b_address;
  logic [31:0] bist_b_data;
  logic [MACROS-1:0][31:0] bist_read_a;
  logic [MACROS-1:0][31:0] bist_read_b;
  logic [4:0][31:0]        buffer_bist_read_a;
  logic [4:0][31:0]        buffer_bist_read_b;
  logic [ANGLES-1:0][15:0] bank_bist_read_a;
  logic [ANGLES-1:0][15:0] bank_bist_read_b;

  logic [31:0] status_word;

  prc_clock_reset u_clocks (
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
    .tx_clk_out   (tx_clk)
  );

  // Qualify scan_en with test_mode once, so the pin does nothing in function.
  prc_scan_enable u_scan_enable (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_enable (scan_enable)
  );

  prc_rx_link u_rx_link (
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

  prc_parser u_parser (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_last       (byte_last),
    .lines_blocked   (bist_owns),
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

  prc_event_queue u_event_queue (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .stamp_in         (timestamp_valid),
    .stamp_value_in   (timestamp[15:0]),
    .write_in         (config_write),
    .write_address_in (config_address),
    .write_data_in    (config_data),
    .event_release    (event_release),
    .stamp_valid      (stamp_valid),
    .stamp_value      (stamp_value),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  prc_config u_config (
    .clk                   (clk),
    .scan_en               (scan_enable),
    .core_reset_n          (core_reset_n),
    .config_write          (write_valid),
    .config_address        (write_address),
    .config_data           (write_data),
    .window_open           (window_open),
    .window_close          (window_close),
    .stage_line_start      (stage_line_start),
    .stage_line_count      (stage_line_count),
    .stage_window_enable   (stage_window_enable),
    .active_line_start     (active_line_start),
    .active_line_count     (active_line_count),
    .active_pixel_start    (active_pixel_start),
    .active_pixel_width    (active_pixel_width),
    .active_edge_threshold (active_edge_threshold),
    .closed_min_votes      (closed_min_votes),
    .closed_expect_cross   (closed_expect_cross),
    .closed_expect_along   (closed_expect_along),
    .closed_die_ref        (closed_die_ref),
    .closed_q_print        (closed_q_print),
    .closed_q_rate         (closed_q_rate),
    .closed_q_die          (closed_q_die),
    .closed_q_web          (closed_q_web),
    .closed_r_print        (closed_r_print),
    .closed_r_die          (closed_r_die),
    .closed_r_web          (closed_r_web),
    .closed_filter_reset   (closed_filter_reset),
    .closed_flat_fault     (closed_flat_fault)
  );

  prc_window u_window (
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .centre_start           (centre_start),
    .centre_end             (centre_end),
    .centre_line            (centre_line),
    .stage_line_start       (stage_line_start),
    .stage_line_count       (stage_line_count),
    .stage_window_enable    (stage_window_enable),
    .timestamp_valid        (stamp_valid),
    .timestamp              ({16'h0000, stamp_value}),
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

  prc_edge u_edge (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .pixel_valid          (pixel_valid),
    .pixel_data           (pixel_data),
    .pixel_x              (pixel_x),
    .line_number          (line_number),
    .line_end             (line_end),
    .line_complete        (line_complete),
    .edge_threshold       (active_edge_threshold),
    .bist_owns            (bist_owns),
    .event_valid          (timestamp_valid | config_write),
    .event_release        (event_release),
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
    .clk                  (clk),
    .scan_en              (scan_enable),
    .core_reset_n         (core_reset_n),
    .read_enable          (buffer_read_enable),
    .read_address         (buffer_read_address),
    .read_data            (buffer_read_data),
    .write_enable         (buffer_write_enable),
    .write_address        (buffer_write_address),
    .write_data           (buffer_write_data),
    .write_mask           (buffer_write_mask),
    .functional_enable    (functional_enable),
    .bist_enable          (bist_enable),
    .bist_a_men           (bist_a_men),
    .bist_a_wen           (bist_a_wen),
    .bist_a_ren           (bist_a_ren),
    .bist_a_address       (bist_a_address),
    .bist_a_data          (bist_a_data),
    .bist_b_men           (bist_b_men),
    .bist_b_wen           (bist_b_wen),
    .bist_b_ren           (bist_b_ren),
    .bist_b_address       (bist_b_address),
    .bist_b_data          (bist_b_data),
    .bist_read_a          (buffer_bist_read_a),
    .bist_read_b          (buffer_bist_read_b)
  );

  prc_vote #(
    .ANGLES (ANGLES)
  ) u_vote (
    .clk                (clk),
    .scan_en            (scan_enable),
    .core_reset_n       (core_reset_n),
    .point_valid        (point_valid),
    .point_x            (point_x),
    .point_line         (point_line),
    .point_x16          (point_x16),
    .point_y16          (point_y16),
    .point_family       (point_family),
    .window_active      (window_active),
    .line_start         (active_line_start),
    .line_count         (active_line_count),
    .pixel_start        (active_pixel_start),
    .pixel_width        (active_pixel_width),
    .scan_read_enable   (scan_read_enable),
    .scan_read_address  (scan_read_address),
    .scan_write_enable  (scan_write_enable),
    .scan_write_address (scan_write_address),
    .bank_read_data     (bank_read_data),
    .functional_enable  (functional_enable),
    .bist_enable        (bist_enable),
    .bist_a_men         (bist_a_men),
    .bist_a_wen         (bist_a_wen),
    .bist_a_ren         (bist_a_ren),
    .bist_a_address     (bist_a_address),
    .bist_a_data        (bist_a_data[15:0]),
    .bist_b_men         (bist_b_men),
    .bist_b_wen         (bist_b_wen),
    .bist_b_ren         (bist_b_ren),
    .bist_b_address     (bist_b_address),
    .bist_b_data        (bist_b_data[15:0]),
    .bist_read_a        (bank_bist_read_a),
    .bist_read_b        (bank_bist_read_b)
  );

  prc_peak #(
    .ANGLES (ANGLES)
  ) u_peak (
    .clk                (clk),
    .scan_en            (scan_enable),
    .core_reset_n       (core_reset_n),
    .window_close       (window_close),
    .window_abort       (window_abort),
    .bist_end           (bist_end),
    .min_votes          (closed_min_votes),
    .bank_read_data     (bank_read_data),
    .scan_read_enable   (scan_read_enable),
    .scan_read_address  (scan_read_address),
    .scan_write_enable  (scan_write_enable),
    .scan_write_address (scan_write_address),
    .scan_busy          (scan_busy),
    .scan_busy_status   (scan_busy_status),
    .measure_valid      (measure_valid),
    .cross_rho16        (cross_rho16),
    .cross_angle16      (cross_angle16),
    .cross_count        (cross_count),
    .cross_found        (cross_found),
    .cross_flat         (cross_flat),
    .along_rho16        (along_rho16),
    .along_angle16      (along_angle16),
    .along_count        (along_count),
    .along_found        (along_found),
    .along_flat         (along_flat)
  );

  prc_kalman u_kalman (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_enable),
    .measure_valid     (measure_valid),
    .cross_rho16       (cross_rho16),
    .cross_found       (cross_found),
    .cross_flat        (cross_flat),
    .along_rho16       (along_rho16),
    .along_found       (along_found),
    .along_flat        (along_flat),
    .timestamp         (closed_timestamp),
    .timestamp_valid   (closed_timestamp_valid),
    .expect_cross      (closed_expect_cross),
    .expect_along      (closed_expect_along),
    .die_ref           (closed_die_ref),
    .q_print           (closed_q_print),
    .q_rate            (closed_q_rate),
    .q_die             (closed_q_die),
    .q_web             (closed_q_web),
    .r_print           (closed_r_print),
    .r_die             (closed_r_die),
    .r_web             (closed_r_web),
    .filter_reset      (closed_filter_reset),
    .correction_valid  (correction_valid),
    .correction_status (correction_status),
    .correction_phase  (correction_phase),
    .correction_web    (correction_web)
  );

  // skew from the interpolated angle, relative to the centre angle
  localparam logic [15:0] CENTRE_ANGLE16 = 16'(16 * ((ANGLES - 1) / 2));

  assign cross_skew = 8'(cross_angle16 - CENTRE_ANGLE16);
  assign along_skew = 8'(along_angle16 - CENTRE_ANGLE16);

  prc_tx_link u_tx_link (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .tx_clock          (tx_clock),
    .tx_reset_n        (tx_reset_n),
    .tx_rise_next      (tx_rise_next),
    .window_close      (window_close),
    .correction_valid  (correction_valid),
    .correction_status (correction_status),
    .correction_phase  (correction_phase),
    .correction_web    (correction_web),
    .cross_skew        (cross_skew),
    .along_skew        (along_skew),
    // The flat term is held off in test mode, so that capture loads send_fault_q from the found bits alone.
    .flat_fault        (closed_flat_fault & ~test_mode),
    .tx_valid          (tx_valid),
    .tx_mark           (tx_mark),
    .tx_fault          (tx_fault),
    .tx_data           (tx_data),
    .last_fault        (last_fault)
  );

  // status word for the TAP
  assign status_word = {8'h00, last_fault, scan_busy_status, bist_owns, test_mode, skipped_count, closed_count, error_count};

  prc_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .rst_n        (rst_n),
    .bist_done    (bist_done),
    .bist_busy    (bist_busy),
    .bist_fail    (bist_fail),
    .status_word  (status_word),
    .tdo          (tdo),
    .tdo_oe       (tdo_oe),
    .test_mode    (test_mode),
    .mbist_run    (mbist_run)
  );

  // BIST read data in FAIL bit order
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      bist_read_a[index] = buffer_bist_read_a[index];
      bist_read_b[index] = buffer_bist_read_b[index];
    end
    for (int bank = 0; bank < ANGLES; bank++) begin
      bist_read_a[5 + bank] = {16'h0000, bank_bist_read_a[bank]};
      bist_read_b[5 + bank] = {16'h0000, bank_bist_read_b[bank]};
    end
  end

  prc_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk               (clk),
    .scan_en           (scan_enable),
    .core_reset_n      (core_reset_n),
    .mbist_run         (mbist_run),
    .scan_busy         (scan_busy),
    .bist_enable       (bist_enable),
    .functional_enable (functional_enable),
    .bist_owns         (bist_owns),
    .bist_end          (bist_end),
    .bist_done         (bist_done),
    .bist_busy         (bist_busy),
    .bist_fail         (bist_fail),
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

endmodule
