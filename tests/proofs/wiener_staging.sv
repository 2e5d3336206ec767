// Transform core with free inputs and the Wiener staging invariants
module wiener_staging (
  input wire         clk,
  input wire         rst,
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
    .est2_valid    (),
    .est2_patch    (),
    .est2_half     (),
    .est2_data     (),
    .est2_weight   (),
    .est2_tag      ()
  );

  dnr_gain_invariants u_invariants (
    .clk              (clk),
    .rst              (rst),
    .issue_valid      (u_core.u_sched.issue_valid),
    .source_gained    (u_core.source_gained),
    .source_threshold (u_core.source_threshold),
    .issue_half       (u_core.issue_half),
    .lane_enable      (u_core.lane_enable),
    .sum_valid        (u_core.sum_valid),
    .file_write       (u_core.file_write),
    .count_valid      (u_core.count_valid),
    .pilot_write      (u_core.pilot_write),
    .noisy_write      (u_core.noisy_write),
    .estimate1_write  (u_core.estimate1_write),
    .estimate2_write  (u_core.estimate2_write),
    .estimate_patch   (u_core.estimate_patch),
    .product_valid    (u_core.u_gain.product_valid),
    .product_first    (u_core.u_gain.product_first),
    .product_last     (u_core.u_gain.product_last),
    .product_patch    (u_core.u_gain.product_patch),
    .product_pick     (u_core.u_gain.product_pick)
  );

endmodule
