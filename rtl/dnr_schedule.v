// Sequencer of the transform core
//
// A free-running phase counter walks the 32-row table of
// dnr_schedule_table.vh. Each row issues one half pass to all lanes for the
// job taken at the last boundary (job 0) or the one before (job 1). A short
// pipeline of descriptors follows each issue through the lanes, so that its
// write-back, staging or estimate happens LANE_LATENCY cycles later.
module dnr_schedule (
  input  wire        clk,
  input  wire        rst,
  input  wire        job_p1_valid,
  input  wire        job_p2a_valid,
  input  wire        job_p2b_valid,
  input  wire [15:0] job_tag,
  output wire [4:0]  phase,

  output wire        issue_inverse,
  output wire        issue_half,
  output wire        issue_bank,
  output wire        issue_patch,
  output wire        source_pass1,
  output wire        source_noisy,
  output wire        source_pilot,
  output wire        source_file,
  output wire        source_threshold,
  output wire        source_gained,
  output wire        lane_enable,

  output wire        sum_valid,
  output wire [1:0]  sum_patch,
  output wire        sum_half,

  output wire        writeback_half,
  output wire        writeback_bank,
  output wire        file_write,
  output wire        count_valid,
  output wire        pilot_write,
  output wire        noisy_write,
  output wire        estimate1_write,
  output wire        estimate2_write,
  output wire        estimate_patch,
  output wire [15:0] estimate_tag,

  output wire        wiener_valid,
  output wire        wiener_patch,
  output wire [2:0]  wiener_column
);

`include "dnr_schedule_table.vh"

  // Phase and table rows
  reg [4:0] phase_count;
  reg [6:0] issue_row_q;
  reg [5:0] wiener_row_q;

  wire [4:0] next_phase = phase_count + 5'd1;
  wire       boundary = (phase_count == 5'd31);

  always @(posedge clk) begin
    if (rst) begin
      phase_count  <= 5'd0;
      issue_row_q  <= issue_row(5'd0);
      wiener_row_q <= wiener_row(5'd0);
    end else begin
      phase_count  <= next_phase;
      issue_row_q  <= issue_row(next_phase);
      wiener_row_q <= wiener_row(next_phase);
    end
  end

  assign phase = phase_count;

  // Jobs in flight
  reg [2:0]  job_valid0;
  reg [2:0]  job_valid1;
  reg [15:0] job_tag0;
  reg [15:0] job_tag1;

  always @(posedge clk) begin
    if (rst) begin
      job_valid0 <= 3'b000;
      job_valid1 <= 3'b000;
    end else if (boundary) begin
      job_valid0 <= {job_p2b_valid, job_p2a_valid, job_p1_valid};
      job_valid1 <= job_valid0;
    end
  end

  always @(posedge clk) begin
    if (boundary) begin
      job_tag0 <= job_tag;
      job_tag1 <= job_tag0;
    end
  end

  // Issue
  wire [2:0] row_transform = issue_row_q[6:4];
  wire       row_second = issue_row_q[3];
  wire       row_half = issue_row_q[2];
  wire       row_job = issue_row_q[1];
  wire       row_bank = issue_row_q[0];

  wire [2:0] row_jobs = row_job ? job_valid1 : job_valid0;
  wire       row_pass1 = (row_transform == T_PASS1_FORWARD) || (row_transform == T_PASS1_INVERSE);
  wire       row_patch_b = (row_transform == T_PILOT_B) || (row_transform == T_NOISY_B) ||
                           (row_transform == T_INVERSE_B);

  wire issue_valid = row_pass1 ? row_jobs[0] : (row_patch_b ? row_jobs[2] : row_jobs[1]);
  assign issue_inverse = (row_transform == T_PASS1_INVERSE) || (row_transform == T_INVERSE_A) ||
                         (row_transform == T_INVERSE_B);
  assign issue_half = row_half;
  assign issue_bank = row_bank;
  assign issue_patch = row_patch_b;

  assign source_file = (row_second == PASS_SECOND);
  assign source_pass1 = !source_file && (row_transform == T_PASS1_FORWARD);
  assign source_noisy = !source_file && ((row_transform == T_NOISY_A) || (row_transform == T_NOISY_B));
  assign source_pilot = !source_file && ((row_transform == T_PILOT_A) || (row_transform == T_PILOT_B));
  assign source_threshold = !source_file && (row_transform == T_PASS1_INVERSE);
  assign source_gained = !source_file && ((row_transform == T_INVERSE_A) || (row_transform == T_INVERSE_B));

  // Descriptors along the lanes; the job index steps at each boundary
  reg [LANE_LATENCY:1] flight_valid;
  reg [2:0]            flight_transform [1:LANE_LATENCY];
  reg                  flight_second [1:LANE_LATENCY];
  reg                  flight_half [1:LANE_LATENCY];
  reg                  flight_bank [1:LANE_LATENCY];
  reg                  flight_job [1:LANE_LATENCY];

  integer stage;

  always @(posedge clk) begin
    if (rst) begin
      flight_valid <= {LANE_LATENCY{1'b0}};
    end else begin
      flight_valid <= {flight_valid[LANE_LATENCY-1:1], issue_valid};
    end
  end

  always @(posedge clk) begin
    flight_transform[1] <= row_transform;
    flight_second[1]    <= row_second;
    flight_half[1]      <= row_half;
    flight_bank[1]      <= row_bank;
    flight_job[1]       <= row_job | boundary;
    for (stage = 2; stage <= LANE_LATENCY; stage = stage + 1) begin
      flight_transform[stage] <= flight_transform[stage-1];
      flight_second[stage]    <= flight_second[stage-1];
      flight_half[stage]      <= flight_half[stage-1];
      flight_bank[stage]      <= flight_bank[stage-1];
      flight_job[stage]       <= flight_job[stage-1] | boundary;
    end
  end

  assign lane_enable = issue_valid || (flight_valid[LANE_LATENCY-1:1] != {(LANE_LATENCY-1){1'b0}});

  // Operand registers hold rows of a window
  wire [2:0] held_transform = flight_transform[1];
  wire       held_window = flight_valid[1] && (flight_second[1] == PASS_FIRST);

  assign sum_valid = held_window && ((held_transform == T_PASS1_FORWARD) || (held_transform == T_PILOT_A) ||
                                     (held_transform == T_PILOT_B));
  assign sum_patch = (held_transform == T_PILOT_A) ? 2'd1 : ((held_transform == T_PILOT_B) ? 2'd2 : 2'd0);
  assign sum_half = flight_half[1];

  // Write-back from the lane output registers
  wire [2:0] back_transform = flight_transform[LANE_LATENCY];
  wire       back_valid = flight_valid[LANE_LATENCY];
  wire       back_second = back_valid && (flight_second[LANE_LATENCY] == PASS_SECOND);

  assign writeback_half = flight_half[LANE_LATENCY];
  assign writeback_bank = flight_bank[LANE_LATENCY];
  assign file_write = back_valid && (flight_second[LANE_LATENCY] == PASS_FIRST);
  assign count_valid = back_second && (back_transform == T_PASS1_FORWARD);
  assign pilot_write = back_second && ((back_transform == T_PILOT_A) || (back_transform == T_PILOT_B));
  assign noisy_write = back_second && ((back_transform == T_NOISY_A) || (back_transform == T_NOISY_B));
  assign estimate1_write = back_second && (back_transform == T_PASS1_INVERSE);
  assign estimate2_write = back_second && ((back_transform == T_INVERSE_A) || (back_transform == T_INVERSE_B));
  assign estimate_patch = (back_transform == T_INVERSE_B);
  assign estimate_tag = flight_job[LANE_LATENCY] ? job_tag1 : job_tag0;

  // Wiener path
  wire       wiener_active = wiener_row_q[5];
  wire [2:1] wiener_jobs = wiener_row_q[0] ? job_valid1[2:1] : job_valid0[2:1];

  assign wiener_patch = wiener_row_q[4];
  assign wiener_column = wiener_row_q[3:1];
  assign wiener_valid = wiener_active && (wiener_patch ? wiener_jobs[2] : wiener_jobs[1]);

endmodule
