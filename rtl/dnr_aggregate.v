// Aggregation of patch estimates into sums, for pass 1 or pass 2
//
// A window of sums in flops follows the estimates: each half is multiplied
// by its weight and added, and after a job's last half the window steps two
// columns, writing the leaving columns to the ring RAMs and taking two
// staging columns read from the ring beforehand. Pass 1 divides the top row
// of each leaving column into a pilot pixel and drains the last seven lines
// in the flush. Pass 2 leaves its finished rows in the ring, where the
// output reader fetches and divides one pixel a slot.
module dnr_aggregate #(
  parameter PASS = 1
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         frame_header,
  input  wire         frame_open,
  input  wire [8:0]   frame_width,
  input  wire [11:0]  frame_height,

  input  wire         est_valid,
  input  wire         est_half,
  input  wire         est_patch,
  input  wire [319:0] est_data,
  input  wire [5:0]   est_weight,
  input  wire [15:0]  est_tag,

  input  wire         slot_valid,
  input  wire [7:0]   next_x,
  input  wire [12:0]  next_y,

  output wire         pilot_valid,
  input  wire         pilot_ready,
  output wire [7:0]   pilot_column,
  output wire [2:0]   pilot_slot,
  output wire [9:0]   pilot_data,

  output reg  [9:0]   result
);

  localparam COLUMNS = (PASS == 1) ? 8 : 9;
  localparam CELLS = 8 * COLUMNS;
  localparam [2:0] LINE_STEPS = (PASS == 1) ? 3'd3 : 3'd4;
  localparam [2:0] OPEN_STEPS = (PASS == 1) ? 3'd4 : 3'd5;
  localparam [9:0] FIRST_ENTERING = (PASS == 1) ? 10'd0 : 10'h3FF;

  // Estimates from a closed frame are dropped for 128 cycles
  reg [7:0] discard;

  always @(posedge clk) begin
    if (rst) begin
      discard <= 8'd0;
    end else if (frame_header) begin
      discard <= 8'd128;
    end else if (discard != 8'd0) begin
      discard <= discard - 8'd1;
    end
  end

  wire est_accept = est_valid & (discard == 8'd0);

  // Halves of the current job
  reg  [1:0] halves_seen;
  wire       two_patches = (PASS == 2) & est_tag[8] & est_tag[9];
  wire       job_last = two_patches ? (halves_seen == 2'd3) : (halves_seen == 2'd1);
  wire       job_line_end = (PASS == 1) ? est_tag[10] : est_tag[11];

  always @(posedge clk) begin
    if (rst | frame_header | frame_open) begin
      halves_seen <= 2'd0;
    end else if (est_accept) begin
      halves_seen <= job_last ? 2'd0 : halves_seen + 2'd1;
    end
  end

  // Estimate register
  // The weight is kept once for each pixel, and the patch select once for
  // each product, so that none of them drives more than a few gates.
  localparam WEIGHT_BITS = (PASS == 1) ? 6 : 5;
  localparam PRODUCT_BITS = WEIGHT_BITS + 10;

  reg                     est_q_valid;
  reg                     est_q_last;
  reg                     est_q_line_end;
  reg                     est_q_half;
  wire                    est_q_patch;
  reg [319:0]             est_q_data;
  reg [32*WEIGHT_BITS-1:0] est_q_weight;

  always @(posedge clk) begin
    if (rst) begin
      est_q_valid <= 1'b0;
      est_q_last <= 1'b0;
      est_q_line_end <= 1'b0;
    end else begin
      est_q_valid <= est_accept;
      est_q_last <= est_accept & job_last;
      est_q_line_end <= est_accept & job_last & job_line_end;
    end
  end

  // The estimate and product registers sit behind clock gates rather than
  // load enables, which would put est_accept and est_q_valid in front of
  // about a thousand multiplexers.
  wire estimate_clock;
  wire product_clock;

  dnr_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (est_accept),
    .test_enable (scan_en),
    .gated_clk   (estimate_clock)
  );

  dnr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (est_q_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always @(posedge estimate_clock) begin
    est_q_half <= est_half;
    est_q_data <= est_data;
    est_q_weight <= {32{est_weight[WEIGHT_BITS-1:0]}};
  end

  // Pass 1 has no patch B, so it keeps no patch flag
  generate
    if (PASS == 2) begin : gen_patch
      reg patch;

      always @(posedge estimate_clock) begin
        patch <= est_patch;
      end

      assign est_q_patch = patch;
    end else begin : gen_no_patch
      assign est_q_patch = 1'b0;
    end
  endgenerate

  // Weighted estimates, four rows of one product per window column
  // A product is at most 63 x 1023 in pass 1 and 31 x 1023 in pass 2, so it
  // takes ten bits more than the weight.
  // Pass 2 lines the products up with the window columns here (patch B one
  // column to the right), and each window cell gets its own add enable, so
  // the adders of the window see only registers.
  reg                         mac_valid;
  reg                         mac_last;
  reg                         mac_line_end;
  reg  [CELLS-1:0]            mac_hit;
  reg  [4*COLUMNS-1:0]        mac_half;
  reg  [4*WEIGHT_BITS-1:0]    mac_weight;
  reg  [4*COLUMNS*PRODUCT_BITS-1:0] mac_product;
  wire [32*PRODUCT_BITS-1:0]  products;

  always @(posedge clk) begin
    if (rst) begin
      mac_valid <= 1'b0;
      mac_last <= 1'b0;
      mac_line_end <= 1'b0;
    end else begin
      mac_valid <= est_q_valid;
      mac_last <= est_q_valid & est_q_last;
      mac_line_end <= est_q_valid & est_q_line_end;
    end
  end

  always @(posedge product_clock) begin
    mac_weight <= est_q_weight[4*WEIGHT_BITS-1:0];
    mac_half <= {(4*COLUMNS){est_q_half}};
  end

  genvar pixel;
  generate
    for (pixel = 0; pixel < 32; pixel = pixel + 1) begin : gen_product
      wire [WEIGHT_BITS-1:0] weight = est_q_weight[pixel*WEIGHT_BITS +: WEIGHT_BITS];
      assign products[pixel*PRODUCT_BITS +: PRODUCT_BITS] = weight * est_q_data[pixel*10 +: 10];
    end
  endgenerate

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 4; row = row + 1) begin : gen_lined_up
      for (column = 0; column < COLUMNS; column = column + 1) begin : gen_column
        wire [PRODUCT_BITS-1:0] lined_up;

        if (column == 0) begin : gen_first
          assign lined_up = products[(row*8)*PRODUCT_BITS +: PRODUCT_BITS];
        end else if (column == 8) begin : gen_last
          assign lined_up = products[(row*8+7)*PRODUCT_BITS +: PRODUCT_BITS];
        end else if (PASS == 2) begin : gen_middle
          reg patch_copy;

          always @(posedge estimate_clock) begin
            patch_copy <= est_patch;
          end

          assign lined_up = patch_copy ? products[(row*8+column-1)*PRODUCT_BITS +: PRODUCT_BITS]
                                       : products[(row*8+column)*PRODUCT_BITS +: PRODUCT_BITS];
        end else begin : gen_straight
          assign lined_up = products[(row*8+column)*PRODUCT_BITS +: PRODUCT_BITS];
        end

        always @(posedge product_clock) begin
          mac_product[(row*COLUMNS+column)*PRODUCT_BITS +: PRODUCT_BITS] <= lined_up;
        end
      end
    end
  endgenerate

  generate
    for (row = 0; row < 8; row = row + 1) begin : gen_hit
      for (column = 0; column < COLUMNS; column = column + 1) begin : gen_column
        wire half_match = est_q_valid & (est_q_half == row[2]);
        wire patch_a = (column < 8) & ~est_q_patch;
        wire patch_b = (column > 0) & est_q_patch;

        always @(posedge clk) begin
          if (rst) begin
            mac_hit[row*COLUMNS+column] <= 1'b0;
          end else begin
            mac_hit[row*COLUMNS+column] <= half_match & (patch_a | patch_b);
          end
        end
      end
    end
  endgenerate

  // Steps
  // A sweep step is decided a cycle ahead, so that the step signal, which
  // opens every window gate, comes straight from registers.
  reg              step_forced;
  reg              sweep_go;
  reg  [2:0]       steps_left;
  reg              retire_pending;
  wire             staging_ready;
  wire             lanes_free;
  wire             step_now = step_forced | sweep_go;
  wire             sweep_ready = (steps_left != 3'd0) & staging_ready & ~retire_pending & ~step_now & lanes_free
                               & ~est_accept & ~est_q_valid & ~mac_valid;

  always @(posedge clk) begin
    if (rst | frame_header) begin
      step_forced <= 1'b0;
      sweep_go <= 1'b0;
      steps_left <= 3'd0;
    end else if (frame_open) begin
      step_forced <= 1'b0;
      sweep_go <= 1'b0;
      steps_left <= OPEN_STEPS;
    end else begin
      step_forced <= mac_valid & mac_last;
      sweep_go <= sweep_ready;
      if (mac_valid & mac_line_end) begin
        steps_left <= LINE_STEPS;
      end else if (sweep_ready) begin
        steps_left <= steps_left - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= step_now;
    end
  end

  // Window of sums and the two staging columns
  // A cell is {weight sum, sum}; window rows are lines y0 to y0 + 7.
  // Rows r and r + 4 of a column share one adder, because an estimate half
  // adds into rows 0 to 3 or rows 4 to 7 only. The adder takes the cell of
  // the half as it stands: a step follows a job's last half by two cycles
  // and a sweep step waits for the estimate pipeline to empty, so no half
  // adds in the cycle of a step (the window invariants check this). Each
  // half of a column has its own clock gate, so that a cell that neither
  // adds nor steps keeps its value without a hold multiplexer.
  wire [32*CELLS-1:0]     window;
  wire [511:0]            staging;
  wire [32*CELLS-1:0]     window_next;

  generate
    for (row = 0; row < 4; row = row + 1) begin : gen_row
      for (column = 0; column < COLUMNS; column = column + 1) begin : gen_column
        localparam PAIR = row*COLUMNS + column;
        localparam LOWER = row*COLUMNS + column;
        localparam UPPER = (row+4)*COLUMNS + column;
        wire [31:0] kept_lower = window[LOWER*32 +: 32];
        wire [31:0] kept_upper = window[UPPER*32 +: 32];
        wire [31:0] shifted_lower;
        wire [31:0] shifted_upper;
        wire [31:0] operand = mac_half[PAIR] ? kept_upper : kept_lower;
        wire [31:0] sum;
        wire [PRODUCT_BITS-1:0] weighted = mac_product[PAIR*PRODUCT_BITS +: PRODUCT_BITS];
        wire [WEIGHT_BITS-1:0] weight = mac_weight[row*WEIGHT_BITS +: WEIGHT_BITS];

        if (column + 2 < COLUMNS) begin : gen_inner
          assign shifted_lower = window[(LOWER+2)*32 +: 32];
          assign shifted_upper = window[(UPPER+2)*32 +: 32];
        end else begin : gen_edge
          assign shifted_lower = staging[(column+2-COLUMNS)*256 + row*32 +: 32];
          assign shifted_upper = staging[(column+2-COLUMNS)*256 + (row+4)*32 +: 32];
        end

        assign sum[20:0] = operand[20:0] + {{(21-PRODUCT_BITS){1'b0}}, weighted};
        assign sum[31:21] = operand[31:21] + {{(11-WEIGHT_BITS){1'b0}}, weight};
        assign window_next[LOWER*32 +: 32] = mac_hit[LOWER] ? sum : shifted_lower;
        assign window_next[UPPER*32 +: 32] = mac_hit[UPPER] ? sum : shifted_upper;
      end
    end
  endgenerate

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : gen_window
      for (column = 0; column < COLUMNS; column = column + 1) begin : gen_column
        wire window_clock;

        dnr_clock_gate u_window_gate (
          .clk         (clk),
          .enable      (mac_hit[4*half*COLUMNS+column] | step_now),
          .test_enable (scan_en),
          .gated_clk   (window_clock)
        );

        for (row = 4*half; row < 4*half + 4; row = row + 1) begin : gen_row
          reg [31:0] value;

          always @(posedge window_clock) begin
            value <= window_next[(row*COLUMNS+column)*32 +: 32];
          end

          assign window[(row*COLUMNS+column)*32 +: 32] = value;
        end
      end
    end
  endgenerate

  // Column tags: valid, address and line mod 8 of each window column
  reg  [COLUMNS-1:0] tag_valid;
  reg  [7:0]         tag_column [0:COLUMNS-1];
  reg  [2:0]         tag_line [0:COLUMNS-1];
  reg  [1:0]         staging_valid;
  reg  [7:0]         staging_column [0:1];
  reg  [2:0]         staging_line;

  integer position;

  // The tags, the retire register and the write data load as a group, each
  // behind its own clock gate rather than a load enable
  wire step_clock;

  dnr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_now),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always @(posedge clk) begin
    if (rst | frame_open) begin
      tag_valid <= {COLUMNS{1'b0}};
    end else if (step_now) begin
      tag_valid <= {staging_valid, tag_valid[COLUMNS-1:2]};
    end
  end

  always @(posedge step_clock) begin
    for (position = 0; position < COLUMNS - 2; position = position + 1) begin
      tag_column[position] <= tag_column[position+2];
      tag_line[position] <= tag_line[position+2];
    end
    tag_column[COLUMNS-2] <= staging_column[0];
    tag_column[COLUMNS-1] <= staging_column[1];
    tag_line[COLUMNS-2] <= staging_line;
    tag_line[COLUMNS-1] <= staging_line;
  end

  // Retire register for the second leaving column
  reg  [255:0] retire_data;
  reg          retire_valid;
  reg  [7:0]   retire_column;
  reg  [2:0]   retire_line;

  wire [255:0] leaving_first;
  wire [255:0] leaving_second;

  generate
    for (row = 0; row < 8; row = row + 1) begin : gen_leaving
      assign leaving_first[row*32 +: 32] = window[(row*COLUMNS)*32 +: 32];
      assign leaving_second[row*32 +: 32] = window[(row*COLUMNS+1)*32 +: 32];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else if (step_now) begin
      retire_valid <= tag_valid[1];
    end
  end

  always @(posedge step_clock) begin
    retire_data <= leaving_second;
    retire_column <= tag_column[1];
    retire_line <= tag_line[1];
  end

  // Columns to enter: pass 1 takes pairs from column 0, pass 2 from column -1
  reg  [9:0] entering;
  reg  [2:0] entering_line;
  reg        entering_first_line;
  reg  [1:0] fetch_issued;
  reg  [1:0] fetch_landed;

  wire [9:0] entering_next = entering + 10'd2;
  wire       entering_wrap = ~entering_next[9] & (entering_next[8:0] >= frame_width);

  always @(posedge clk) begin
    if (rst | frame_open) begin
      entering <= FIRST_ENTERING;
      entering_line <= 3'd0;
      entering_first_line <= 1'b1;
    end else if (step_now) begin
      if (entering_wrap) begin
        entering <= FIRST_ENTERING;
        entering_line <= entering_line + 3'd1;
        entering_first_line <= 1'b0;
      end else begin
        entering <= entering_next;
      end
    end
  end

  // Fetch of the staging columns
  wire       fetch_slot = fetch_issued[0];
  wire [9:0] fetch_address = entering + {9'd0, fetch_slot};
  wire       fetch_inside = ~fetch_address[9] & (fetch_address[8:0] < frame_width);
  wire       fetch_wanted = ~fetch_issued[1] & ~step_now & ~frame_open;
  wire       fetch_grant;
  wire       fetch_skip = fetch_wanted & ~fetch_inside;
  wire       fetch_land;
  wire       fetch_land_slot;

  always @(posedge clk) begin
    if (rst | frame_header | frame_open | step_now) begin
      fetch_issued <= 2'b00;
    end else if (fetch_grant | fetch_skip) begin
      fetch_issued <= fetch_slot ? 2'b11 : 2'b01;
    end
  end

  always @(posedge clk) begin
    if (rst | frame_header | frame_open | step_now) begin
      fetch_landed <= 2'b00;
    end else begin
      if (fetch_skip) begin
        fetch_landed[fetch_slot] <= 1'b1;
      end
      if (fetch_land) begin
        fetch_landed[fetch_land_slot] <= 1'b1;
      end
    end
  end

  assign staging_ready = (fetch_landed == 2'b11);

  // Output or drain reader
  // Pass 2 reads the pixel of the next slot, line next_y - 15. Pass 1
  // drains line next_y - 7 in flush lines 0 to 6. Both sit in ring slot
  // (next_y + 1) mod 8.
  wire [12:0] height = {1'b0, frame_height};
  wire        reader_active = (PASS == 2) ? (next_y >= 13'd15)
                                          : ((next_y >= height) & (next_y <= height + 13'd6));
  reg         reader_pending;
  reg  [7:0]  reader_column;
  reg  [2:0]  reader_line;
  wire        reader_grant;

  always @(posedge clk) begin
    if (rst | frame_header) begin
      reader_pending <= 1'b0;
    end else if (slot_valid) begin
      reader_pending <= reader_active;
    end else if (reader_grant) begin
      reader_pending <= 1'b0;
    end
  end

  wire slot_clock;

  dnr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always @(posedge slot_clock) begin
    reader_column <= next_x;
    reader_line <= next_y[2:0] + 3'd1;
  end

  // Ring port
  // Write-back goes first, then the reader, then the staging fetch.
  wire write_first = step_now;
  wire write_second = retire_pending;
  wire port_free = ~write_first & ~write_second;
  assign reader_grant = port_free & reader_pending & ~slot_valid;
  assign fetch_grant = port_free & ~reader_grant & fetch_wanted & fetch_inside;

  // Column in line order to ring order and back
  wire [2:0]   write_line = write_first ? tag_line[0] : retire_line;
  wire [255:0] write_column = write_first ? leaving_first : retire_data;
  wire [511:0] write_twice = {write_column, write_column};
  wire [3:0]   write_offset = 4'd8 - {1'b0, write_line};
  wire [255:0] write_ring = write_twice[write_offset*32 +: 256];

  reg          ram0_ce;
  reg          ram0_we;
  reg  [7:0]   ram0_addr;
  reg  [127:0] ram0_wdata;
  reg          ram1_ce;
  reg          ram1_we;
  reg  [7:0]   ram1_addr;
  reg  [127:0] ram1_wdata;
  wire [127:0] ram0_rdata;
  wire [127:0] ram1_rdata;

  wire write_enable = write_first ? tag_valid[0] : (write_second & retire_valid);
  wire [7:0] write_address = write_first ? tag_column[0] : retire_column;

  // The address moves only with an access, so that it is never unknown
  always @(posedge clk) begin
    if (rst) begin
      ram0_ce <= 1'b0;
      ram0_we <= 1'b0;
      ram1_ce <= 1'b0;
      ram1_we <= 1'b0;
    end else if (~port_free) begin
      ram0_ce <= write_enable;
      ram0_we <= write_enable;
      ram1_ce <= write_enable;
      ram1_we <= write_enable;
    end else if (reader_grant) begin
      ram0_ce <= ~reader_line[2];
      ram0_we <= 1'b0;
      ram1_ce <= reader_line[2];
      ram1_we <= 1'b0;
    end else if (fetch_grant) begin
      ram0_ce <= 1'b1;
      ram0_we <= 1'b0;
      ram1_ce <= 1'b1;
      ram1_we <= 1'b0;
    end else begin
      ram0_ce <= 1'b0;
      ram0_we <= 1'b0;
      ram1_ce <= 1'b0;
      ram1_we <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ram0_addr <= 8'd0;
      ram1_addr <= 8'd0;
    end else if (~port_free & write_enable) begin
      ram0_addr <= write_address;
      ram1_addr <= write_address;
    end else if (port_free & (reader_grant | fetch_grant)) begin
      ram0_addr <= reader_grant ? reader_column : fetch_address[7:0];
      ram1_addr <= reader_grant ? reader_column : fetch_address[7:0];
    end
  end

  wire write_clock;

  dnr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (~port_free),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always @(posedge write_clock) begin
    ram0_wdata <= write_ring[127:0];
    ram1_wdata <= write_ring[255:128];
  end

  dnr_sram u_ram0 (
    .clk   (clk),
    .ce    (ram0_ce),
    .we    (ram0_we),
    .addr  (ram0_addr),
    .wdata (ram0_wdata),
    .rdata (ram0_rdata)
  );

  dnr_sram u_ram1 (
    .clk   (clk),
    .ce    (ram1_ce),
    .we    (ram1_we),
    .addr  (ram1_addr),
    .wdata (ram1_wdata),
    .rdata (ram1_rdata)
  );

  // Read pipeline: RAM access, capture beside the RAM, use
  // A fetch still in flight when a frame opens or closes is dropped, so that
  // it cannot land as a column of the new sequence.
  reg         access_read;
  reg         access_reader;
  reg         access_fetch;
  reg         access_slot;
  reg         capture_read;
  reg         capture_reader;
  reg         capture_fetch;
  reg         capture_slot;
  reg         land_reader;
  reg         land_fetch;
  reg         land_slot;
  reg [127:0] capture0;
  reg [127:0] capture1;
  reg [2:0]   capture_line;
  reg [7:0]   capture_column;

  wire fetch_cancel = frame_open | frame_header;

  always @(posedge clk) begin
    if (rst) begin
      access_read <= 1'b0;
      access_reader <= 1'b0;
      access_fetch <= 1'b0;
      capture_read <= 1'b0;
      capture_reader <= 1'b0;
      capture_fetch <= 1'b0;
      land_reader <= 1'b0;
      land_fetch <= 1'b0;
    end else begin
      access_read <= reader_grant | fetch_grant;
      access_reader <= reader_grant;
      access_fetch <= fetch_grant & ~fetch_cancel;
      capture_read <= access_read;
      capture_reader <= access_reader;
      capture_fetch <= access_fetch & ~fetch_cancel;
      land_reader <= capture_reader;
      land_fetch <= capture_fetch & ~fetch_cancel;
    end
  end

  always @(posedge clk) begin
    access_slot <= fetch_slot;
    capture_slot <= access_slot;
    land_slot <= capture_slot;
  end

  wire capture_clock;
  wire request_clock;

  dnr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always @(posedge capture_clock) begin
    capture0 <= ram0_rdata;
    capture1 <= ram1_rdata;
  end

  dnr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reader_grant),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    capture_line <= reader_line;
    capture_column <= reader_column;
  end

  assign fetch_land = land_fetch;
  assign fetch_land_slot = land_slot;

  // Staging: ring order to line order, new lines taken as zero
  // A skip takes the place of a fetch landing in the same cycle, so that
  // fetch is lost.
  wire [255:0] read_ring = {capture1, capture0};
  wire [511:0] read_twice = {read_ring, read_ring};
  wire [255:0] read_column = read_twice[entering_line*32 +: 256];
  reg  [255:0] read_cleared;

  always @(*) begin
    read_cleared = read_column;
    read_cleared[255:224] = 32'd0;
    if (entering_first_line | fetch_skip) begin
      read_cleared = 256'd0;
    end
  end

  // Row 7 of a staging column is a new line and always enters as zero, so
  // it has no flops.
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : gen_staging
      wire staging_clock;
      reg  [223:0] rows;

      dnr_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (fetch_skip ? (fetch_slot == slot) : (fetch_land & (fetch_land_slot == slot))),
        .test_enable (scan_en),
        .gated_clk   (staging_clock)
      );

      always @(posedge staging_clock) begin
        rows <= read_cleared[223:0];
      end

      assign staging[slot*256 +: 256] = {32'd0, rows};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | frame_open) begin
      staging_valid <= 2'b00;
    end else if (fetch_skip) begin
      staging_valid[fetch_slot] <= 1'b0;
    end else if (fetch_land) begin
      staging_valid[fetch_land_slot] <= 1'b1;
    end
  end

  wire address_clock;

  dnr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fetch_wanted & ~fetch_slot),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always @(posedge address_clock) begin
    staging_column[0] <= fetch_address[7:0];
    staging_column[1] <= fetch_address[7:0] + 8'd1;
    staging_line <= entering_line;
  end

  // Reader divide
  wire [31:0] reader_cell = capture_line[2] ? capture1[capture_line[1:0]*32 +: 32] : capture0[capture_line[1:0]*32 +: 32];
  wire        reader_start = land_reader;
  wire        reader_done;
  wire [9:0]  reader_quotient;

  dnr_divider u_reader_divider (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (reader_start),
    .sum      (reader_cell[20:0]),
    .weights  (reader_cell[31:21]),
    .busy     (),
    .done     (reader_done),
    .quotient (reader_quotient)
  );

  always @(posedge clk) begin
    if (rst) begin
      result <= 10'd0;
    end else if (reader_done) begin
      result <= reader_quotient;
    end
  end

  // Pass 1: finished top rows and the drain go to the line buffer as pilot
  generate
    if (PASS == 1) begin : gen_pilot
      reg        drain_valid;
      reg  [7:0] drain_column;
      reg  [2:0] drain_line;
      reg  [9:0] drain_data;
      reg        lane_valid [0:1];
      reg  [7:0] lane_column [0:1];
      reg  [2:0] lane_line [0:1];
      reg        lane_started [0:1];
      wire       lane_busy [0:1];
      wire       lane_done [0:1];
      wire [9:0] lane_quotient [0:1];
      wire [31:0] lane_cell [0:1];
      wire       pick_first;
      wire       pick_second;
      wire       pick_drain;
      reg  [7:0] divide_column;
      reg  [2:0] divide_line;

      wire divide_clock;
      wire drain_clock;

      dnr_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (reader_start),
        .test_enable (scan_en),
        .gated_clk   (divide_clock)
      );

      always @(posedge divide_clock) begin
        divide_column <= capture_column;
        divide_line <= capture_line;
      end

      assign lane_cell[0] = leaving_first[31:0];
      assign lane_cell[1] = leaving_second[31:0];

      genvar lane;
      for (lane = 0; lane < 2; lane = lane + 1) begin : gen_lane
        wire start = step_now & tag_valid[lane];

        dnr_divider u_divider (
          .clk      (clk),
          .rst      (rst),
          .scan_en  (scan_en),
          .start    (start),
          .sum      (lane_cell[lane][20:0]),
          .weights  (lane_cell[lane][31:21]),
          .busy     (lane_busy[lane]),
          .done     (lane_done[lane]),
          .quotient (lane_quotient[lane])
        );

        always @(posedge clk) begin
          if (rst | frame_header) begin
            lane_started[lane] <= 1'b0;
          end else begin
            lane_started[lane] <= start;
          end
        end

        wire lane_clock;

        dnr_clock_gate u_lane_gate (
          .clk         (clk),
          .enable      (start),
          .test_enable (scan_en),
          .gated_clk   (lane_clock)
        );

        always @(posedge lane_clock) begin
          lane_column[lane] <= tag_column[lane];
          lane_line[lane] <= tag_line[lane];
        end
      end

      assign pick_first = lane_valid[0];
      assign pick_second = ~lane_valid[0] & lane_valid[1];
      assign pick_drain = ~lane_valid[0] & ~lane_valid[1] & drain_valid;

      always @(posedge clk) begin
        if (rst | frame_header) begin
          lane_valid[0] <= 1'b0;
          lane_valid[1] <= 1'b0;
        end else begin
          if (lane_done[0]) begin
            lane_valid[0] <= 1'b1;
          end else if (pilot_ready & pick_first) begin
            lane_valid[0] <= 1'b0;
          end
          if (lane_done[1]) begin
            lane_valid[1] <= 1'b1;
          end else if (pilot_ready & pick_second) begin
            lane_valid[1] <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (rst | frame_header) begin
          drain_valid <= 1'b0;
        end else if (reader_done) begin
          drain_valid <= 1'b1;
        end else if (pilot_ready & pick_drain) begin
          drain_valid <= 1'b0;
        end
      end

      dnr_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (reader_done),
        .test_enable (scan_en),
        .gated_clk   (drain_clock)
      );

      always @(posedge drain_clock) begin
        drain_column <= divide_column;
        drain_line <= divide_line;
        drain_data <= reader_quotient;
      end

      assign lanes_free = ~lane_busy[0] & ~lane_busy[1] & ~lane_started[0] & ~lane_started[1]
                        & ~lane_done[0] & ~lane_done[1] & ~lane_valid[0] & ~lane_valid[1];
      assign pilot_valid = lane_valid[0] | lane_valid[1] | drain_valid;
      assign pilot_column = pick_first ? lane_column[0] : (pick_second ? lane_column[1] : drain_column);
      assign pilot_slot = pick_first ? lane_line[0] : (pick_second ? lane_line[1] : drain_line);
      assign pilot_data = pick_first ? lane_quotient[0] : (pick_second ? lane_quotient[1] : drain_data);
    end else begin : gen_no_pilot
      assign lanes_free = 1'b1;
      assign pilot_valid = 1'b0;
      assign pilot_column = 8'd0;
      assign pilot_slot = 3'd0;
      assign pilot_data = 10'd0;
    end
  endgenerate

endmodule
