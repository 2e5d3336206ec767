// Transform core with free inputs, its jobs kept to the timing that
// pass2_jobs proves for the line buffer, checked for the estimate timing that
// staging_reads takes for the inputs of the pass-2 aggregation
module pass2_estimates (
  input wire         clk,
  input wire         rst,
  input wire         frame_header,
  input wire         frame_open,
  input wire         job_p1_valid,
  input wire         job_p2a_valid,
  input wire         job_p2b_valid,
  input wire [15:0]  job_tag,
  input wire [639:0] p1_window,
  input wire [719:0] p2_noisy,
  input wire [719:0] p2_pilot,
  input wire [895:0] noise_table,
  input wire [511:0] gain_table,
  input wire [7:0]   lambda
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

  wire        est2_valid;
  wire [15:0] est2_tag;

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
    .est1_valid    (),
    .est1_half     (),
    .est1_data     (),
    .est1_weight   (),
    .est1_tag      (),
    .est2_valid    (est2_valid),
    .est2_patch    (),
    .est2_half     (),
    .est2_data     (),
    .est2_weight   (),
    .est2_tag      (est2_tag)
  );

  pass2_contract #(
    .CHECK     (1),
    .INPUTS    (0),
    .ESTIMATES (1)
  ) u_contract (
    .clk          (clk),
    .rst          (rst),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (9'd0),
    .est_valid    (est2_valid),
    .est_tag      (est2_tag),
    .slot_valid   (1'b0),
    .next_y       (13'd0)
  );

endmodule
