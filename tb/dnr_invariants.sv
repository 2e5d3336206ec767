// Design invariants of dnr, bound into the RTL by dnr_invariants_bind.sv

// Aggregation
module dnr_aggregate_invariants #(
  parameter PASS = 1
) (
  input wire clk,
  input wire rst,
  input wire frame_header,
  input wire step_now,
  input wire staging_ready,
  input wire est_valid
);

  bit reset_seen = 1'b0;
  int since_reset = 0;
  int since_header = 255;
  int exception_steps = 0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      since_reset <= 0;
    end else if (since_reset < 16) begin
      since_reset <= since_reset + 1;
    end
    if (rst) begin
      since_header <= 255;
    end else if (frame_header) begin
      since_header <= 1;
    end else if (since_header < 255) begin
      since_header <= since_header + 1;
    end
  end

  // A frame header restarts the staging fetch, and a forced step may still
  // follow within 3 cycles, before the columns land again
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!step_now || staging_ready || since_header <= 3)
        else $error("INVARIANT pass %0d: window step before both staging columns landed", PASS);
      assert (!est_valid || since_reset >= 16)
        else $error("INVARIANT pass %0d: estimate %0d cycles after reset", PASS, since_reset);
      if (step_now && !staging_ready && since_header <= 3) exception_steps <= exception_steps + 1;
    end
  end

  // How often a run reached the exception, for the check's record
  final $display("EXCEPTION pass %0d: %0d window steps within 3 cycles of a frame header before both staging columns landed",
                 PASS, exception_steps);

endmodule

// Wiener staging and the lanes
// A write slot is a cycle in which the product stage points at a gained
// column or weight, whether it carries a job or not. A valid pass-2 inverse
// must find a job in the last write slot of everything it reads. An issue
// without a job may still read the gained columns, and its lane results,
// also when they come back as thresholded operands, must never be kept. The
// lanes are five registers on one enable. The noise level takes the row sums
// from stage 1 a cycle after sum_valid, and the result is stage 4.
module dnr_gain_invariants (
  input wire       clk,
  input wire       rst,
  input wire       issue_valid,
  input wire       source_gained,
  input wire       source_threshold,
  input wire       issue_half,
  input wire       lane_enable,
  input wire       sum_valid,
  input wire       file_write,
  input wire       count_valid,
  input wire       pilot_write,
  input wire       noisy_write,
  input wire       estimate1_write,
  input wire       estimate2_write,
  input wire       estimate_patch,
  input wire       product_valid,
  input wire       product_first,
  input wire       product_last,
  input wire       product_patch,
  input wire [7:0] product_pick
);

  bit       reset_seen = 1'b0;
  bit [7:0] column_stale = '1;
  bit       weight_a_stale = 1'b1;
  bit       weight_b_stale = 1'b1;
  bit       sum_clean = 1'b0;
  bit [4:0] lane_taint = '0;
  bit       sums_taken = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    sums_taken <= sum_valid && !rst;

    for (int column = 0; column < 8; column++) begin
      if (product_pick[column]) column_stale[column] <= !product_valid;
    end
    if (product_last && !product_patch) weight_a_stale <= !product_valid;
    if (product_last && product_patch) weight_b_stale <= !product_valid;
    if (product_first) sum_clean <= product_valid;
    else if (!product_valid) sum_clean <= 1'b0;
    if (lane_enable) lane_taint <= {lane_taint[3:0], (source_gained && !issue_valid) || (source_threshold && lane_taint[4])};

    if (reset_seen && !rst) begin
      assert (!(issue_valid && source_gained) || column_stale[issue_half*4 +: 4] == 4'd0)
        else $error("INVARIANT gain: gained columns %0d to %0d read after a write slot without a job",
                    issue_half*4, issue_half*4 + 3);
      assert (!(estimate2_write && !estimate_patch) || !weight_a_stale)
        else $error("INVARIANT gain: patch A weight read after a write slot without a job");
      assert (!(estimate2_write && estimate_patch) || !weight_b_stale)
        else $error("INVARIANT gain: patch B weight read after a write slot without a job");
      assert (!(product_valid && product_last) || sum_clean)
        else $error("INVARIANT gain: gain sum taken over a slot without a job");
      assert (!(file_write || count_valid || pilot_write || noisy_write || estimate1_write || estimate2_write) ||
              !lane_taint[4])
        else $error("INVARIANT gain: lane result of an issue without a job kept");
      assert (!sums_taken || !lane_taint[1])
        else $error("INVARIANT gain: row sums of an issue without a job kept");
    end
  end

endmodule

// Frames closed by a FRAME header, by the schedule phase in the cycle in
// which the header reaches the aggregation units
module dnr_abort_cover (
  input wire       clk,
  input wire       rst,
  input wire       frame_abort,
  input wire [4:0] phase
);

  bit [31:0] phases_hit = '0;
  int        closes = 0;
  bit        abort_q = 1'b0;

  always @(posedge clk) begin
    abort_q <= frame_abort && !rst;
    if (abort_q && !rst) begin
      phases_hit[phase] <= 1'b1;
      closes <= closes + 1;
    end
  end

  final begin
    string list = "";
    for (int p = 0; p < 32; p++) if (phases_hit[p]) list = {list, $sformatf(" %0d", p)};
    $display("COVER frames closed: %0d, at %0d of 32 phases:%s", closes, $countones(phases_hit), list);
  end

endmodule

// Window hits
// Each half of a window column has one clock gate, opened by the hit of its
// first row. A hit on another row of the half that the gate does not share
// is lost, or taken in the next step, so every row of a half must be hit in
// the same cycles. The adders take the cells as they stand, so a hit in the
// cycle of a step would add into a column that is leaving.
module dnr_window_invariants #(
  parameter PASS = 1,
  parameter COLUMNS = 8
) (
  input wire                 clk,
  input wire                 rst,
  input wire                 step_now,
  input wire [8*COLUMNS-1:0] mac_hit
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen && !rst) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          assert (mac_hit[row*COLUMNS+column] === mac_hit[(row/4)*4*COLUMNS+column])
            else $error("INVARIANT pass %0d: window row %0d, column %0d hit apart from its half's gate", PASS, row, column);
        end
      end
      assert (!step_now || mac_hit == '0)
        else $error("INVARIANT pass %0d: window hit in the cycle of a step", PASS);
    end
  end

endmodule

// Noise and gain tables
// The entries sit behind clock gates and clear on the second edge of a
// reset, so after every reset each entry must read 0 and then the last
// value written to it.
module dnr_table_invariants (
  input wire         clk,
  input wire         rst,
  input wire         noise_low_write,
  input wire         noise_high_write,
  input wire         gain_write,
  input wire [6:0]   table_index,
  input wire [8:0]   table_value,
  input wire [895:0] noise_table,
  input wire [511:0] gain_table
);

  bit        reset_seen = 1'b0;
  bit [13:0] noise [64];
  bit [7:0]  gain [64];

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      for (int entry = 0; entry < 64; entry++) begin
        noise[entry] <= '0;
        gain[entry] <= '0;
      end
    end else begin
      if (noise_low_write) noise[table_index[6:1]][8:0] <= table_value;
      if (noise_high_write) noise[table_index[6:1]][13:9] <= table_value[4:0];
      if (gain_write) gain[table_index[5:0]] <= table_value[7:0];
    end

    if (reset_seen && !rst) begin
      for (int entry = 0; entry < 64; entry++) begin
        assert (noise_table[entry*14 +: 14] === noise[entry])
          else $error("INVARIANT tables: noise entry %0d holds %0d, last written %0d",
                      entry, noise_table[entry*14 +: 14], noise[entry]);
        assert (gain_table[entry*8 +: 8] === gain[entry])
          else $error("INVARIANT tables: gain entry %0d holds %0d, last written %0d",
                      entry, gain_table[entry*8 +: 8], gain[entry]);
      end
    end
  end

endmodule
