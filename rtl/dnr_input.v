// Input registers, packet parser, frame state and pixel slots
//
// Every word is registered at the west edge and handled in the cycle after.
// The parser loads the frame fields and tables through the configuration
// unit, and the slot logic gives each pixel or flush position its slot,
// waiting an early pixel in the skid register. Each cycle's forwarded word,
// emitting slot and error leave as one event into the output delay line.
module dnr_input (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire        in_ctrl,
  input  wire [9:0]  in_data,

  input  wire [8:0]  frame_width,
  input  wire [11:0] frame_height,

  output wire        frame_load,
  output wire [8:0]  frame_width_new,
  output wire [11:0] frame_height_new,
  output wire [7:0]  frame_lambda_new,
  output reg         noise_low_write,
  output reg         noise_high_write,
  output reg         gain_write,
  output reg  [6:0]  table_index,
  output reg  [8:0]  table_value,

  output reg         frame_header,
  output reg         frame_open,

  output reg         slot_valid,
  output reg         slot_flush,
  output reg  [7:0]  slot_x,
  output reg  [3:0]  slot_line,
  output reg  [9:0]  slot_pixel,
  output reg  [7:0]  next_x,
  output reg  [12:0] next_y,

  output reg         event_valid,
  output reg         event_ctrl,
  output reg  [9:0]  event_data,
  output reg         event_err,
  output reg         event_pixel
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_CONFIG = 2'd1;
  localparam [1:0] STATE_ACTIVE = 2'd2;
  localparam [1:0] STATE_FLUSH  = 2'd3;

  localparam [1:0] PACKET_NONE  = 2'd0;
  localparam [1:0] PACKET_FRAME = 2'd1;
  localparam [1:0] PACKET_NOISE = 2'd2;
  localparam [1:0] PACKET_GAIN  = 2'd3;

  localparam [4:0] INTERVAL = 5'd16;

  // Input registers
  reg        word_valid;
  reg        word_ctrl;
  reg  [9:0] word_data;

  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_ctrl <= 1'b0;
      word_data <= 10'd0;
    end else begin
      word_valid <= in_valid;
      word_ctrl <= in_ctrl;
      word_data <= in_data;
    end
  end

  // Frame and packet state
  reg  [1:0]  state;
  reg  [1:0]  packet;
  reg  [7:0]  packet_index;
  reg         packet_applied;
  reg  [8:0]  field_width;
  reg  [8:0]  field_height_low;
  reg  [2:0]  field_height_high;

  // Slot state
  reg         slot_seen;
  reg  [4:0]  slot_age;
  reg         arrival_seen;
  reg  [4:0]  arrival_age;
  reg         skid_full;
  reg  [9:0]  skid_data;
  reg  [7:0]  position_x;
  reg  [12:0] position_y;

  // Word decode
  wire is_pixel = word_valid & ~word_ctrl;
  wire is_packet = word_valid & word_ctrl;
  wire is_header = is_packet & word_data[9];
  wire is_payload = is_packet & ~word_data[9];
  wire [2:0] header_kind = word_data[2:0];
  wire is_frame_header = is_header & (header_kind == 3'd1);
  wire is_table_header = is_header & ((header_kind == 3'd2) | (header_kind == 3'd3));

  // Slots before the word: skid release and flush slot
  wire slot_due = ~slot_seen | (slot_age == INTERVAL);
  wire release_skid = skid_full & slot_due & ~is_packet;
  wire flush_slot = (state == STATE_FLUSH) & slot_seen & (slot_age == INTERVAL) & ~is_frame_header;

  wire [7:0]  last_column = frame_width[7:0] - 8'd1;
  wire [12:0] last_line = {1'b0, frame_height} - 13'd1;
  wire [12:0] last_flush_line = {1'b0, frame_height} + 13'd14;
  wire at_line_end = (position_x == last_column);
  wire frame_done = at_line_end & (position_y == last_line);
  wire flush_done = at_line_end & (position_y == last_flush_line);

  reg  [1:0] state_mid;

  always @(*) begin
    state_mid = state;
    if (release_skid & frame_done) begin
      state_mid = STATE_FLUSH;
    end
    if (flush_slot & flush_done) begin
      state_mid = STATE_IDLE;
    end
  end

  // Pixel word
  wire pixel_allowed = is_pixel & ((state_mid == STATE_CONFIG) | (state_mid == STATE_ACTIVE));
  wire pixel_refused = is_pixel & ~pixel_allowed;
  wire pixel_early = arrival_seen & (arrival_age != INTERVAL);
  wire skid_busy = skid_full & ~release_skid;
  wire pixel_dropped = pixel_allowed & skid_busy;
  wire pixel_take = pixel_allowed & ~skid_busy & slot_due & ~release_skid;
  wire pixel_wait = pixel_allowed & ~skid_busy & ~pixel_take;

  // Header and payload words
  // A word in the cycle of the last flush slot still counts as in the
  // flush, because that slot's pixel takes the word's output cycle.
  wire flushing = (state == STATE_FLUSH) | (state_mid == STATE_FLUSH);
  wire header_dropped = is_header & flushing & ~is_frame_header;
  wire payload_dropped = is_payload & flushing;
  wire forward = is_packet & ~header_dropped & ~payload_dropped;
  wire frame_abort = is_frame_header & ((state_mid == STATE_ACTIVE) | (state_mid == STATE_FLUSH));
  wire table_refused = is_table_header & (state_mid != STATE_CONFIG);
  wire header_unknown = is_header & ~is_frame_header & ~is_table_header;

  reg  [7:0] packet_length;

  always @(*) begin
    case (packet)
      PACKET_FRAME: packet_length = 8'd4;
      PACKET_NOISE: packet_length = 8'd128;
      PACKET_GAIN:  packet_length = 8'd64;
      default:      packet_length = 8'd0;
    endcase
  end

  wire payload_orphan = is_payload & ~flushing & ((packet == PACKET_NONE) | (packet_index >= packet_length));
  wire payload_taken = is_payload & ~flushing & ~payload_orphan;
  wire payload_applied = payload_taken & packet_applied;

  // Frame fields and table writes
  wire frame_word = payload_applied & (packet == PACKET_FRAME);
  wire [11:0] height_candidate = {field_height_high, field_height_low};
  wire width_legal = ~field_width[0] & (field_width >= 9'd32) & (field_width <= 9'd256);
  wire height_legal = (height_candidate >= 12'd16);
  wire frame_last_word = frame_word & (packet_index == 8'd3);
  wire frame_legal = frame_last_word & width_legal & height_legal;
  wire frame_refused = frame_last_word & ~frame_legal;

  assign frame_load = frame_legal;
  assign frame_width_new = field_width;
  assign frame_height_new = height_candidate;
  assign frame_lambda_new = word_data[7:0];

  // Table writes leave registered, because they fan out to every table
  // flop. They land one cycle late, before any job can read the tables.
  always @(posedge clk) begin
    if (rst) begin
      noise_low_write <= 1'b0;
      noise_high_write <= 1'b0;
      gain_write <= 1'b0;
      table_index <= 7'd0;
      table_value <= 9'd0;
    end else begin
      noise_low_write <= payload_applied & (packet == PACKET_NOISE) & ~packet_index[0];
      noise_high_write <= payload_applied & (packet == PACKET_NOISE) & packet_index[0];
      gain_write <= payload_applied & (packet == PACKET_GAIN);
      table_index <= packet_index[6:0];
      table_value <= word_data[8:0];
    end
  end

  // Slot taken this cycle
  wire slot_take = release_skid | pixel_take | flush_slot;
  wire [9:0] slot_value = release_skid ? skid_data : word_data;
  wire slot_emits = (position_y >= 13'd15);

  wire error_any = pixel_refused | pixel_dropped | (pixel_wait & pixel_early) | header_dropped | payload_dropped
                 | frame_abort | table_refused | header_unknown | payload_orphan | frame_refused;

  // State update
  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else if (is_frame_header) begin
      state <= STATE_IDLE;
    end else if (frame_legal) begin
      state <= STATE_CONFIG;
    end else if (pixel_take & frame_done) begin
      state <= STATE_FLUSH;
    end else if (pixel_allowed & (state_mid == STATE_CONFIG)) begin
      state <= STATE_ACTIVE;
    end else begin
      state <= state_mid;
    end
  end

  // Packet parser
  always @(posedge clk) begin
    if (rst) begin
      packet <= PACKET_NONE;
      packet_index <= 8'd0;
      packet_applied <= 1'b0;
    end else if (is_pixel | header_dropped | header_unknown | payload_orphan) begin
      packet <= PACKET_NONE;
    end else if (is_frame_header) begin
      packet <= PACKET_FRAME;
      packet_index <= 8'd0;
      packet_applied <= 1'b1;
    end else if (is_table_header) begin
      packet <= header_kind[1:0];
      packet_index <= 8'd0;
      packet_applied <= ~table_refused;
    end else if (payload_taken) begin
      packet_index <= packet_index + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      field_width <= 9'd0;
      field_height_low <= 9'd0;
      field_height_high <= 3'd0;
    end else if (frame_word) begin
      if (packet_index == 8'd0) begin
        field_width <= word_data[8:0];
      end
      if (packet_index == 8'd1) begin
        field_height_low <= word_data[8:0];
      end
      if (packet_index == 8'd2) begin
        field_height_high <= word_data[2:0];
      end
    end
  end

  // Slot timing
  always @(posedge clk) begin
    if (rst | frame_legal) begin
      slot_seen <= 1'b0;
      slot_age <= 5'd0;
    end else if (slot_take) begin
      slot_seen <= 1'b1;
      slot_age <= 5'd1;
    end else if (slot_age != INTERVAL) begin
      slot_age <= slot_age + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (rst | frame_legal) begin
      arrival_seen <= 1'b0;
      arrival_age <= 5'd0;
    end else if (pixel_allowed) begin
      arrival_seen <= 1'b1;
      arrival_age <= 5'd1;
    end else if (arrival_age != INTERVAL) begin
      arrival_age <= arrival_age + 5'd1;
    end
  end

  // Skid register
  always @(posedge clk) begin
    if (rst | is_frame_header | frame_legal) begin
      skid_full <= 1'b0;
    end else if (pixel_wait) begin
      skid_full <= 1'b1;
    end else if (release_skid) begin
      skid_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pixel_wait) begin
      skid_data <= word_data;
    end
  end

  // Position of the next slot
  wire position_update = rst | frame_legal | slot_take;
  wire position_clock;

  dnr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_update),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always @(posedge position_clock) begin
    if (rst | frame_legal) begin
      position_x <= 8'd0;
      position_y <= 13'd0;
    end else if (at_line_end) begin
      position_x <= 8'd0;
      position_y <= position_y + 13'd1;
    end else begin
      position_x <= position_x + 8'd1;
    end
  end

  // Slot outputs
  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_flush <= 1'b0;
    end else begin
      slot_valid <= slot_take;
      slot_flush <= flush_slot;
    end
  end

  wire slot_update = rst | slot_take;
  wire slot_clock;

  dnr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_update),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always @(posedge slot_clock) begin
    if (rst) begin
      slot_x <= 8'd0;
      slot_line <= 4'd0;
      slot_pixel <= 10'd0;
      next_x <= 8'd0;
      next_y <= 13'd0;
    end else begin
      slot_x <= position_x;
      slot_line <= position_y[3:0];
      slot_pixel <= slot_value;
      if (at_line_end) begin
        next_x <= 8'd0;
        next_y <= position_y + 13'd1;
      end else begin
        next_x <= position_x + 8'd1;
        next_y <= position_y;
      end
    end
  end

  // Frame pulses
  always @(posedge clk) begin
    if (rst) begin
      frame_header <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      frame_header <= is_frame_header;
      frame_open <= frame_legal;
    end
  end

  // First stage of the output delay line
  always @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_ctrl <= 1'b0;
      event_data <= 10'd0;
      event_err <= 1'b0;
      event_pixel <= 1'b0;
    end else begin
      event_valid <= forward | (slot_take & slot_emits);
      event_ctrl <= forward;
      event_data <= forward ? word_data : 10'd0;
      event_err <= error_any;
      event_pixel <= slot_take & slot_emits;
    end
  end

endmodule
