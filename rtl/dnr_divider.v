// Rounded divide of a sum by its weight sum, one quotient bit a cycle
//
// The quotient is (2 sum + weights) / (2 weights) rounded down, at most 1023.
// The top 12 bits of the dividend are already below the divisor, so ten
// restoring steps on a 13-bit remainder give the ten quotient bits.
module dnr_divider (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        start,
  input  wire [20:0] sum,
  input  wire [10:0] weights,
  output wire        busy,
  output reg         done,
  output wire [9:0]  quotient
);

  reg  [11:0] remainder;
  reg  [9:0]  shifter;
  reg  [11:0] divisor;
  reg  [3:0]  count;

  wire [21:0] dividend = {sum, 1'b0} + {11'd0, weights};
  wire [12:0] trial = {remainder, shifter[9]};
  wire [13:0] difference = {1'b0, trial} - {2'b00, divisor};
  wire        fits = ~difference[13];

  // Control
  always @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      done <= 1'b0;
    end else if (start) begin
      count <= 4'd10;
      done <= 1'b0;
    end else if (count != 4'd0) begin
      count <= count - 4'd1;
      done <= (count == 4'd1);
    end else begin
      done <= 1'b0;
    end
  end

  // Datapath, behind clock gates in place of load enables
  wire step_clock;
  wire load_clock;

  dnr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start | (count != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  dnr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always @(posedge step_clock) begin
    if (start) begin
      remainder <= dividend[21:10];
      shifter <= dividend[9:0];
    end else begin
      remainder <= fits ? difference[11:0] : trial[11:0];
      shifter <= {shifter[8:0], fits};
    end
  end

  always @(posedge load_clock) begin
    divisor <= {weights, 1'b0};
  end

  assign busy = (count != 4'd0);
  assign quotient = shifter;

endmodule
