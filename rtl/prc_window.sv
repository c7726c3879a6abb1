// Window control

module prc_window (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        centre_start,
  input  logic        centre_end,
  input  logic [11:0] centre_line,
  input  logic [11:0] stage_line_start,
  input  logic [7:0]  stage_line_count,
  input  logic        stage_window_enable,
  input  logic        timestamp_valid,
  input  logic [31:0] timestamp,
  input  logic        bist_owns,
  input  logic        scan_busy,
  output logic        window_open,
  output logic        window_active,
  output logic        window_close,
  output logic        window_abort,
  output logic [3:0]  skipped_count,
  output logic [7:0]  closed_count,
  output logic [15:0] closed_timestamp,
  output logic        closed_timestamp_valid
);

  logic        first_line;
  logic        open_allowed;
  logic        open_now;
  logic        skip_now;
  logic        abort_now;
  logic        close_now;
  logic [1:0]  skip_events;
  logic [4:0]  skipped_sum;

  logic        window_active_q;
  logic        window_close_q;
  logic        window_abort_q;
  logic [12:0] last_line_q;
  logic [3:0]  skipped_count_q;
  logic [7:0]  closed_count_q;
  logic [15:0] stamp_q;
  logic        stamp_seen_q;
  logic [15:0] closed_timestamp_q;
  logic        closed_timestamp_valid_q;

  // Decide open or skip at the first centre line
  // The open pulse is not registered, so the active copy and window_active change at the same edge.
  // A first line that meets a window still open, or its close or abort pulse, is skipped, because
  // the banks are in use or the scan request has not yet reached scan_busy.
  assign first_line   = centre_start & (centre_line == stage_line_start) & (stage_line_count != 8'd0);
  assign open_allowed = stage_window_enable & ~scan_busy & ~bist_owns & ~window_active_q & ~window_close_q & ~window_abort_q;
  assign open_now     = first_line & open_allowed;
  assign skip_now     = first_line & ~open_allowed;

  // Abort on a time stamp or a BIST start
  // An abort wins over a close in the same cycle, so that the peak unit never gets both.
  assign abort_now = window_active_q & (timestamp_valid | bist_owns);
  assign close_now = window_active_q & ~abort_now & centre_end & ({1'b0, centre_line} == last_line_q);

  // Window state
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_active_q <= 1'b0;
      window_close_q  <= 1'b0;
      window_abort_q  <= 1'b0;
      last_line_q     <= 13'd0;
    end else begin
      window_close_q <= close_now;
      window_abort_q <= abort_now;
      if (open_now) begin
        window_active_q <= 1'b1;
        last_line_q     <= {1'b0, stage_line_start} + {5'd0, stage_line_count} - 13'd1;
      end else if (close_now || abort_now) begin
        window_active_q <= 1'b0;
      end
    end
  end

  // Count skipped and aborted windows
  assign skip_events = {1'b0, skip_now} + {1'b0, abort_now};
  assign skipped_sum = {1'b0, skipped_count_q} + {3'd0, skip_events};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skipped_count_q <= 4'd0;
    end else if (skipped_sum > 5'd15) begin
      skipped_count_q <= 4'd15;
    end else begin
      skipped_count_q <= skipped_sum[3:0];
    end
  end

  // Count closes and keep the time stamp for the filter
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_q                  <= 16'h0000;
      stamp_seen_q             <= 1'b0;
      closed_count_q           <= 8'd0;
      closed_timestamp_q       <= 16'h0000;
      closed_timestamp_valid_q <= 1'b0;
    end else begin
      if (timestamp_valid) begin
        stamp_q      <= timestamp[15:0];
        stamp_seen_q <= 1'b1;
      end else if (close_now) begin
        stamp_seen_q <= 1'b0;
      end
      if (close_now) begin
        closed_count_q           <= closed_count_q + 8'd1;
        closed_timestamp_q       <= stamp_q;
        closed_timestamp_valid_q <= stamp_seen_q;
      end
    end
  end

  assign window_open            = open_now;
  assign window_active          = window_active_q;
  assign window_close           = window_close_q;
  assign window_abort           = window_abort_q;
  assign skipped_count          = skipped_count_q;
  assign closed_count           = closed_count_q;
  assign closed_timestamp       = closed_timestamp_q;
  assign closed_timestamp_valid = closed_timestamp_valid_q;

endmodule
