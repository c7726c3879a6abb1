// Packet parser

module prc_parser (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  input  logic        lines_blocked,
  output logic        pixel_valid,
  output logic [7:0]  pixel_data,
  output logic [10:0] pixel_x,
  output logic [11:0] line_number,
  output logic        line_end,
  output logic        line_complete,
  output logic        timestamp_valid,
  output logic [31:0] timestamp,
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [15:0] config_data,
  output logic [7:0]  error_count
);

  localparam logic [7:0] TYPE_LINE   = 8'h4C;
  localparam logic [7:0] TYPE_STAMP  = 8'h54;
  localparam logic [7:0] TYPE_CONFIG = 8'h43;
  localparam logic [7:0] LAST_ADDRESS = 8'h10;

  typedef enum logic [2:0] {
    IDLE,
    LINE,
    STAMP,
    CONFIG,
    SKIP
  } parse_state_t;

  parse_state_t state_q;
  logic [11:0]  count_q;
  logic         line_open_q;
  logic         error_seen_q;
  logic [23:0]  stamp_head_q;
  logic [7:0]   address_q;
  logic [7:0]   data_high_q;

  logic         type_byte;
  logic         payload_byte;
  logic         pixel_take;
  logic         pixel_final;
  logic         line_short;
  logic         line_cut;
  logic         line_drop;
  logic         line_empty;
  logic         finish;
  logic         finish_complete;
  logic         stamp_done;
  logic         config_done;
  logic         address_good;
  logic         packet_error;
  logic         error_event;

  logic         finish_q;
  logic         finish_complete_q;
  logic         pixel_valid_q;
  logic [7:0]   pixel_data_q;
  logic [10:0]  pixel_x_q;
  logic [11:0]  line_number_q;
  logic         line_end_q;
  logic         line_complete_q;
  logic         timestamp_valid_q;
  logic [31:0]  timestamp_q;
  logic         config_write_q;
  logic [7:0]   config_address_q;
  logic [15:0]  config_data_q;
  logic [7:0]   error_count_q;

  assign type_byte    = byte_valid & (state_q == IDLE);
  assign payload_byte = byte_valid & (state_q != IDLE);

  // Decode line packets
  // A line that lines_blocked stops or drops still ends once, so that every line packet gets a number.
  assign line_drop    = type_byte & (byte_data == TYPE_LINE) & lines_blocked;
  assign line_empty   = type_byte & (byte_data == TYPE_LINE) & ~lines_blocked & byte_last;
  assign line_cut     = (state_q == LINE) & line_open_q & lines_blocked;
  assign pixel_take   = payload_byte & (state_q == LINE) & line_open_q & ~lines_blocked;
  assign pixel_final  = pixel_take & (count_q == 12'd2047);
  assign line_short   = pixel_take & byte_last & (count_q != 12'd2047);

  assign finish          = line_drop | line_empty | line_cut | pixel_final | line_short;
  assign finish_complete = pixel_final;

  // Decode time stamp and configuration packets
  assign stamp_done   = payload_byte & (state_q == STAMP) & (count_q == 12'd3);
  assign config_done  = payload_byte & (state_q == CONFIG) & (count_q == 12'd2);
  assign address_good = (address_q <= LAST_ADDRESS);

  // Find malformed packets
  always_comb begin
    packet_error = 1'b0;
    if (type_byte) begin
      if (byte_data != TYPE_LINE && byte_data != TYPE_STAMP && byte_data != TYPE_CONFIG) begin
        packet_error = 1'b1;
      end else if (byte_last) begin
        packet_error = 1'b1;
      end
    end else if (payload_byte) begin
      case (state_q)
        LINE:    packet_error = (count_q == 12'd2048) | (byte_last & (count_q != 12'd2047));
        STAMP:   packet_error = (count_q > 12'd3) | (byte_last & (count_q < 12'd3));
        CONFIG:  packet_error = (count_q > 12'd2) | (byte_last & (count_q < 12'd2)) | (config_done & ~address_good);
        default: packet_error = 1'b0;
      endcase
    end
  end

  assign error_event = packet_error & ~(payload_byte & error_seen_q);

  // Track the packet
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state_q      <= IDLE;
      count_q      <= 12'd0;
      line_open_q  <= 1'b0;
      error_seen_q <= 1'b0;
    end else begin
      if (type_byte) begin
        count_q      <= 12'd0;
        error_seen_q <= packet_error;
        line_open_q  <= (byte_data == TYPE_LINE) & ~lines_blocked & ~byte_last;
        if (byte_last) begin
          state_q <= IDLE;
        end else if (byte_data == TYPE_LINE) begin
          state_q <= LINE;
        end else if (byte_data == TYPE_STAMP) begin
          state_q <= STAMP;
        end else if (byte_data == TYPE_CONFIG) begin
          state_q <= CONFIG;
        end else begin
          state_q <= SKIP;
        end
      end else begin
        if (payload_byte) begin
          if (!count_q[11]) begin
            count_q <= count_q + 12'd1;
          end
          if (packet_error) begin
            error_seen_q <= 1'b1;
          end
          if (byte_last) begin
            state_q <= IDLE;
          end
        end
        if (finish) begin
          line_open_q <= 1'b0;
        end
      end
    end
  end

  // Collect the fields
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_head_q <= 24'd0;
      address_q    <= 8'h00;
      data_high_q  <= 8'h00;
    end else if (payload_byte) begin
      if (state_q == STAMP && count_q < 12'd3) begin
        stamp_head_q <= {stamp_head_q[15:0], byte_data};
      end
      if (state_q == CONFIG && count_q == 12'd0) begin
        address_q <= byte_data;
      end
      if (state_q == CONFIG && count_q == 12'd1) begin
        data_high_q <= byte_data;
      end
    end
  end

  // Pixel outputs
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pixel_valid_q <= 1'b0;
      pixel_data_q  <= 8'h00;
      pixel_x_q     <= 11'd0;
    end else begin
      pixel_valid_q <= pixel_take;
      if (pixel_take) begin
        pixel_data_q <= byte_data;
        pixel_x_q    <= count_q[10:0];
      end
    end
  end

  // End each line one cycle after its last pixel
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      finish_q          <= 1'b0;
      finish_complete_q <= 1'b0;
      line_end_q        <= 1'b0;
      line_complete_q   <= 1'b0;
    end else begin
      finish_q          <= finish;
      finish_complete_q <= finish_complete;
      line_end_q        <= finish_q;
      line_complete_q   <= finish_complete_q;
    end
  end

  // Number the lines from each time stamp
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_number_q <= 12'd0;
    end else if (stamp_done) begin
      line_number_q <= 12'd0;
    end else if (line_end_q && line_number_q != 12'd4095) begin
      line_number_q <= line_number_q + 12'd1;
    end
  end

  // Time stamp and configuration outputs
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      timestamp_valid_q <= 1'b0;
      timestamp_q       <= 32'd0;
      config_write_q    <= 1'b0;
      config_address_q  <= 8'h00;
      config_data_q     <= 16'h0000;
    end else begin
      timestamp_valid_q <= stamp_done;
      if (stamp_done) begin
        timestamp_q <= {stamp_head_q, byte_data};
      end
      config_write_q <= config_done & address_good;
      if (config_done && address_good) begin
        config_address_q <= address_q;
        config_data_q    <= {data_high_q, byte_data};
      end
    end
  end

  // Count errors, once per packet
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      error_count_q <= 8'd0;
    end else if (error_event && error_count_q != 8'hFF) begin
      error_count_q <= error_count_q + 8'd1;
    end
  end

  assign pixel_valid     = pixel_valid_q;
  assign pixel_data      = pixel_data_q;
  assign pixel_x         = pixel_x_q;
  assign line_number     = line_number_q;
  assign line_end        = line_end_q;
  assign line_complete   = line_complete_q;
  assign timestamp_valid = timestamp_valid_q;
  assign timestamp       = timestamp_q;
  assign config_write    = config_write_q;
  assign config_address  = config_address_q;
  assign config_data     = config_data_q;
  assign error_count     = error_count_q;

endmodule
