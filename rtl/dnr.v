// Muntin-DNR block top
module dnr (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out,

  input  wire        in_valid,
  input  wire        in_ctrl,
  input  wire [9:0]  in_data,

  output wire        out_valid,
  output wire        out_ctrl,
  output wire [9:0]  out_data,
  output wire        out_err
);

  // The chains are stitched after placement
  assign scan_out = 16'd0;

  wire rst;

  dnr_reset_sync u_rst (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Input and configuration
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
  wire        event_valid;
  wire        event_ctrl;
  wire [9:0]  event_data;
  wire        event_err;
  wire        event_pixel;
  wire [8:0]  frame_width;
  wire [11:0] frame_height;
  wire [7:0]  lambda;
  wire [895:0] noise_table;
  wire [511:0] gain_table;

  dnr_input u_in (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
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
    .event_valid      (event_valid),
    .event_ctrl       (event_ctrl),
    .event_data       (event_data),
    .event_err        (event_err),
    .event_pixel      (event_pixel)
  );

  dnr_config u_cfg (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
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

  // Line buffer and jobs
  wire [4:0]   phase;
  wire         job_p1_valid;
  wire         job_p2a_valid;
  wire         job_p2b_valid;
  wire [15:0]  job_tag;
  wire [639:0] p1_window;
  wire [719:0] p2_noisy;
  wire [719:0] p2_pilot;
  wire         pilot_valid;
  wire         pilot_ready;
  wire [7:0]   pilot_column;
  wire [2:0]   pilot_slot;
  wire [9:0]   pilot_data;

  dnr_line_buffer u_lb (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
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
    .pilot_ready   (pilot_ready),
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

  // Transform core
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
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .phase         (phase),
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

  // Aggregation
  wire [9:0] output_pixel;

  dnr_aggregate #(
    .PASS (1)
  ) u_agg1 (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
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
    .pilot_valid  (pilot_valid),
    .pilot_ready  (pilot_ready),
    .pilot_column (pilot_column),
    .pilot_slot   (pilot_slot),
    .pilot_data   (pilot_data),
    .result       ()
  );

  dnr_aggregate #(
    .PASS (2)
  ) u_agg2 (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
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
    .result       (output_pixel)
  );

  // Output
  dnr_output u_out (
    .clk         (core_clk),
    .rst         (rst),
    .event_valid (event_valid),
    .event_ctrl  (event_ctrl),
    .event_data  (event_data),
    .event_err   (event_err),
    .event_pixel (event_pixel),
    .pixel_value (output_pixel),
    .out_valid   (out_valid),
    .out_ctrl    (out_ctrl),
    .out_data    (out_data),
    .out_err     (out_err)
  );

endmodule
