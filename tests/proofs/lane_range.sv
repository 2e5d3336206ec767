// One lane, its forward results checked against the coefficient range of
// their pass, for operands within that pass's input range
module lane_range (
  input wire         clk,
  input wire         enable,
  input wire         inverse_in,
  input wire [111:0] operand_in,
  input wire [3:0]   mode
);

  // Ranges from scripts/lane_range.py: mode 0 is pass 1 on pixels, mode
  // 1 + k is pass 2 on column k of the pass-1 result
  `include "lane_bounds.vh"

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
  // Every issue is allowed. Only a forward transform whose eight operands
  // lie within the input range of its mode is followed to the result.
  logic in_range;

  always_comb begin
    in_range = !inverse_in && mode < 4'd9;
    for (int element = 0; element < 8; element++) begin
      if ($signed(operand_in[element*14 +: 14]) < INPUT_LOW[mode] ||
          $signed(operand_in[element*14 +: 14]) > INPUT_HIGH[mode]) begin
        in_range = 1'b0;
      end
    end
  end

  // Issues in flight, one entry for each of the lane's five registers
  logic [4:0] tracked = 5'd0;
  logic [3:0] modes [5];

  always_ff @(posedge clk) begin
    if (enable) begin
      tracked <= {tracked[3:0], in_range};
      modes[0] <= mode;
      for (int stage = 1; stage < 5; stage++) begin
        modes[stage] <= modes[stage - 1];
      end
    end
  end

  always_comb begin
    if (tracked[4]) begin
      for (int element = 0; element < 8; element++) begin
        assert ($signed(result[element*14 +: 14]) >= OUTPUT_LOW[modes[4]][element] &&
                $signed(result[element*14 +: 14]) <= OUTPUT_HIGH[modes[4]][element]);
      end
    end
  end

endmodule
