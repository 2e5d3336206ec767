// Line buffer against its mutant, compared where the decision is read
module job_decision (
  input wire        clk,
  input wire        rst,
  input wire        frame_header,
  input wire        frame_open,
  input wire [8:0]  frame_width,
  input wire [11:0] frame_height,
  input wire        slot_valid,
  input wire        slot_flush,
  input wire [7:0]  slot_x,
  input wire [3:0]  slot_line,
  input wire [9:0]  slot_pixel,
  input wire        pilot_valid,
  input wire [7:0]  pilot_column,
  input wire [2:0]  pilot_slot,
  input wire [9:0]  pilot_data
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
    .job_p1_valid  (),
    .job_p2a_valid (),
    .job_p2b_valid (),
    .job_tag       (),
    .p1_window     (),
    .p2_noisy      (),
    .p2_pilot      ()
  );

  dnr_line_buffer_mutant u_mutant (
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
    .job_p1_valid  (),
    .job_p2a_valid (),
    .job_p2b_valid (),
    .job_tag       (),
    .p1_window     (),
    .p2_noisy      (),
    .p2_pilot      ()
  );

  // The two copies power up apart, so nothing is claimed before a reset
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always @(*) begin
    if (reset_seen && phase == 5'd31) begin
      assert (u_lb.take == u_mutant.take);
      assert (u_lb.job_p1_valid == u_mutant.job_p1_valid);
      assert (u_lb.job_p2a_valid == u_mutant.job_p2a_valid);
      assert (u_lb.job_p2b_valid == u_mutant.job_p2b_valid);
      assert (u_lb.job_tag == u_mutant.job_tag);
    end
  end

endmodule
