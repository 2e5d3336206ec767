// Input, configuration and line buffer of dnr, wired as in dnr.v, with the
// pass-1 pilot results free and the phase from a counter like the
// schedule's, checked for the slot, width and frame pulse timing that
// staging_reads takes and for the job timing that pass2_estimates takes
module pass2_jobs (
  input wire         clk,
  input wire         rst,
  input wire         in_valid,
  input wire         in_ctrl,
  input wire [9:0]   in_data,
  input wire         pilot_valid,
  input wire [7:0]   pilot_column,
  input wire [2:0]   pilot_slot,
  input wire [9:0]   pilot_data
);

  wire        frame_load;
  wire [8:0]  frame_width_new;
  wire [11:0] frame_height_new;
  wire [7:0]  frame_lambda_new;
  wire        noise_low_write;
  wire        noise_high_write;
  wire        gain_write;
  wire [6:0]  table_index;
  wire [8:0]  table_value;
  wire        frame_header;
  wire        frame_open;
  wire        slot_valid;
  wire        slot_flush;
  wire [7:0]  slot_x;
  wire [3:0]  slot_line;
  wire [9:0]  slot_pixel;
  wire [7:0]  next_x;
  wire [12:0] next_y;
  wire [8:0]  frame_width;
  wire [11:0] frame_height;
  wire [7:0]  lambda;
  wire [895:0] noise_table;
  wire [511:0] gain_table;

  dnr_input u_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_ctrl          (in_ctrl),
    .in_data          (in_data),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_load       (frame_load),
    .frame_width_new  (frame_width_new),
    .frame_height_new (frame_height_new),
    .frame_lambda_new (frame_lambda_new),
    .noise_low_write  (noise_low_write),
    .noise_high_write (noise_high_write),
    .gain_write       (gain_write),
    .table_index      (table_index),
    .table_value      (table_value),
    .frame_header     (frame_header),
    .frame_open       (frame_open),
    .slot_valid       (slot_valid),
    .slot_flush       (slot_flush),
    .slot_x           (slot_x),
    .slot_line        (slot_line),
    .slot_pixel       (slot_pixel),
    .next_x           (next_x),
    .next_y           (next_y),
    .event_valid      (),
    .event_ctrl       (),
    .event_data       (),
    .event_err        (),
    .event_pixel      ()
  );

  dnr_config u_cfg (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .frame_load       (frame_load),
    .frame_width_new  (frame_width_new),
    .frame_height_new (frame_height_new),
    .frame_lambda_new (frame_lambda_new),
    .noise_low_write  (noise_low_write),
    .noise_high_write (noise_high_write),
    .gain_write       (gain_write),
    .table_index      (table_index),
    .table_value      (table_value),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .lambda           (lambda),
    .noise_table      (noise_table),
    .gain_table       (gain_table)
  );

  // Phase counter of dnr_schedule
  reg [4:0] phase;

  always @(posedge clk) begin
    if (rst) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  wire         job_p1_valid;
  wire         job_p2a_valid;
  wire         job_p2b_valid;
  wire [15:0]  job_tag;
  wire [639:0] p1_window;
  wire [719:0] p2_noisy;
  wire [719:0] p2_pilot;

  dnr_line_buffer u_lb (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .frame_header  (frame_header),
    .frame_open    (frame_open),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .slot_valid    (slot_valid),
    .slot_flush    (slot_flush),
    .slot_x        (slot_x),
    .slot_line     (slot_line),
    .slot_pixel    (slot_pixel),
    .pilot_valid   (pilot_valid),
    .pilot_ready   (),
    .pilot_column  (pilot_column),
    .pilot_slot    (pilot_slot),
    .pilot_data    (pilot_data),
    .phase         (phase),
    .job_p1_valid  (job_p1_valid),
    .job_p2a_valid (job_p2a_valid),
    .job_p2b_valid (job_p2b_valid),
    .job_tag       (job_tag),
    .p1_window     (p1_window),
    .p2_noisy      (p2_noisy),
    .p2_pilot      (p2_pilot)
  );

  wire inputs_ok;
  wire jobs_ok;

  pass2_contract #(
    .CHECK     (2),
    .INPUTS    (1),
    .ESTIMATES (0)
  ) u_contract (
    .clk          (clk),
    .rst          (rst),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (frame_width),
    .est_valid    (1'b0),
    .est_tag      (16'd0),
    .slot_valid   (slot_valid),
    .next_y       (next_y),
    .ok           (inputs_ok)
  );

  job_contract #(
    .CHECK (2)
  ) u_jobs (
    .clk           (clk),
    .rst           (rst),
    .frame_header  (frame_header),
    .frame_open    (frame_open),
    .job_p1_valid  (job_p1_valid),
    .job_p2a_valid (job_p2a_valid),
    .job_p2b_valid (job_p2b_valid),
    .job_tag       (job_tag),
    .ok            (jobs_ok)
  );

  // The claim is both contracts. It is proved together with these steps, as
  // one property, so that the solver may use them: a legal or cleared width,
  // odd job columns, no job without a running frame, a job only in phase 31
  // with its column in the tag, and where the jobs stand after a line end
  // and after a frame open.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  wire [7:0]  job_x = u_lb.job_x;
  wire [12:0] job_y = u_lb.job_y;
  wire [1:0]  end_age = u_jobs.end_age;
  wire [1:0]  open_age = u_jobs.open_age;

  wire steps_ok =
      ((frame_width == 9'd0) | (~frame_width[0] & (frame_width >= 9'd32) & (frame_width <= 9'd256)))
    & job_x[0]
    & (~u_jobs.opening | ~u_lb.running)
    & (u_lb.running | (phase != 5'd31) | ~(job_p2a_valid | job_p2b_valid))
    & (~(job_p1_valid | job_p2a_valid | job_p2b_valid) | ((phase == 5'd31) & u_lb.take & (job_tag[7:0] == job_x)))
    & (~job_tag[11] | (job_tag[7:0] == 8'd13))
    & (~(job_p2a_valid | job_p2b_valid) | (((job_x <= 8'd13) | (job_x >= 8'd21)) & (job_y >= 13'd14)))
    & ((end_age == 2'd3) | ((job_x >= 8'd15) & (job_x <= 8'd15 + {5'd0, end_age, 1'b0})))
    & ((open_age == 2'd3) | ((job_y == 13'd0) & (job_x <= 8'd1 + {5'd0, open_age, 1'b0})));

  always @(*) begin
    if (reset_seen) begin
      assert (inputs_ok & jobs_ok & (rst | steps_ok));
    end
  end

endmodule
