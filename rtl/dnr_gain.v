// Gain unit: pass-1 threshold, Wiener gains, weights and staging
//
// Pass-1 forward columns are thresholded as they leave the lanes and go
// straight back in as the operands of the pass-1 inverse, while their kept
// count gives the weight. Pass-2 pilot columns are staged as log codes and
// noisy columns as values. The four-stage Wiener path then takes one column
// of eight pairs a cycle (index, gain look-up, product, rounding) and stages
// the gained column for the pass-2 inverse.
module dnr_gain (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [447:0] lane_result,
  input  wire [67:0]  row_sums,
  input  wire         sum_valid,
  input  wire [1:0]   sum_patch,
  input  wire         sum_half,
  input  wire         writeback_half,
  input  wire         count_valid,
  input  wire         pilot_write,
  input  wire         noisy_write,
  input  wire         wiener_valid,
  input  wire         wiener_patch,
  input  wire [2:0]   wiener_column,
  input  wire [895:0] noise_table,
  input  wire [511:0] gain_table,
  input  wire [7:0]   lambda,
  output wire [447:0] thresholded,
  output wire [895:0] gained,
  output reg  [5:0]   weight1,
  output reg  [4:0]   weight2_a,
  output reg  [4:0]   weight2_b
);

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

  // Side path
  wire [11:0] threshold;
  wire [5:0]  variance_code_a;
  wire [5:0]  variance_code_b;

  dnr_noise_level u_level (
    .clk             (clk),
    .rst             (rst),
    .sum_valid       (sum_valid),
    .sum_patch       (sum_patch),
    .sum_half        (sum_half),
    .row_sums        (row_sums),
    .noise_table     (noise_table),
    .lambda          (lambda),
    .threshold       (threshold),
    .variance_code_a (variance_code_a),
    .variance_code_b (variance_code_b)
  );

  // Magnitudes, threshold and pilot codes of the lane outputs
  // A negative coefficient is compared with the negated threshold, which
  // keeps the negation out of the compare and the kept count behind it.
  wire [31:0]  kept;
  wire [223:0] pilot_codes;
  reg  [13:0]  threshold_low;

  always @(posedge clk) begin
    threshold_low <= 14'd0 - {2'b00, threshold};
  end

  genvar lane;
  genvar element;
  genvar column;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      for (element = 0; element < 8; element = element + 1) begin : gen_element
        localparam [0:0] DC = (lane == 0) && (element == 0);
        wire [13:0] value = lane_result[(lane*8 + element)*14 +: 14];
        wire [13:0] magnitude = value[13] ? (~value + 14'd1) : value;
        wire        reaches = value[13] ? ($signed(value) <= $signed(threshold_low)) : (value >= {2'b00, threshold});
        wire        keep = reaches || (DC && !writeback_half);
        assign kept[lane*8 + element] = keep;
        assign thresholded[(lane*8 + element)*14 +: 14] = keep ? value : 14'd0;
        assign pilot_codes[(lane*8 + element)*7 +: 7] = {(magnitude != 14'd0), log_code(magnitude)};
      end
    end
  endgenerate

  // Pass-1 kept count and weight
  reg [5:0] kept_count;
  integer   position;

  always @(*) begin
    kept_count = 6'd0;
    for (position = 0; position < 32; position = position + 1) begin
      kept_count = kept_count + {5'd0, kept[position]};
    end
  end

  reg       count_stage_valid;
  reg       count_stage_half;
  reg [5:0] count_stage;
  reg [5:0] count_first;

  always @(posedge clk) begin
    if (rst) begin
      count_stage_valid <= 1'b0;
    end else begin
      count_stage_valid <= count_valid;
    end
  end

  wire [6:0] kept_total = {1'b0, count_first} + {1'b0, count_stage};
  wire [6:0] weight1_raw = 7'd64 - kept_total;

  always @(posedge clk) begin
    count_stage_half <= writeback_half;
    count_stage      <= kept_count;
    if (count_stage_valid && !count_stage_half) begin
      count_first <= count_stage;
    end
    if (count_stage_valid && count_stage_half) begin
      weight1 <= (weight1_raw == 7'd0) ? 6'd1 : weight1_raw[5:0];
    end
  end

  // Pilot and noisy staging, one gated half pass each
  // A forward coefficient of 10-bit pixels stays within -4092 .. 4092, and
  // DC within 0 .. 8182, so the noisy staging drops bit 13 and takes it back
  // from bit 12, or as zero for DC.
  wire [447:0] pilot_store;
  wire [895:0] noisy_store;
  wire [415:0] noisy_low;

  generate
    for (element = 0; element < 32; element = element + 1) begin : gen_noisy_low
      assign noisy_low[element*13 +: 13] = lane_result[element*14 +: 13];
    end
  endgenerate

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : gen_staging
      localparam [0:0] HALF_ID = half;
      wire pilot_clk;
      wire noisy_clk;
      reg  [223:0] pilot_half;
      reg  [415:0] noisy_half;

      dnr_clock_gate u_pilot_gate (
        .clk         (clk),
        .enable      (pilot_write && (writeback_half == HALF_ID)),
        .test_enable (scan_en),
        .gated_clk   (pilot_clk)
      );

      dnr_clock_gate u_noisy_gate (
        .clk         (clk),
        .enable      (noisy_write && (writeback_half == HALF_ID)),
        .test_enable (scan_en),
        .gated_clk   (noisy_clk)
      );

      always @(posedge pilot_clk) begin
        pilot_half <= pilot_codes;
      end

      always @(posedge noisy_clk) begin
        noisy_half <= noisy_low;
      end

      assign pilot_store[half*224 +: 224] = pilot_half;

      for (element = 0; element < 32; element = element + 1) begin : gen_noisy
        wire [12:0] low = noisy_half[element*13 +: 13];
        wire        top = (half == 0 && element == 0) ? 1'b0 : low[12];
        assign noisy_store[half*448 + element*14 +: 14] = {top, low};
      end
    end
  endgenerate

  // Wiener stage 1: gain index of each pilot coefficient
  wire [55:0] pilot_column = pilot_store[wiener_column*56 +: 56];
  wire [5:0]  variance_code = wiener_patch ? variance_code_b : variance_code_a;
  wire [47:0] gain_index;

  generate
    for (element = 0; element < 8; element = element + 1) begin : gen_index
      wire       nonzero = pilot_column[element*7 + 6];
      wire [5:0] code = pilot_column[element*7 +: 6];
      wire signed [8:0] raw = $signed({2'b00, code, 1'b0}) + 9'sd32 - $signed({3'b000, variance_code});
      wire [5:0] clamped = raw[8] ? 6'd0 : ((raw > 9'sd63) ? 6'd63 : raw[5:0]);
      assign gain_index[element*6 +: 6] = nonzero ? clamped : 6'd0;
    end
  endgenerate

  reg        index_valid;
  reg        index_patch;
  reg [2:0]  index_column;
  reg [47:0] index_stage;

  always @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= wiener_valid;
    end
  end

  always @(posedge clk) begin
    index_patch  <= wiener_patch;
    index_column <= wiener_column;
    index_stage  <= gain_index;
  end

  // Wiener stage 2: gain look-up
  // The noisy column select is kept one-hot, one copy for each element, so
  // that the select does not sit in front of the multipliers as a wide
  // fan-out.
  wire [63:0] gain_lookup;

  generate
    for (element = 0; element < 8; element = element + 1) begin : gen_lookup
      assign gain_lookup[element*8 +: 8] = gain_table[index_stage[element*6 +: 6]*8 +: 8];
    end
  endgenerate

  reg        gain_valid;
  reg        gain_patch;
  reg        gain_first;
  reg        gain_last;
  reg [63:0] gain_pick;
  reg [63:0] gain_stage;

  always @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= index_valid;
    end
  end

  always @(posedge clk) begin
    gain_patch <= index_patch;
    gain_first <= (index_column == 3'd0);
    gain_last  <= (index_column == 3'd7);
    gain_pick  <= {8{8'd1 << index_column}};
    gain_stage <= gain_lookup;
  end

  // Wiener stage 3: products with the noisy column, rounding bias, gain sum
  // of the column. The product's sign is known from its inputs, so the bias
  // of the rounding joins the product's sum here. Since g + (g >> 7) is at
  // most 256, a rounded product is never larger than its noisy coefficient
  // and cannot saturate. Element 0 carries DC in column 0 and keeps 14 bits,
  // the other elements keep 13.
  wire [104:0] biased_products;
  reg  [10:0]  column_gain_sum;

  generate
    for (element = 0; element < 8; element = element + 1) begin : gen_product
      localparam WIDTH = (element == 0) ? 14 : 13;
      localparam BASE = (element == 0) ? 0 : 13*element + 1;
      wire [7:0]         gain = gain_stage[element*8 +: 8];
      wire [8:0]         unity_gain = {1'b0, gain} + {8'd0, gain[7]};
      reg  [13:0]        picked;
      wire signed [13:0] noisy = picked;
      wire               negative = noisy[13] & (gain != 8'd0);
      wire signed [23:0] bias = negative ? 24'sd127 : 24'sd128;
      wire signed [23:0] product = noisy * $signed({1'b0, unity_gain}) + bias;
      integer            source;

      always @(*) begin
        picked = 14'd0;
        for (source = 0; source < 8; source = source + 1) begin
          picked = picked | ({14{gain_pick[element*8 + source]}} & noisy_store[source*112 + element*14 +: 14]);
        end
      end

      assign biased_products[BASE +: WIDTH] = product[WIDTH+7:8];
    end
  endgenerate

  integer pair;

  always @(*) begin
    column_gain_sum = 11'd0;
    for (pair = 0; pair < 8; pair = pair + 1) begin
      column_gain_sum = column_gain_sum + {3'd0, gain_stage[pair*8 +: 8]};
    end
  end

  reg         product_valid;
  reg         product_patch;
  reg         product_first;
  reg         product_last;
  reg [7:0]   product_pick;
  reg [104:0] product_stage;
  reg [10:0]  product_gain_sum;

  always @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= gain_valid;
    end
  end

  always @(posedge clk) begin
    product_patch    <= gain_patch;
    product_first    <= gain_first;
    product_last     <= gain_last;
    product_pick     <= gain_pick[7:0];
    product_stage    <= biased_products;
    product_gain_sum <= column_gain_sum;
  end

  // Wiener stage 4: gained staging, pass-2 weights
  // Patches A and B never share the path, so one running gain sum serves
  // both. The weight takes the last column's sum straight from the stage.
  wire [111:0] rounded;

  // Elements 1 to 7 are sign-extended.
  /* verilator lint_off WIDTHEXPAND */
  generate
    for (element = 0; element < 8; element = element + 1) begin : gen_round
      localparam WIDTH = (element == 0) ? 14 : 13;
      localparam BASE = (element == 0) ? 0 : 13*element + 1;
      wire signed [WIDTH-1:0] stored = product_stage[BASE +: WIDTH];
      wire signed [13:0]      widened = stored;
      assign rounded[element*14 +: 14] = widened;
    end
  endgenerate
  /* verilator lint_on WIDTHEXPAND */

  // Like the noisy staging, a gained column keeps 13 bits of each element,
  // and bit 13 is taken back from bit 12, or as zero for DC.
  wire [103:0] rounded_low;

  generate
    for (element = 0; element < 8; element = element + 1) begin : gen_rounded_low
      assign rounded_low[element*13 +: 13] = rounded[element*14 +: 13];
    end
  endgenerate

  generate
    for (column = 0; column < 8; column = column + 1) begin : gen_gained
      wire gained_clk;
      reg  [103:0] gained_column;

      dnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (product_valid && product_pick[column]),
        .test_enable (scan_en),
        .gated_clk   (gained_clk)
      );

      always @(posedge gained_clk) begin
        gained_column <= rounded_low;
      end

      for (element = 0; element < 8; element = element + 1) begin : gen_element
        wire [12:0] low = gained_column[element*13 +: 13];
        wire        top = (column == 0 && element == 0) ? 1'b0 : low[12];
        assign gained[column*112 + element*14 +: 14] = {top, low};
      end
    end
  endgenerate

  reg  [13:0] gain_sum;
  wire [13:0] gain_total = gain_sum + {3'd0, product_gain_sum};
  wire [4:0]  weight2_raw = 5'd31 - gain_total[13:9];
  wire [4:0]  weight2_new = (weight2_raw == 5'd0) ? 5'd1 : weight2_raw;

  always @(posedge clk) begin
    if (product_valid) begin
      gain_sum <= (product_first ? 14'd0 : gain_sum) + {3'd0, product_gain_sum};
    end
    if (product_valid && product_last && !product_patch) begin
      weight2_a <= weight2_new;
    end
    if (product_valid && product_last && product_patch) begin
      weight2_b <= weight2_new;
    end
  end

endmodule
