// One lane, its inverse results checked before saturation against their
// range, and after it against the model's rounding and clamp
module inverse_range (
  input wire         clk,
  input wire         enable,
  input wire         inverse_in,
  input wire [111:0] operand_in,
  input wire [4:0]   mode
);

  // Ranges from scripts/inverse_range.py: mode k < 8 is the column pass on
  // column k, mode 8 + n the row pass on row n, and mode 16 + n the row
  // pass on row n of a patch
  `include "inverse_bounds.vh"

  wire [111:0] result;

  dnr_lane u_lane (
    .clk        (clk),
    .enable     (enable),
    .scan_en    (1'b0),
    .inverse_in (inverse_in),
    .operand_in (operand_in),
    .row_sum    (),
    .result     (result)
  );

  // Issues in range
  // Every issue is allowed. Only an inverse transform whose eight operands
  // lie within the ranges of its mode is followed to the result.
  logic in_range;

  always_comb begin
    in_range = inverse_in && mode < 5'd24;
    for (int element = 0; element < 8; element++) begin
      if ($signed(operand_in[element*14 +: 14]) < INVERSE_LOW[mode][element] ||
          $signed(operand_in[element*14 +: 14]) > INVERSE_HIGH[mode][element]) begin
        in_range = 1'b0;
      end
    end
  end

  // Issues in flight, one entry for each of the lane's five registers
  logic [4:0] tracked = 5'd0;
  logic [4:0] modes [5];

  always_ff @(posedge clk) begin
    if (enable) begin
      tracked <= {tracked[3:0], in_range};
      modes[0] <= mode;
      for (int stage = 1; stage < 5; stage++) begin
        modes[stage] <= modes[stage - 1];
      end
    end
  end

  // Each output in the cycle of its last stage, and its result one
  // enabled edge later
  logic [111:0] expected;

  for (genvar element = 0; element < 8; element++) begin : gen_output
    wire signed [27:0] value = u_lane.gen_round[element].value;
    wire signed [15:0] shifted = u_lane.gen_round[element].shifted;

    // The model's rounding: half away from zero on the magnitude, then the
    // clamp to 14 bits
    wire signed [28:0] wide = value;
    wire signed [28:0] magnitude = (wide < 0) ? -wide : wide;
    wire signed [28:0] nearest = (magnitude + 29'sd2048) >>> 12;
    wire signed [28:0] rounded = (wide < 0) ? -nearest : nearest;
    wire signed [13:0] clamped = (rounded > 29'sd8191) ? 14'sd8191 :
                                 (rounded < -29'sd8192) ? -14'sd8192 : rounded[13:0];

    always_ff @(posedge clk) begin
      if (enable) begin
        expected[element*14 +: 14] <= clamped;
      end
    end

    always_comb begin
      if (tracked[3]) begin
        unsaturated: assert (shifted >= ROUNDED_LOW[modes[3]][element] &&
                             shifted <= ROUNDED_HIGH[modes[3]][element]);
      end
      if (tracked[4]) begin
        saturated: assert (result[element*14 +: 14] == expected[element*14 +: 14]);
      end
    end
  end

endmodule
