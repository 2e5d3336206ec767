// Timing of the jobs that the line buffer hands to the schedule, as a
// checker (CHECK 1), as constraints (CHECK 0) or only on the output ok
// (CHECK 2), in every cycle after the first reset cycle. The schedule
// samples a job at the boundary (phase 31). Counters count from the last
// reset.
//   end_age   boundaries since a sampled job that ends a pass-2 line (tag
//             bit 11), 3 and more held at 3, and 3 after a frame header or
//             open
//   open_age  boundaries since the last frame open, 3 and more held at 3
//   opening   a frame header came and no frame open since
module job_contract #(
  parameter CHECK = 1
) (
  input wire        clk,
  input wire        rst,
  input wire        frame_header,
  input wire        frame_open,
  input wire        job_p1_valid,
  input wire        job_p2a_valid,
  input wire        job_p2b_valid,
  input wire [15:0] job_tag,
  output wire       ok
);

  reg       reset_seen = 1'b0;
  reg [4:0] phase;
  reg [1:0] end_age;
  reg [1:0] open_age;
  reg       opening;

  wire boundary = (phase == 5'd31);
  wire pass2 = job_p2a_valid | job_p2b_valid;
  wire line_end = pass2 & job_tag[11];

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (rst) begin
      phase <= 5'd0;
      end_age <= 2'd3;
      open_age <= 2'd3;
      opening <= 1'b0;
    end else begin
      phase <= phase + 5'd1;
      if (frame_header | frame_open) begin
        end_age <= 2'd3;
      end else if (boundary & line_end) begin
        end_age <= 2'd0;
      end else if (boundary & (end_age != 2'd3)) begin
        end_age <= end_age + 2'd1;
      end
      open_age <= frame_open ? 2'd0 : ((boundary & (open_age != 2'd3)) ? open_age + 2'd1 : open_age);
      opening <= frame_header | (opening & ~frame_open);
    end
  end

  // A job that ends a pass-2 line has no patch B, and the three boundaries
  // after it sample no pass-2 job
  wire end_patch = ~(boundary & line_end) | ~job_p2b_valid;
  wire line_gap = ~(boundary & pass2) | (end_age == 2'd3);
  // No job of either pass from a frame header to three boundaries after the
  // open
  wire open_gap = ~(boundary & (pass2 | job_p1_valid)) | (~opening & (open_age == 2'd3));
  // A pass-2 job carries its patch valid bits in tag bits 8 and 9, which the
  // aggregation counts its halves by
  wire patch_tag = ~(boundary & pass2) | (job_tag[9:8] == {job_p2b_valid, job_p2a_valid});
  // A frame opens only after a frame header
  wire open_after_header = ~frame_open | opening;

  assign ok = ~reset_seen | (end_patch & line_gap & open_gap & patch_tag & open_after_header);

  always @(*) begin
    if (reset_seen) begin
      if (CHECK == 1) begin
        assert (end_patch);
        assert (line_gap);
        assert (open_gap);
        assert (patch_tag);
        assert (open_after_header);
      end else if (CHECK == 0) begin
        assume (end_patch);
        assume (line_gap);
        assume (open_gap);
        assume (patch_tag);
        assume (open_after_header);
      end
    end
  end

endmodule
