// Pass-2 aggregation with its inputs kept to the timing that pass2_jobs and
// pass2_estimates prove for dnr, and a monitor of the registers in which
// its mutant (fetch_wanted ignores step_now) would hold other values
module staging_reads (
  input wire         clk,
  input wire         rst,
  input wire         frame_header,
  input wire         frame_open,
  input wire [8:0]   frame_width,
  input wire [11:0]  frame_height,
  input wire         est_valid,
  input wire         est_half,
  input wire         est_patch,
  input wire [319:0] est_data,
  input wire [4:0]   est_weight,
  input wire [15:0]  est_tag,
  input wire         slot_valid,
  input wire [7:0]   next_x,
  input wire [12:0]  next_y
);

  pass2_contract #(
    .CHECK (0)
  ) u_contract (
    .clk          (clk),
    .rst          (rst),
    .frame_header (frame_header),
    .frame_open   (frame_open),
    .frame_width  (frame_width),
    .est_valid    (est_valid),
    .est_tag      (est_tag),
    .slot_valid   (slot_valid),
    .next_y       (next_y)
  );

  dnr_aggregate #(
    .PASS (2)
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
    .est_patch    (est_patch),
    .est_data     (est_data),
    .est_weight   ({1'b0, est_weight}),
    .est_tag      (est_tag),
    .slot_valid   (slot_valid),
    .next_x       (next_x),
    .next_y       (next_y),
    .pilot_valid  (),
    .pilot_ready  (1'b0),
    .pilot_column (),
    .pilot_slot   (),
    .pilot_data   (),
    .result       ()
  );

  // The mutant wants a fetch where the design does not only in a step
  // before the second fetch is issued, outside a frame open. There the ring port is taken, so only
  // a skip acts: it clears the staging column of the fetch slot and drops a
  // fetch landing in the same cycle. A wanted fetch of slot 0 also writes
  // the staging address and line. From then on both write the same, so a
  // register differs until the design writes it again.
  wire acts = u_agg.step_now & ~u_agg.fetch_issued[1] & ~frame_open;
  wire skips = acts & ~u_agg.fetch_inside;
  wire slot = u_agg.fetch_slot;
  wire land = u_agg.fetch_land;
  wire land_slot = u_agg.fetch_land_slot;

  reg [1:0] word_differs = 2'b00;
  reg [1:0] valid_differs = 2'b00;
  reg       address_differs = 1'b0;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : gen_slot
      wire mutant_write = skips & ((slot == s) | (land & (land_slot == s)));
      wire design_write = (u_agg.fetch_skip & (slot == s)) | (land & (land_slot == s));

      always @(posedge clk) begin
        if (mutant_write) word_differs[s] <= 1'b1;
        else if (design_write) word_differs[s] <= 1'b0;
        if (rst | frame_open) valid_differs[s] <= 1'b0;
        else if (mutant_write) valid_differs[s] <= 1'b1;
        else if (design_write) valid_differs[s] <= 1'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (acts & ~slot) address_differs <= 1'b1;
    else if (u_agg.fetch_wanted & ~slot) address_differs <= 1'b0;
  end

  // A step is the only reader of the staging registers. The claim is that
  // none of them differs where a step reads it, in every cycle after the
  // first reset; before it the inputs are free and nothing is claimed.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  wire claim = ~u_agg.step_now | ((word_differs == 2'b00) & (valid_differs == 2'b00) & ~address_differs);

  // Steps of the proof, proved together with the claim as one property so
  // that the solver may use them: the estimate pipeline keeps to its phases
  // and never holds two job ends in a row, both staging columns land within
  // 10 cycles of the last step, frame header, frame open or reset, a step
  // finds them landed unless it comes within 3 cycles of a frame header, the
  // sweeps after a line end or frame open take at most 12 cycles a step, no
  // estimate is taken while they last, the discard counts the cycles since
  // a frame header, the sweeps start 11 or 12 cycles after the start of the
  // period of a line end and at most 30 cycles after that of a frame open,
  // and a register that differs is one whose fetch has not landed again,
  // with no step on its way.
  reg [3:0] fetch_age = 4'd0;
  reg [6:0] sweep_age = 7'd127;
  reg       line_sweeps = 1'b0;

  always @(posedge clk) begin
    if (rst | frame_header | frame_open | u_agg.step_now) begin
      fetch_age <= 4'd1;
    end else if (fetch_age != 4'd15) begin
      fetch_age <= fetch_age + 4'd1;
    end
    if (rst) begin
      sweep_age <= 7'd127;
    end else if (~frame_header & (frame_open | (u_agg.mac_valid & u_agg.mac_line_end))) begin
      sweep_age <= 7'd1;
      line_sweeps <= ~frame_open;
    end else if (sweep_age != 7'd127) begin
      sweep_age <= sweep_age + 7'd1;
    end
  end

  wire [4:0] phase = u_contract.phase;
  wire [6:0] sweep_limit = 7'd12 * (7'd6 - {4'd0, u_agg.steps_left});
  wire [6:0] since_end = {u_contract.end_age, phase};
  wire [6:0] since_open = {u_contract.open_age, phase};
  wire [7:0] header_age = u_contract.header_age;

  wire steps_ok =
      (~u_agg.est_q_valid | (phase == 5'd10) | (phase == 5'd11) | (phase == 5'd26) | (phase == 5'd27))
    & (~u_agg.mac_valid | (phase == 5'd11) | (phase == 5'd12) | (phase == 5'd27) | (phase == 5'd28))
    & (~u_agg.step_forced | (phase == 5'd12) | (phase == 5'd13) | (phase == 5'd28) | (phase == 5'd29))
    & ~(u_agg.est_q_valid & u_agg.est_q_last & u_agg.mac_valid & u_agg.mac_last)
    & ~(u_agg.step_forced & u_agg.mac_valid & u_agg.mac_last)
    & ((fetch_age < 4'd10) | u_agg.staging_ready)
    & (~u_agg.step_now | u_agg.staging_ready | (u_contract.header_age <= 8'd3))
    & ((u_agg.steps_left == 3'd0) | ((u_agg.steps_left <= 3'd5) & (sweep_age <= sweep_limit)))
    & ((u_agg.steps_left == 3'd0) | ~u_agg.est_accept)
    & (u_agg.discard == ((header_age <= 8'd128) ? 8'd129 - header_age : 8'd0))
    & (~line_sweeps | (sweep_age > 7'd64) | (since_end == sweep_age + 7'd11) | (since_end == sweep_age + 7'd12))
    & (line_sweeps | (sweep_age > 7'd64) | ((u_contract.open_age != 2'd3) & (since_open <= sweep_age + 7'd30)))
    & (~(word_differs[0] | valid_differs[0]) | ~u_agg.fetch_landed[0])
    & (~(word_differs[1] | valid_differs[1]) | ~u_agg.fetch_landed[1])
    & (~address_differs | (u_agg.fetch_issued == 2'b00))
    & (~(word_differs != 2'b00 | valid_differs != 2'b00 | address_differs)
       | (~u_agg.step_forced & ~(u_agg.mac_valid & u_agg.mac_last) & ~(u_agg.est_q_valid & u_agg.est_q_last)
          & ~u_agg.est_accept & ((u_agg.steps_left == 3'd0) | ~u_agg.staging_ready)));

  always @(*) begin
    if (reset_seen) begin
      assert (claim & steps_ok);
    end
  end

endmodule
