// Transform core and both aggregations of dnr, wired as in dnr.v, with the
// jobs kept to the timing that pass2_jobs proves for the line buffer and
// the frame pulses, widths, slots and data free
module step_hits (
  input wire         clk,
  input wire         rst,
  input wire         frame_header,
  input wire         frame_open,
  input wire [8:0]   frame_width,
  input wire [11:0]  frame_height,
  input wire         job_p1_valid,
  input wire         job_p2a_valid,
  input wire         job_p2b_valid,
  input wire [15:0]  job_tag,
  input wire [639:0] p1_window,
  input wire [719:0] p2_noisy,
  input wire [719:0] p2_pilot,
  input wire [895:0] noise_table,
  input wire [511:0] gain_table,
  input wire [7:0]   lambda,
  input wire         slot_valid,
  input wire [7:0]   next_x,
  input wire [12:0]  next_y,
  input wire         pilot_ready
);

  job_contract #(
    .CHECK (0)
  ) u_jobs (
    .clk           (clk),
    .rst           (rst),
    .frame_header  (frame_header),
    .frame_open    (frame_open),
    .job_p1_valid  (job_p1_valid),
    .job_p2a_valid (job_p2a_valid),
    .job_p2b_valid (job_p2b_valid),
    .job_tag       (job_tag)
  );

  wire         est1_valid;
  wire         est1_half;
  wire [319:0] est1_data;
  wire [5:0]   est1_weight;
  wire [15:0]  est1_tag;
  wire         est2_valid;
  wire         est2_patch;
  wire         est2_half;
  wire [319:0] est2_data;
  wire [4:0]   est2_weight;
  wire [15:0]  est2_tag;

  dnr_core u_core (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .phase         (),
    .job_p1_valid  (job_p1_valid),
    .job_p2a_valid (job_p2a_valid),
    .job_p2b_valid (job_p2b_valid),
    .job_tag       (job_tag),
    .p1_window     (p1_window),
    .p2_noisy      (p2_noisy),
    .p2_pilot      (p2_pilot),
    .noise_table   (noise_table),
    .gain_table    (gain_table),
    .lambda        (lambda),
    .est1_valid    (est1_valid),
    .est1_half     (est1_half),
    .est1_data     (est1_data),
    .est1_weight   (est1_weight),
    .est1_tag      (est1_tag),
    .est2_valid    (est2_valid),
    .est2_patch    (est2_patch),
    .est2_half     (est2_half),
    .est2_data     (est2_data),
    .est2_weight   (est2_weight),
    .est2_tag      (est2_tag)
  );

  dnr_aggregate #(
    .PASS (1)
  ) u_agg1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .est_valid    (est1_valid),
    .est_half     (est1_half),
    .est_patch    (1'b0),
    .est_data     (est1_data),
    .est_weight   (est1_weight),
    .est_tag      (est1_tag),
    .slot_valid   (slot_valid),
    .next_x       (next_x),
    .next_y       (next_y),
    .pilot_valid  (),
    .pilot_ready  (pilot_ready),
    .pilot_column (),
    .pilot_slot   (),
    .pilot_data   (),
    .result       ()
  );

  dnr_aggregate #(
    .PASS (2)
  ) u_agg2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .est_valid    (est2_valid),
    .est_half     (est2_half),
    .est_patch    (est2_patch),
    .est_data     (est2_data),
    .est_weight   ({1'b0, est2_weight}),
    .est_tag      (est2_tag),
    .slot_valid   (slot_valid),
    .next_x       (next_x),
    .next_y       (next_y),
    .pilot_valid  (),
    .pilot_ready  (1'b0),
    .pilot_column (),
    .pilot_slot   (),
    .pilot_data   (),
    .result       ()
  );

  // The claim: no window cell of either pass is hit in the cycle of a step,
  // in every cycle after the first reset. Before it the inputs are free and
  // nothing is claimed.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  wire claim = (~u_agg1.step_now | (u_agg1.mac_hit == 64'd0))
             & (~u_agg2.step_now | (u_agg2.mac_hit == 72'd0));

  // Steps of the proof, proved together with the claim as one property so
  // that the solver may use them: the contract's phase is the schedule's,
  // the discard counts the cycles since a frame header, a frame open that
  // has seen three boundaries lies at least 67 cycles after its header, a
  // job in the schedule was taken either before the last frame header or at
  // least 98 cycles after it with no frame header pending, and a pass-2 job
  // in the schedule carries its patch bits in its tag.
  reg [7:0] header_age;

  always @(posedge clk) begin
    if (rst) begin
      header_age <= 8'd255;
    end else if (frame_header) begin
      header_age <= 8'd1;
    end else if (header_age != 8'd255) begin
      header_age <= header_age + 8'd1;
    end
  end

  wire [4:0] phase = u_core.u_sched.phase_count;
  wire [7:0] phase_cycles = {3'd0, phase};
  wire [2:0] jobs0 = u_core.u_sched.job_valid0;
  wire [2:0] jobs1 = u_core.u_sched.job_valid1;
  wire [7:0] age0 = phase_cycles + 8'd1;
  wire [7:0] age1 = phase_cycles + 8'd33;
  wire [7:0] discard = (header_age <= 8'd128) ? 8'd129 - header_age : 8'd0;
  wire       opening = u_jobs.opening;
  wire [1:0] open_age = u_jobs.open_age;

  wire steps_ok =
      (u_jobs.phase == phase)
    & (u_agg1.discard == discard)
    & (u_agg2.discard == discard)
    & (opening | (open_age != 2'd0) | (header_age >= 8'd2))
    & (opening | (open_age != 2'd1) | (header_age >= 8'd3 + phase_cycles))
    & (opening | (open_age != 2'd2) | (header_age >= 8'd35 + phase_cycles))
    & (opening | (open_age != 2'd3) | (header_age >= 8'd67 + phase_cycles))
    & ((jobs0 == 3'd0) | (header_age <= age0) | (~opening & (header_age >= age0 + 8'd98)))
    & ((jobs1 == 3'd0) | (header_age <= age1) | (~opening & (header_age >= age1 + 8'd98)))
    & ((jobs0[2:1] == 2'd0) | (u_core.u_sched.job_tag0[9:8] == jobs0[2:1]))
    & ((jobs1[2:1] == 2'd0) | (u_core.u_sched.job_tag1[9:8] == jobs1[2:1]));

  always @(*) begin
    if (reset_seen) begin
      assert (claim & steps_ok);
    end
  end

endmodule
