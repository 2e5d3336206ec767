// Line buffer: noisy and pilot lines, pixel windows and jobs
//
// Two RAMs keep 16 noisy and 8 pilot lines, one column a word. Every pixel
// slot is written by a read-modify-write, whose read also gives the pass-1
// column for the job queue, and pass-1 results come back the same way as
// pilot. At phases 26 and 27 the two columns that enter the pass-2 windows
// are read, and at the boundary that takes a job all windows shift by two.
module dnr_line_buffer #(
  parameter LAG = 20
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         frame_header,
  input  wire         frame_open,
  input  wire [8:0]   frame_width,
  input  wire [11:0]  frame_height,

  input  wire         slot_valid,
  input  wire         slot_flush,
  input  wire [7:0]   slot_x,
  input  wire [3:0]   slot_line,
  input  wire [9:0]   slot_pixel,

  input  wire         pilot_valid,
  output wire         pilot_ready,
  input  wire [7:0]   pilot_column,
  input  wire [2:0]   pilot_slot,
  input  wire [9:0]   pilot_data,

  input  wire [4:0]   phase,
  output reg          job_p1_valid,
  output reg          job_p2a_valid,
  output reg          job_p2b_valid,
  output reg  [15:0]  job_tag,
  output wire [639:0] p1_window,
  output wire [719:0] p2_noisy,
  output wire [719:0] p2_pilot
);

  // Frame run flag
  reg running;

  always @(posedge clk) begin
    if (rst | frame_header) begin
      running <= 1'b0;
    end else if (frame_open) begin
      running <= 1'b1;
    end
  end

  // Slot request
  reg       request_valid;
  reg       request_flush;
  reg [7:0] request_x;
  reg [3:0] request_slot;
  reg [9:0] request_pixel;

  wire request_done;

  always @(posedge clk) begin
    if (rst | frame_header) begin
      request_valid <= 1'b0;
      request_flush <= 1'b0;
    end else if (slot_valid) begin
      request_valid <= 1'b1;
      request_flush <= slot_flush;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (slot_valid) begin
      request_x <= slot_x;
      request_slot <= slot_line;
      request_pixel <= slot_pixel;
    end
  end

  // Sequencer
  // A read-modify-write holds the port for four cycles: the read, two
  // cycles to the capture register, and the write. None may start where its
  // read or write would take the port at phase 26 or 27.
  reg  [1:0] rmw_stage;
  reg        rmw_pilot;
  reg  [7:0] rmw_x;
  reg  [3:0] rmw_slot;
  reg  [9:0] rmw_value;

  wire p2_issue_first = running & (phase == 5'd25);
  wire p2_issue_second = running & (phase == 5'd26);
  wire phase_blocked = (phase == 5'd22) | (phase == 5'd23) | (phase == 5'd25) | (phase == 5'd26);
  wire can_issue = (rmw_stage == 2'd0) & ~phase_blocked;
  wire issue_slot = can_issue & request_valid & ~request_flush;
  wire issue_pilot = can_issue & ~(request_valid & ~request_flush) & pilot_valid;
  wire serve_flush = (rmw_stage == 2'd0) & request_valid & request_flush;
  wire rmw_write = (rmw_stage == 2'd3);

  assign request_done = issue_slot | serve_flush;
  assign pilot_ready = issue_pilot;

  always @(posedge clk) begin
    if (rst) begin
      rmw_stage <= 2'd0;
      rmw_pilot <= 1'b0;
    end else if (issue_slot | issue_pilot) begin
      rmw_stage <= 2'd1;
      rmw_pilot <= issue_pilot;
    end else if (rmw_stage != 2'd0) begin
      rmw_stage <= rmw_stage + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (issue_slot) begin
      rmw_x <= request_x;
      rmw_slot <= request_slot;
      rmw_value <= request_pixel;
    end else if (issue_pilot) begin
      rmw_x <= pilot_column;
      rmw_slot <= {1'b0, pilot_slot};
      rmw_value <= pilot_data;
    end
  end

  // Job position and the columns entering the pass-2 windows
  reg  [7:0]  job_x;
  reg  [12:0] job_y;

  wire signed [9:0] first_entering = $signed({2'b00, job_x}) - LAG + 6;
  wire signed [9:0] second_entering = $signed({2'b00, job_x}) - LAG + 7;
  wire        first_tail = first_entering[9];
  wire        second_tail = second_entering[9];
  wire [7:0]  first_column = first_tail ? (first_entering[7:0] + frame_width[7:0]) : first_entering[7:0];
  wire [7:0]  second_column = second_tail ? (second_entering[7:0] + frame_width[7:0]) : second_entering[7:0];

  // Line y - 14 is in noisy slot (y + 2) mod 16 and pilot slot (y + 2) mod 8
  wire [3:0]  line_base = job_y[3:0] + 4'd2;
  wire [3:0]  tail_base = job_y[3:0] + 4'd1;
  wire [3:0]  first_base = first_tail ? tail_base : line_base;
  wire [3:0]  second_base = second_tail ? tail_base : line_base;

  // RAM registers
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

  reg  [127:0] capture0;
  reg  [127:0] capture1;
  reg          read_pending;
  reg  [127:0] write_source;

  wire         write_ram1 = rmw_pilot ? rmw_slot[2] : rmw_slot[3];
  wire         pilot_in_ram1 = pilot_slot[2];

  // A slot read needs the other RAM for its pass-1 column, except at slots
  // 7 and 15, whose column lies in the RAM that is written
  wire         slot_in_ram0_only = (request_slot == 4'd7);
  wire         slot_in_ram1_only = (request_slot == 4'd15);

  always @(posedge clk) begin
    if (rst) begin
      ram0_ce <= 1'b0;
      ram0_we <= 1'b0;
      ram0_addr <= 8'd0;
      ram1_ce <= 1'b0;
      ram1_we <= 1'b0;
      ram1_addr <= 8'd0;
    end else if (p2_issue_first | p2_issue_second) begin
      ram0_ce <= 1'b1;
      ram0_we <= 1'b0;
      ram0_addr <= p2_issue_first ? first_column : second_column;
      ram1_ce <= 1'b1;
      ram1_we <= 1'b0;
      ram1_addr <= p2_issue_first ? first_column : second_column;
    end else if (rmw_write) begin
      ram0_ce <= ~write_ram1;
      ram0_we <= ~write_ram1;
      ram0_addr <= rmw_x;
      ram1_ce <= write_ram1;
      ram1_we <= write_ram1;
      ram1_addr <= rmw_x;
    end else if (issue_slot) begin
      ram0_ce <= ~slot_in_ram1_only;
      ram0_we <= 1'b0;
      ram0_addr <= request_x;
      ram1_ce <= ~slot_in_ram0_only;
      ram1_we <= 1'b0;
      ram1_addr <= request_x;
    end else if (issue_pilot) begin
      ram0_ce <= ~pilot_in_ram1;
      ram0_we <= 1'b0;
      ram0_addr <= pilot_column;
      ram1_ce <= pilot_in_ram1;
      ram1_we <= 1'b0;
      ram1_addr <= pilot_column;
    end else begin
      ram0_ce <= 1'b0;
      ram0_we <= 1'b0;
      ram1_ce <= 1'b0;
      ram1_we <= 1'b0;
    end
  end

  // Write data, loaded only for the RAM that is written
  wire ram0_write_load = rmw_write & ~write_ram1;
  wire ram1_write_load = rmw_write & write_ram1;
  wire ram0_write_clock;
  wire ram1_write_clock;

  dnr_clock_gate u_ram0_write_gate (
    .clk         (clk),
    .enable      (ram0_write_load),
    .test_enable (scan_en),
    .gated_clk   (ram0_write_clock)
  );

  dnr_clock_gate u_ram1_write_gate (
    .clk         (clk),
    .enable      (ram1_write_load),
    .test_enable (scan_en),
    .gated_clk   (ram1_write_clock)
  );

  always @(posedge ram0_write_clock) begin
    ram0_wdata <= write_source;
  end

  always @(posedge ram1_write_clock) begin
    ram1_wdata <= write_source;
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (ram0_ce & ~ram0_we) | (ram1_ce & ~ram1_we);
    end
  end

  // Capture registers beside the RAMs
  wire capture_clock;

  dnr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always @(posedge capture_clock) begin
    capture0 <= ram0_rdata;
    capture1 <= ram1_rdata;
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

  // Captured word: 16 noisy slots and 8 pilot slots
  wire [159:0] noisy_slots = {capture1[79:0], capture0[79:0]};
  wire [79:0]  pilot_slots = {capture1[119:80], capture0[119:80]};

  // Read-modify-write: the new pixel or pilot pixel goes into its slot
  reg [159:0] noisy_updated;

  // Each slot is chosen by a constant-index select, one mux per slot
  wire [127:0] write_base = write_ram1 ? capture1 : capture0;
  integer noisy_slot;
  integer word_slot;

  always @(*) begin
    for (noisy_slot = 0; noisy_slot < 16; noisy_slot = noisy_slot + 1) begin
      if (rmw_slot == noisy_slot) begin
        noisy_updated[noisy_slot*10 +: 10] = rmw_value;
      end else begin
        noisy_updated[noisy_slot*10 +: 10] = noisy_slots[noisy_slot*10 +: 10];
      end
    end
  end

  always @(*) begin
    for (word_slot = 0; word_slot < 8; word_slot = word_slot + 1) begin
      if (~rmw_pilot & (rmw_slot[2:0] == word_slot)) begin
        write_source[word_slot*10 +: 10] = rmw_value;
      end else begin
        write_source[word_slot*10 +: 10] = write_base[word_slot*10 +: 10];
      end
    end
    for (word_slot = 0; word_slot < 4; word_slot = word_slot + 1) begin
      if (rmw_pilot & (rmw_slot[1:0] == word_slot)) begin
        write_source[80 + word_slot*10 +: 10] = rmw_value;
      end else begin
        write_source[80 + word_slot*10 +: 10] = write_base[80 + word_slot*10 +: 10];
      end
    end
    write_source[127:120] = 8'd0;
  end

  // Pass-1 column, lines y - 7 to y, from the updated word
  wire [319:0] noisy_twice = {noisy_updated, noisy_updated};
  wire [3:0]   column_base = rmw_slot - 4'd7;
  wire [79:0]  slot_column = noisy_twice[column_base*10 +: 80];
  wire         slot_push = rmw_write & ~rmw_pilot;

  // Pass-2 columns
  wire         p2_first_ready = running & (phase == 5'd28);
  wire         p2_second_ready = running & (phase == 5'd29);
  wire [3:0]   p2_base = p2_first_ready ? first_base : second_base;
  wire [319:0] p2_noisy_twice = {noisy_slots, noisy_slots};
  wire [159:0] p2_pilot_twice = {pilot_slots, pilot_slots};
  wire [79:0]  p2_noisy_column = p2_noisy_twice[p2_base*10 +: 80];
  wire [79:0]  p2_pilot_column = p2_pilot_twice[p2_base[2:0]*10 +: 80];

  reg  [79:0]  staging_noisy_first;
  reg  [79:0]  staging_pilot_first;
  reg  [79:0]  staging_noisy_second;
  reg  [79:0]  staging_pilot_second;
  wire         staging_first_clock;
  wire         staging_second_clock;

  dnr_clock_gate u_staging_first_gate (
    .clk         (clk),
    .enable      (p2_first_ready),
    .test_enable (scan_en),
    .gated_clk   (staging_first_clock)
  );

  dnr_clock_gate u_staging_second_gate (
    .clk         (clk),
    .enable      (p2_second_ready),
    .test_enable (scan_en),
    .gated_clk   (staging_second_clock)
  );

  always @(posedge staging_first_clock) begin
    staging_noisy_first <= p2_noisy_column;
    staging_pilot_first <= p2_pilot_column;
  end

  always @(posedge staging_second_clock) begin
    staging_noisy_second <= p2_noisy_column;
    staging_pilot_second <= p2_pilot_column;
  end

  // Column queue
  reg  [79:0] queue [0:3];
  reg  [1:0]  queue_read;
  reg  [1:0]  queue_write;
  reg  [2:0]  queue_count;

  wire        queue_push = slot_push | serve_flush;
  wire [79:0] queue_entry = serve_flush ? 80'd0 : slot_column;
  wire        boundary = (phase == 5'd31);
  reg         take;
  wire        queue_pop = boundary & take;

  // A clock gate for each queue word
  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : gen_queue
      wire word_push = queue_push & (queue_write == word);
      wire word_clock;

      dnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_push),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always @(posedge word_clock) begin
        queue[word] <= queue_entry;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | frame_header | frame_open) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd2;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {queue_pop, 1'b0};
    end
  end

  // Job decision at phase 30
  wire [7:0]  last_column = frame_width[7:0] - 8'd1;
  wire [12:0] height = {1'b0, frame_height};
  wire        in_line = (job_x >= LAG + 1);
  wire        p1_ok = (job_x >= 8'd7) & (job_y >= 13'd7) & (job_y < height);
  wire        p2_rows_ok = in_line ? ((job_y >= 13'd14) & (job_y <= height + 13'd6))
                                   : ((job_y >= 13'd15) & (job_y <= height + 13'd7));
  wire        p2a_ok = p2_rows_ok & (in_line | (job_x <= LAG - 7));
  wire        p2b_ok = p2_rows_ok & (in_line | (job_x <= LAG - 9));
  wire        p1_line_end = (job_x == last_column);
  wire        p2_line_end = ~in_line & (job_x == LAG - 7);
  wire        decide = running & (phase == 5'd30);
  wire        pair_ready = ({1'b0, queue_count} + {3'b000, queue_push}) >= 4'd2;

  always @(posedge clk) begin
    if (rst | frame_header) begin
      take <= 1'b0;
      job_p1_valid <= 1'b0;
      job_p2a_valid <= 1'b0;
      job_p2b_valid <= 1'b0;
      job_tag <= 16'd0;
    end else if (decide) begin
      take <= pair_ready;
      job_p1_valid <= pair_ready & p1_ok;
      job_p2a_valid <= pair_ready & p2a_ok;
      job_p2b_valid <= pair_ready & p2b_ok;
      job_tag <= {4'd0, p2a_ok & p2_line_end, p1_ok & p1_line_end, p2b_ok, p2a_ok, job_x};
    end else if (boundary) begin
      take <= 1'b0;
      job_p1_valid <= 1'b0;
      job_p2a_valid <= 1'b0;
      job_p2b_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst | frame_open) begin
      job_x <= 8'd1;
      job_y <= 13'd0;
    end else if (queue_pop) begin
      if (job_x == last_column) begin
        job_x <= 8'd1;
        job_y <= job_y + 13'd1;
      end else begin
        job_x <= job_x + 8'd2;
      end
    end
  end

  // Pixel windows, shifted by two columns at the boundary that takes a job
  wire window_clock;

  dnr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  wire [79:0] queue_first = queue[queue_read];
  wire [79:0] queue_second = queue[queue_read + 2'd1];

  // Columns 2, 3, 6 and 7 of the pass-1 window hold their complement. The
  // kit's flops have only a QN output, and a copy between registers of
  // opposite polarity takes QN straight to D. The step by two columns and the
  // load from the queue always copy between such columns.
  localparam [79:0]  P1_ROW_MASK = {{2{10'h3ff}}, {2{10'h000}}, {2{10'h3ff}}, {2{10'h000}}};
  localparam [639:0] P1_MASK = {8{P1_ROW_MASK}};

  // The pass-2 windows hold their complement in columns 0, 3, 4, 7 and 8,
  // so the step and the loads from the staging columns need no inverter
  // either.
  localparam [89:0]  P2_ROW_MASK = {{2{10'h3ff}}, {2{10'h000}}, {2{10'h3ff}}, {2{10'h000}}, 10'h3ff};
  localparam [719:0] P2_MASK = {8{P2_ROW_MASK}};

  reg  [639:0] p1_window_stored;
  reg  [719:0] p2_noisy_stored;
  reg  [719:0] p2_pilot_stored;

  assign p1_window = p1_window_stored ^ P1_MASK;
  assign p2_noisy = p2_noisy_stored ^ P2_MASK;
  assign p2_pilot = p2_pilot_stored ^ P2_MASK;

  wire [639:0] p1_next;
  wire [719:0] p2_noisy_next;
  wire [719:0] p2_pilot_next;

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 8; row = row + 1) begin : gen_row
      for (column = 0; column < 6; column = column + 1) begin : gen_p1_shift
        assign p1_next[(row*8+column)*10 +: 10] = p1_window[(row*8+column+2)*10 +: 10];
      end

      assign p1_next[(row*8+6)*10 +: 10] = queue_first[row*10 +: 10];
      assign p1_next[(row*8+7)*10 +: 10] = queue_second[row*10 +: 10];

      for (column = 0; column < 7; column = column + 1) begin : gen_p2_shift
        assign p2_noisy_next[(row*9+column)*10 +: 10] = p2_noisy[(row*9+column+2)*10 +: 10];
        assign p2_pilot_next[(row*9+column)*10 +: 10] = p2_pilot[(row*9+column+2)*10 +: 10];
      end

      assign p2_noisy_next[(row*9+7)*10 +: 10] = staging_noisy_first[row*10 +: 10];
      assign p2_noisy_next[(row*9+8)*10 +: 10] = staging_noisy_second[row*10 +: 10];
      assign p2_pilot_next[(row*9+7)*10 +: 10] = staging_pilot_first[row*10 +: 10];
      assign p2_pilot_next[(row*9+8)*10 +: 10] = staging_pilot_second[row*10 +: 10];
    end
  endgenerate

  always @(posedge window_clock) begin
    p1_window_stored <= p1_next ^ P1_MASK;
    p2_noisy_stored <= p2_noisy_next ^ P2_MASK;
    p2_pilot_stored <= p2_pilot_next ^ P2_MASK;
  end

endmodule
