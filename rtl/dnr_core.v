// Transform core: schedule, lanes, coefficient register file and gain unit
//
// Every 32-cycle period the core takes one job at the boundary and runs its
// eight 2D transforms through four lockstep lanes by a fixed modulo table,
// so jobs overlap and nothing ever stalls. Each cycle the lanes take their
// operands from a window, the register file, the threshold path or the
// gained staging, and their results go back to the register file, to the
// gain unit or out as estimates.
module dnr_core #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  output wire [4:0]   phase,

  input  wire         job_p1_valid,
  input  wire         job_p2a_valid,
  input  wire         job_p2b_valid,
  input  wire [15:0]  job_tag,
  input  wire [639:0] p1_window,
  input  wire [719:0] p2_noisy,
  input  wire [719:0] p2_pilot,
  input  wire [895:0] noise_table,
  input  wire [511:0] gain_table,
  input  wire [7:0]   lambda,

  output reg          est1_valid,
  output reg          est1_half,
  output wire [319:0] est1_data,
  output reg  [5:0]   est1_weight,
  output wire [15:0]  est1_tag,

  output reg          est2_valid,
  output reg          est2_patch,
  output reg          est2_half,
  output wire [319:0] est2_data,
  output reg  [4:0]   est2_weight,
  output wire [15:0]  est2_tag
);

  // Schedule
  wire        issue_inverse;
  wire        issue_half;
  wire        issue_bank;
  wire        issue_patch;
  wire        source_pass1;
  wire        source_noisy;
  wire        source_pilot;
  wire        source_file;
  wire        source_threshold;
  wire        source_gained;
  wire        lane_enable;
  wire        sum_valid;
  wire [1:0]  sum_patch;
  wire        sum_half;
  wire        writeback_half;
  wire        writeback_bank;
  wire        file_write;
  wire        count_valid;
  wire        pilot_write;
  wire        noisy_write;
  wire        estimate1_write;
  wire        estimate2_write;
  wire        estimate_patch;
  wire [15:0] estimate_tag;
  wire        wiener_valid;
  wire        wiener_patch;
  wire [2:0]  wiener_column;

  dnr_schedule u_sched (
    .clk              (clk),
    .rst              (rst),
    .job_p1_valid     (job_p1_valid),
    .job_p2a_valid    (job_p2a_valid),
    .job_p2b_valid    (job_p2b_valid),
    .job_tag          (job_tag),
    .phase            (phase),
    .issue_inverse    (issue_inverse),
    .issue_half       (issue_half),
    .issue_bank       (issue_bank),
    .issue_patch      (issue_patch),
    .source_pass1     (source_pass1),
    .source_noisy     (source_noisy),
    .source_pilot     (source_pilot),
    .source_file      (source_file),
    .source_threshold (source_threshold),
    .source_gained    (source_gained),
    .lane_enable      (lane_enable),
    .sum_valid        (sum_valid),
    .sum_patch        (sum_patch),
    .sum_half         (sum_half),
    .writeback_half   (writeback_half),
    .writeback_bank   (writeback_bank),
    .file_write       (file_write),
    .count_valid      (count_valid),
    .pilot_write      (pilot_write),
    .noisy_write      (noisy_write),
    .estimate1_write  (estimate1_write),
    .estimate2_write  (estimate2_write),
    .estimate_patch   (estimate_patch),
    .estimate_tag     (estimate_tag),
    .wiener_valid     (wiener_valid),
    .wiener_patch     (wiener_patch),
    .wiener_column    (wiener_column)
  );

  // Lanes and their operand selection
  wire [447:0] file_read;
  wire [447:0] thresholded;
  wire [895:0] gained;
  wire [67:0]  row_sums;
  wire [447:0] lane_result;

  genvar lane;
  genvar column;
  genvar element;

  // Pass-2 window selects
  wire [3:0] window_select = {source_pilot && issue_half, source_pilot && !issue_half,
                              source_noisy && issue_half, source_noisy && !issue_half};

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      wire [111:0] operand_in;

      // Patch b sits one column right of patch a, so each window column is
      // picked once here and shared by the two elements that can take it.
      wire [89:0] window_column;

      for (column = 0; column < 9; column = column + 1) begin : gen_column
        wire [9:0] noisy_low = p2_noisy[(lane*9 + column)*10 +: 10];
        wire [9:0] noisy_high = p2_noisy[((lane + 4)*9 + column)*10 +: 10];
        wire [9:0] pilot_low = p2_pilot[(lane*9 + column)*10 +: 10];
        wire [9:0] pilot_high = p2_pilot[((lane + 4)*9 + column)*10 +: 10];
        assign window_column[column*10 +: 10] = ({10{window_select[0]}} & noisy_low) |
                                                ({10{window_select[1]}} & noisy_high) |
                                                ({10{window_select[2]}} & pilot_low) |
                                                ({10{window_select[3]}} & pilot_high);
      end

      for (element = 0; element < 8; element = element + 1) begin : gen_element
        wire [9:0]  pass1_low = p1_window[(lane*8 + element)*10 +: 10];
        wire [9:0]  pass1_high = p1_window[((lane + 4)*8 + element)*10 +: 10];
        wire [9:0]  pass1_pixel = issue_half ? pass1_high : pass1_low;
        wire [9:0]  window_pixel = issue_patch ? window_column[(element + 1)*10 +: 10] :
                                                 window_column[element*10 +: 10];
        wire [9:0]  pixel = ({10{source_pass1}} & pass1_pixel) | window_pixel;

        wire [13:0] file_value = file_read[(lane*8 + element)*14 +: 14];
        wire [13:0] threshold_value = thresholded[(lane*8 + element)*14 +: 14];
        wire [13:0] gained_low = gained[(lane*8 + element)*14 +: 14];
        wire [13:0] gained_high = gained[((lane + 4)*8 + element)*14 +: 14];
        wire [13:0] gained_value = issue_half ? gained_high : gained_low;

        assign operand_in[element*14 +: 14] = {4'd0, pixel} |
                                              ({14{source_file}} & file_value) |
                                              ({14{source_threshold}} & threshold_value) |
                                              ({14{source_gained}} & gained_value);
      end

      dnr_lane u_lane (
        .clk        (clk),
        .enable     (lane_enable),
        .scan_en    (scan_en),
        .inverse_in (issue_inverse),
        .operand_in (operand_in),
        .row_sum    (row_sums[lane*17 +: 17]),
        .result     (lane_result[lane*112 +: 112])
      );
    end
  endgenerate

  // Coefficient register file
  dnr_coef_rf u_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (file_write),
    .write_bank   (writeback_bank),
    .write_half   (writeback_half),
    .write_data   (lane_result),
    .read_bank    (issue_bank),
    .read_half    (issue_half),
    .read_data    (file_read)
  );

  // Gain unit
  wire [5:0] weight1;
  wire [4:0] weight2_a;
  wire [4:0] weight2_b;

  dnr_gain u_gain (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_result    (lane_result),
    .row_sums       (row_sums),
    .sum_valid      (sum_valid),
    .sum_patch      (sum_patch),
    .sum_half       (sum_half),
    .writeback_half (writeback_half),
    .count_valid    (count_valid),
    .pilot_write    (pilot_write),
    .noisy_write    (noisy_write),
    .wiener_valid   (wiener_valid),
    .wiener_patch   (wiener_patch),
    .wiener_column  (wiener_column),
    .noise_table    (noise_table),
    .gain_table     (gain_table),
    .lambda         (lambda),
    .thresholded    (thresholded),
    .gained         (gained),
    .weight1        (weight1),
    .weight2_a      (weight2_a),
    .weight2_b      (weight2_b)
  );

  // Estimates, clipped to 0..1023
  wire [319:0] clipped;

  generate
    for (element = 0; element < 32; element = element + 1) begin : gen_clip
      wire [13:0] value = lane_result[element*14 +: 14];
      assign clipped[element*10 +: 10] = value[13] ? 10'd0 : ((value[12:10] != 3'd0) ? 10'h3ff : value[9:0]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      est1_valid <= 1'b0;
      est1_half  <= 1'b0;
      est2_valid <= 1'b0;
      est2_patch <= 1'b0;
      est2_half  <= 1'b0;
    end else begin
      est1_valid <= estimate1_write;
      est1_half  <= writeback_half;
      est2_valid <= estimate2_write;
      est2_patch <= estimate_patch;
      est2_half  <= writeback_half;
    end
  end

  // One data register serves both passes, which never leave the lanes together
  wire        estimate_clk;
  reg [319:0] estimate_data;
  reg [15:0]  estimate_tag_q;

  dnr_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate1_write || estimate2_write),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always @(posedge estimate_clk) begin
    estimate_data  <= clipped;
    estimate_tag_q <= estimate_tag;
    est1_weight    <= weight1;
    est2_weight    <= estimate_patch ? weight2_b : weight2_a;
  end

  assign est1_data = estimate_data;
  assign est2_data = estimate_data;
  assign est1_tag = estimate_tag_q;
  assign est2_tag = estimate_tag_q;

endmodule
