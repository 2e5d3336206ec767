// One transform lane: an 8-point forward or inverse DCT per cycle
//
// The operand register takes eight 14-bit values in the issue cycle, and the
// result register holds the transform, rounded half away from zero and
// saturated to 14 bits, five cycles later. Forward and inverse share the
// constant products: both even halves reduce to c4 (a +- b) and the c2/c6
// rotation, and the odd 4x4 matrix is symmetric, so it serves both ways.
module dnr_lane (
  input  wire         clk,
  input  wire         enable,
  input  wire         scan_en,
  input  wire         inverse_in,
  input  wire [111:0] operand_in,
  output wire [16:0]  row_sum,
  output wire [111:0] result
);

  wire lane_clk;

  dnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Operand register
  // The inverse flag is kept once for each output of a stage, because it
  // selects every bit there. The operands are kept as their complement.
  // The flops have only QN, and from the complement synthesis builds the
  // lane's adders with more full adders and fewer cells in all.
  reg [111:0] stage0_stored;
  reg [7:0]   inverse0;

  wire [111:0] stage0 = ~stage0_stored;

  always @(posedge lane_clk) begin
    stage0_stored <= ~operand_in;
    inverse0 <= {8{inverse_in}};
  end

  wire signed [13:0] x0 = stage0[0*14 +: 14];
  wire signed [13:0] x1 = stage0[1*14 +: 14];
  wire signed [13:0] x2 = stage0[2*14 +: 14];
  wire signed [13:0] x3 = stage0[3*14 +: 14];
  wire signed [13:0] x4 = stage0[4*14 +: 14];
  wire signed [13:0] x5 = stage0[5*14 +: 14];
  wire signed [13:0] x6 = stage0[6*14 +: 14];
  wire signed [13:0] x7 = stage0[7*14 +: 14];

  // Stage 1: forward butterflies
  wire signed [14:0] sum0 = x0 + x7;
  wire signed [14:0] sum1 = x1 + x6;
  wire signed [14:0] sum2 = x2 + x5;
  wire signed [14:0] sum3 = x3 + x4;
  wire signed [14:0] diff0 = x0 - x7;
  wire signed [14:0] diff1 = x1 - x6;
  wire signed [14:0] diff2 = x2 - x5;
  wire signed [14:0] diff3 = x3 - x4;

  wire signed [15:0] outer_sum = sum0 + sum3;
  wire signed [15:0] inner_sum = sum1 + sum2;
  wire signed [15:0] outer_diff = sum0 - sum3;
  wire signed [15:0] inner_diff = sum1 - sum2;

  wire signed [16:0] forward_a = outer_sum + inner_sum;
  wire signed [16:0] forward_b = outer_sum - inner_sum;

  // Stage 1: inverse even inputs
  wire signed [14:0] inverse_a = x0 + x4;
  wire signed [14:0] inverse_b = x0 - x4;

  reg signed [16:0] even_a;
  reg signed [16:0] even_b;
  reg signed [15:0] even_c;
  reg signed [15:0] even_d;
  reg signed [14:0] odd0;
  reg signed [14:0] odd1;
  reg signed [14:0] odd2;
  reg signed [14:0] odd3;
  reg               inverse1;

  always @(posedge lane_clk) begin
    even_a   <= inverse0[0] ? {{2{inverse_a[14]}}, inverse_a} : forward_a;
    even_b   <= inverse0[1] ? {{2{inverse_b[14]}}, inverse_b} : forward_b;
    even_c   <= inverse0[2] ? {{2{x2[13]}}, x2} : outer_diff;
    even_d   <= inverse0[3] ? {{2{x6[13]}}, x6} : inner_diff;
    odd0     <= inverse0[4] ? {x1[13], x1} : diff0;
    odd1     <= inverse0[5] ? {x3[13], x3} : diff1;
    odd2     <= inverse0[6] ? {x5[13], x5} : diff2;
    odd3     <= inverse0[7] ? {x7[13], x7} : diff3;
    inverse1 <= inverse0[0];
  end

  // In a forward transform even_a is the sum of the row, which the gain
  // unit's side path takes as it is.
  assign row_sum = even_a;

  // Stage 2: constant products
  // The even constants are 1448 = 181 * 8, 1892 = 473 * 4 and 784 = 196 * 4,
  // so the even products are kept without their low zero bits: term_p and
  // term_q in units of 8, term_r and term_t in units of 4.
  wire signed [24:0] product_p = even_a * 25'sd181;
  wire signed [24:0] product_q = even_b * 25'sd181;
  wire signed [25:0] product_r = even_c * 26'sd473 + even_d * 26'sd196;
  wire signed [25:0] product_t = even_c * 26'sd196 - even_d * 26'sd473;

  // Odd products from shared multiples
  // Every odd input meets all four odd constants, so its multiples 9x, 25x
  // and 27x are built once and each product adds two or three shifted terms
  // of them: 400 = 25 * 16, 1138 = 1024 + 64 + 50, 1703 = 27 * 64 - 25 and
  // 2009 = 25 * 80 + 9.
  wire [59:0]        odd_inputs = {odd3, odd2, odd1, odd0};
  wire signed [27:0] times400 [0:3];
  wire signed [27:0] times1138 [0:3];
  wire signed [27:0] times1703 [0:3];
  wire signed [27:0] times2009 [0:3];

  // The terms are sign-extended to the width of each sum.
  /* verilator lint_off WIDTHEXPAND */
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_multiples
      wire signed [14:0] value = odd_inputs[index*15 +: 15];
      wire signed [18:0] times9 = value + (value <<< 3);
      wire signed [19:0] times25 = value + (value <<< 3) + (value <<< 4);
      wire signed [19:0] times27 = value + (value <<< 1) + (value <<< 3) + (value <<< 4);
      assign times400[index] = times25 <<< 4;
      assign times1138[index] = (value <<< 10) + (value <<< 6) + (times25 <<< 1);
      assign times1703[index] = (times27 <<< 6) - times25;
      assign times2009[index] = (times25 <<< 6) + (times25 <<< 4) + times9;
    end
  endgenerate
  /* verilator lint_on WIDTHEXPAND */

  // Odd sums in two halves, {1703, 400} and {2009, 1138}
  // A half stays within 3147 * 16384, so its register keeps 27 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [27:0] odd_head0 = times1703[1] + times400[3];
  wire signed [27:0] odd_head1 = times1703[0] - times400[1];
  wire signed [27:0] odd_head2 = times1703[3] + times400[2];
  wire signed [27:0] odd_head3 = times1703[2] + times400[0];
  wire signed [27:0] odd_tail0 = times2009[0] + times1138[2];
  wire signed [27:0] odd_tail1 = -times2009[2] - times1138[3];
  wire signed [27:0] odd_tail2 = times1138[0] - times2009[1];
  wire signed [27:0] odd_tail3 = -times1138[1] - times2009[3];
  /* verilator lint_on UNUSEDSIGNAL */

  reg signed [24:0] term_p;
  reg signed [24:0] term_q;
  reg signed [25:0] term_r;
  reg signed [25:0] term_t;
  reg [215:0]       odd_halves;
  reg [3:0]         inverse2;

  always @(posedge lane_clk) begin
    term_p                  <= product_p;
    term_q                  <= product_q;
    term_r                  <= product_r;
    term_t                  <= product_t;
    odd_halves[0*27 +: 27]  <= odd_head0[26:0];
    odd_halves[1*27 +: 27]  <= odd_head1[26:0];
    odd_halves[2*27 +: 27]  <= odd_head2[26:0];
    odd_halves[3*27 +: 27]  <= odd_head3[26:0];
    odd_halves[4*27 +: 27]  <= odd_tail0[26:0];
    odd_halves[5*27 +: 27]  <= odd_tail1[26:0];
    odd_halves[6*27 +: 27]  <= odd_tail2[26:0];
    odd_halves[7*27 +: 27]  <= odd_tail3[26:0];
    inverse2                <= {4{inverse1}};
  end

  // Stage 3: odd sums, and the inverse's even butterflies
  // The even terms are kept in units of 4. The sums of an inverse stay
  // within 11.4 million units, well inside 26 bits.
  wire signed [25:0] quarter_p = {term_p, 1'b0};
  wire signed [25:0] quarter_q = {term_q, 1'b0};

  reg [103:0] even_terms;
  reg [111:0] odd_terms;
  reg [7:0]   inverse3;

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_odd
      wire signed [27:0] head = {odd_halves[index*27 + 26], odd_halves[index*27 +: 27]};
      wire signed [27:0] tail = {odd_halves[(index + 4)*27 + 26], odd_halves[(index + 4)*27 +: 27]};
      always @(posedge lane_clk) begin
        odd_terms[index*28 +: 28] <= head + tail;
      end
    end
  endgenerate

  always @(posedge lane_clk) begin
    even_terms[0*26 +: 26] <= inverse2[0] ? quarter_p + term_r : quarter_p;
    even_terms[1*26 +: 26] <= inverse2[1] ? quarter_q + term_t : term_r;
    even_terms[2*26 +: 26] <= inverse2[2] ? quarter_q - term_t : quarter_q;
    even_terms[3*26 +: 26] <= inverse2[3] ? quarter_p - term_r : term_t;
    inverse3               <= {8{inverse2[0]}};
  end

  // Stage 4: output butterflies of an inverse, rounding half away from zero,
  // saturation to 14 bits
  wire [111:0] rounded;

  generate
    for (index = 0; index < 8; index = index + 1) begin : gen_round
      localparam PAIR = (index < 4) ? index : 7 - index;
      wire signed [27:0] even = {even_terms[PAIR*26 +: 26], 2'b00};
      wire signed [27:0] odd = odd_terms[PAIR*28 +: 28];
      wire signed [27:0] butterfly = (index < 4) ? even + odd : even - odd;
      wire signed [27:0] forward = (index % 2 == 0) ? {even_terms[(index/2)*26 +: 26], 2'b00} : odd_terms[(index/2)*28 +: 28];
      wire signed [27:0] value = inverse3[index] ? butterfly : forward;
      /* verilator lint_off UNUSEDSIGNAL */
      wire signed [27:0] biased = value + (value[27] ? 28'sd2047 : 28'sd2048);
      /* verilator lint_on UNUSEDSIGNAL */
      wire signed [15:0] shifted = biased[27:12];
      wire               high = (shifted[15] == 1'b0) && (shifted[14:13] != 2'b00);
      wire               low = (shifted[15] == 1'b1) && (shifted[14:13] != 2'b11);
      assign rounded[index*14 +: 14] = high ? 14'h1fff : (low ? 14'h2000 : shifted[13:0]);
    end
  endgenerate

  // The result register holds the complement. The flops have only a QN
  // output, and the register file and the gain unit's staging load the true
  // result, so they now take QN with no inverter between.
  reg [111:0] stage4_stored;

  always @(posedge lane_clk) begin
    stage4_stored <= ~rounded;
  end

  assign result = ~stage4_stored;

endmodule
