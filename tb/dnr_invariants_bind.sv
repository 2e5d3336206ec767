// Invariant checkers bound into the RTL, for simulation of the RTL only

bind dnr_aggregate dnr_aggregate_invariants #(.PASS(PASS)) u_invariants (
  .clk           (clk),
  .rst           (rst),
  .frame_header  (frame_header),
  .step_now      (step_now),
  .staging_ready (staging_ready),
  .est_valid     (est_valid)
);

bind dnr_aggregate dnr_window_invariants #(.PASS(PASS), .COLUMNS(COLUMNS)) u_window_invariants (
  .clk      (clk),
  .rst      (rst),
  .step_now (step_now),
  .mac_hit  (mac_hit)
);

bind dnr_config dnr_table_invariants u_invariants (
  .clk              (clk),
  .rst              (rst),
  .noise_low_write  (noise_low_write),
  .noise_high_write (noise_high_write),
  .gain_write       (gain_write),
  .table_index      (table_index),
  .table_value      (table_value),
  .noise_table      (noise_table),
  .gain_table       (gain_table)
);

bind dnr_core dnr_gain_invariants u_invariants (
  .clk              (clk),
  .rst              (rst),
  .issue_valid      (u_sched.issue_valid),
  .source_gained    (source_gained),
  .source_threshold (source_threshold),
  .issue_half       (issue_half),
  .lane_enable      (lane_enable),
  .sum_valid        (sum_valid),
  .file_write       (file_write),
  .count_valid      (count_valid),
  .pilot_write      (pilot_write),
  .noisy_write      (noisy_write),
  .estimate1_write  (estimate1_write),
  .estimate2_write  (estimate2_write),
  .estimate_patch   (estimate_patch),
  .product_valid    (u_gain.product_valid),
  .product_first    (u_gain.product_first),
  .product_last     (u_gain.product_last),
  .product_patch    (u_gain.product_patch),
  .product_pick     (u_gain.product_pick)
);

bind dnr dnr_abort_cover u_abort_cover (
  .clk         (core_clk),
  .rst         (rst),
  .frame_abort (u_in.frame_abort),
  .phase       (u_core.u_sched.phase)
);
