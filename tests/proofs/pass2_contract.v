// Timing of what reaches the pass-2 aggregation, as a checker (CHECK 1), as
// constraints (CHECK 0) or only on the output ok (CHECK 2), in every cycle
// after the first reset cycle. A checker checks the slots, the width and
// the frame pulses (INPUTS), the estimates (ESTIMATES) or both.
// Counters count from the last reset.
//   phase       cycles since reset mod 32, the phase of dnr_schedule
//   slot_age    cycles since the last slot, 16 and more held at 16
//   end_age     boundaries since the last estimate that ends a pass-2 line
//               (tag bit 11), 3 and more held at 3
//   header_age  cycles since the last frame header, 255 and more held at 255
//   open_age    boundaries since the last frame open, 3 and more held at 3
//   opening     a frame header came and no frame open since
module pass2_contract #(
  parameter CHECK = 1,
  parameter INPUTS = 1,
  parameter ESTIMATES = 1
) (
  input wire        clk,
  input wire        rst,
  input wire        frame_header,
  input wire        frame_open,
  input wire [8:0]  frame_width,
  input wire        est_valid,
  input wire [15:0] est_tag,
  input wire        slot_valid,
  input wire [12:0] next_y,
  output wire       ok
);

  reg       reset_seen = 1'b0;
  reg       settled;
  reg [4:0] phase;
  reg [4:0] slot_age;
  reg [1:0] end_age;
  reg [7:0] header_age;
  reg [1:0] open_age;
  reg       opening;
  reg [8:0] width_q;

  wire boundary = (phase == 5'd31);

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    width_q <= frame_width;
    if (rst) begin
      settled <= 1'b0;
      phase <= 5'd0;
      slot_age <= 5'd16;
      end_age <= 2'd3;
      header_age <= 8'd255;
      open_age <= 2'd3;
      opening <= 1'b0;
    end else begin
      settled <= 1'b1;
      phase <= phase + 5'd1;
      slot_age <= slot_valid ? 5'd1 : ((slot_age < 5'd16) ? slot_age + 5'd1 : slot_age);
      end_age <= (est_valid & est_tag[11]) ? 2'd0 : ((boundary & (end_age != 2'd3)) ? end_age + 2'd1 : end_age);
      header_age <= frame_header ? 8'd1 : ((header_age != 8'd255) ? header_age + 8'd1 : header_age);
      open_age <= frame_open ? 2'd0 : ((boundary & (open_age != 2'd3)) ? open_age + 2'd1 : open_age);
      opening <= frame_header | (opening & ~frame_open);
    end
  end

  // Estimates only in phases 9, 10, 25 and 26
  wire estimate_phase = ~est_valid | (phase == 5'd9) | (phase == 5'd10) | (phase == 5'd25) | (phase == 5'd26);
  // Slots whose pass-2 reader reads the ring at least 16 cycles apart
  wire slot_spacing = ~(slot_valid & (next_y >= 13'd15)) | (slot_age == 5'd16);
  // A pass-2 line ends with patch A only, and after it the next estimates
  // come from the third boundary on
  wire end_phase = ~(est_valid & est_tag[11]) | (phase == 5'd9) | (phase == 5'd10);
  wire line_gap = ~est_valid | (end_age == 2'd3) | ((end_age == 2'd0) & est_tag[11]);
  // From a frame header to three boundaries after the open, estimates only
  // within 128 cycles of the header
  wire open_gap = ~est_valid | (header_age <= 8'd128) | (~opening & (open_age == 2'd3));
  // A frame opens at least 4 cycles after a frame header
  wire open_after_header = ~frame_open | (opening & (header_age >= 8'd4));
  // The frame width moves only with a frame open or after a reset cycle
  wire width_kept = ~settled | (frame_width == width_q) | frame_open;

  wire estimates_ok = estimate_phase & end_phase & line_gap & open_gap;
  wire inputs_ok = slot_spacing & width_kept & open_after_header;

  assign ok = ~reset_seen | ((~ESTIMATES | estimates_ok) & (~INPUTS | inputs_ok));

  always @(*) begin
    if (reset_seen) begin
      if ((CHECK == 1) & ESTIMATES) begin
        assert (estimate_phase);
        assert (end_phase);
        assert (line_gap);
        assert (open_gap);
      end
      if ((CHECK == 1) & INPUTS) begin
        assert (slot_spacing);
        assert (width_kept);
        assert (open_after_header);
      end
      if (CHECK == 0) begin
        assume (estimate_phase);
        assume (end_phase);
        assume (line_gap);
        assume (open_gap);
        assume (slot_spacing);
        assume (width_kept);
        assume (open_after_header);
      end
    end
  end

endmodule
