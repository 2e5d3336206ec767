// Patch noise level: pass-1 threshold and pass-2 variance codes
//
// The sum of a patch is taken from the lanes, whose first stage forms the
// sum of each row of a forward transform, four rows in each of two cycles.
// The rounded mean picks the variance from the noise table. Pass 1 turns it
// into lambda * sigma / 8 through a two-stage integer square root, pass 2
// into its log code.
module dnr_noise_level (
  input  wire         clk,
  input  wire         rst,
  input  wire         sum_valid,
  input  wire [1:0]   sum_patch,
  input  wire         sum_half,
  input  wire [67:0]  row_sums,
  input  wire [895:0] noise_table,
  input  wire [7:0]   lambda,
  output reg  [11:0]  threshold,
  output reg  [5:0]   variance_code_a,
  output reg  [5:0]   variance_code_b
);

  localparam [1:0] PATCH_PASS1 = 2'd0;
  localparam [1:0] PATCH_A = 2'd1;
  localparam [1:0] PATCH_B = 2'd2;

  // L(v): four times the leading-one position plus the two bits after it
  function [5:0] log_code;
    input [13:0] value;
    integer bit_index;
    reg [3:0]  position;
    reg [15:0] padded;
    begin
      position = 4'd0;
      for (bit_index = 1; bit_index < 14; bit_index = bit_index + 1) begin
        if (value[bit_index]) begin
          position = bit_index[3:0];
        end
      end
      padded = {value, 2'b00};
      log_code = {position, padded[position +: 2]};
    end
  endfunction

  // One step of the bitwise integer square root
  function [27:0] root_step;
    input [13:0] remainder;
    input [13:0] root;
    input [13:0] one;
    begin
      if (remainder >= (root | one)) begin
        root_step = {remainder - (root | one), (root >> 1) | one};
      end else begin
        root_step = {remainder, root >> 1};
      end
    end
  endfunction

  // Sum of four rows
  // A row sum is at most 8 x 1023, so its low 15 bits are the whole value.
  // The row sums sit in the lanes one cycle after the operands, which is
  // when the descriptors below reach them.
  reg        partial_valid;
  reg [1:0]  partial_patch;
  reg        partial_half;
  wire [14:0] partial_sum = row_sums[0*17 +: 15] + row_sums[1*17 +: 15] + row_sums[2*17 +: 15] + row_sums[3*17 +: 15];

  always @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    partial_patch <= sum_patch;
    partial_half  <= sum_half;
  end

  // Patch sum
  reg [14:0] first_pass1;
  reg [14:0] first_a;
  reg [14:0] first_b;
  reg [14:0] first_half;
  reg        total_valid;
  reg [1:0]  total_patch;
  reg [15:0] total;

  always @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= partial_valid && partial_half;
    end
  end

  always @(*) begin
    case (partial_patch)
      PATCH_A: first_half = first_a;
      PATCH_B: first_half = first_b;
      default: first_half = first_pass1;
    endcase
  end

  always @(posedge clk) begin
    if (partial_valid && !partial_half && (partial_patch == PATCH_PASS1)) begin
      first_pass1 <= partial_sum;
    end
    if (partial_valid && !partial_half && (partial_patch == PATCH_A)) begin
      first_a <= partial_sum;
    end
    if (partial_valid && !partial_half && (partial_patch == PATCH_B)) begin
      first_b <= partial_sum;
    end
    total_patch <= partial_patch;
    total       <= {1'b0, first_half} + {1'b0, partial_sum};
  end

  // Variance look-up at the top six bits of the rounded mean
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] rounded_total = total + 16'd32;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]  table_index = rounded_total[15:10];

  reg        variance_valid;
  reg [1:0]  variance_patch;
  reg [13:0] variance;

  always @(posedge clk) begin
    if (rst) begin
      variance_valid <= 1'b0;
    end else begin
      variance_valid <= total_valid;
    end
  end

  always @(posedge clk) begin
    variance_patch <= total_patch;
    variance       <= noise_table[table_index*14 +: 14];
  end

  // Pass 2: variance code of the pilot patch
  wire [13:0] variance_floor = (variance == 14'd0) ? 14'd1 : variance;

  always @(posedge clk) begin
    if (variance_valid && (variance_patch == PATCH_A)) begin
      variance_code_a <= log_code(variance_floor);
    end
    if (variance_valid && (variance_patch == PATCH_B)) begin
      variance_code_b <= log_code(variance_floor);
    end
  end

  // Pass 1: square root in two stages, then the threshold
  wire [27:0] step6 = root_step(variance, 14'd0, 14'd4096);
  wire [27:0] step5 = root_step(step6[27:14], step6[13:0], 14'd1024);
  wire [27:0] step4 = root_step(step5[27:14], step5[13:0], 14'd256);
  wire [27:0] step3 = root_step(step4[27:14], step4[13:0], 14'd64);

  reg        root_valid;
  reg [13:0] root_remainder;
  reg [13:0] root_partial;

  always @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= variance_valid && (variance_patch == PATCH_PASS1);
    end
  end

  always @(posedge clk) begin
    root_remainder <= step3[27:14];
    root_partial   <= step3[13:0];
  end

  wire [27:0] step2 = root_step(root_remainder, root_partial, 14'd16);
  wire [27:0] step1 = root_step(step2[27:14], step2[13:0], 14'd4);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [27:0] step0 = root_step(step1[27:14], step1[13:0], 14'd1);
  /* verilator lint_on UNUSEDSIGNAL */

  reg       sigma_valid;
  reg [6:0] sigma;

  always @(posedge clk) begin
    if (rst) begin
      sigma_valid <= 1'b0;
    end else begin
      sigma_valid <= root_valid;
    end
  end

  always @(posedge clk) begin
    sigma <= step0[6:0];
  end

  // Lambda is held locally, so the product starts from two registers
  reg [7:0] lambda_q;

  always @(posedge clk) begin
    lambda_q <= lambda;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [14:0] scaled = lambda_q * sigma;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (sigma_valid) begin
      threshold <= scaled[14:3];
    end
  end

endmodule
