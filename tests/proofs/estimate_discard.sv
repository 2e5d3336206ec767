// Pass-1 aggregation against its mutant, fed by the schedule as in dnr_core
module estimate_discard (
  input wire         clk,
  input wire         rst,
  input wire         job_p1_valid,
  input wire         job_p2a_valid,
  input wire         job_p2b_valid,
  input wire [15:0]  job_tag,
  input wire         frame_header,
  input wire         frame_open,
  input wire [8:0]   frame_width,
  input wire [11:0]  frame_height,
  input wire         est_half,
  input wire [319:0] est_data,
  input wire [5:0]   est_weight,
  input wire [15:0]  est_tag,
  input wire         slot_valid,
  input wire [7:0]   next_x,
  input wire [12:0]  next_y,
  input wire         pilot_ready
);

  wire estimate1_write;

  dnr_schedule u_sched (
    .clk              (clk),
    .rst              (rst),
    .job_p1_valid     (job_p1_valid),
    .job_p2a_valid    (job_p2a_valid),
    .job_p2b_valid    (job_p2b_valid),
    .job_tag          (job_tag),
    .phase            (),
    .issue_inverse    (),
    .issue_half       (),
    .issue_bank       (),
    .issue_patch      (),
    .source_pass1     (),
    .source_noisy     (),
    .source_pilot     (),
    .source_file      (),
    .source_threshold (),
    .source_gained    (),
    .lane_enable      (),
    .sum_valid        (),
    .sum_patch        (),
    .sum_half         (),
    .writeback_half   (),
    .writeback_bank   (),
    .file_write       (),
    .count_valid      (),
    .pilot_write      (),
    .noisy_write      (),
    .estimate1_write  (estimate1_write),
    .estimate2_write  (),
    .estimate_patch   (),
    .estimate_tag     (),
    .wiener_valid     (),
    .wiener_patch     (),
    .wiener_column    ()
  );

  // est1_valid of dnr_core
  reg est_valid;

  always @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= estimate1_write;
    end
  end

  dnr_aggregate #(
    .PASS (1)
  ) u_agg (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .est_valid    (est_valid),
    .est_half     (est_half),
    .est_patch    (1'b0),
    .est_data     (est_data),
    .est_weight   (est_weight),
    .est_tag      (est_tag),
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

  dnr_aggregate_mutant #(
    .PASS (1)
  ) u_mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .est_valid    (est_valid),
    .est_half     (est_half),
    .est_patch    (1'b0),
    .est_data     (est_data),
    .est_weight   (est_weight),
    .est_tag      (est_tag),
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

  // The two copies power up apart, so nothing is claimed before a reset
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always @(*) begin
    if (reset_seen) begin
      assert (u_agg.est_accept == u_mutant.est_accept);
    end
  end

endmodule
