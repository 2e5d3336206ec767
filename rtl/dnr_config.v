// Frame registers and the noise and gain tables
module dnr_config (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         frame_load,
  input  wire [8:0]   frame_width_new,
  input  wire [11:0]  frame_height_new,
  input  wire [7:0]   frame_lambda_new,
  input  wire         noise_low_write,
  input  wire         noise_high_write,
  input  wire         gain_write,
  input  wire [6:0]   table_index,
  input  wire [8:0]   table_value,

  output reg  [8:0]   frame_width,
  output reg  [11:0]  frame_height,
  output reg  [7:0]   lambda,
  output wire [895:0] noise_table,
  output wire [511:0] gain_table
);

  // Frame registers
  wire frame_update = rst | frame_load;
  wire frame_clock;

  dnr_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_update),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always @(posedge frame_clock) begin
    if (rst) begin
      frame_width <= 9'd0;
      frame_height <= 12'd0;
      lambda <= 8'd0;
    end else begin
      frame_width <= frame_width_new;
      frame_height <= frame_height_new;
      lambda <= frame_lambda_new;
    end
  end

  // Tables
  // An entry is clocked only in reset and when it is written, through a
  // gate for each half of its noise value (bits 8:0 and 13:9 come in two
  // payload words) and one for its gain. In reset the entries take
  // table_value, which the input unit clears at the first reset edge. A
  // reset lasts two edges at least, so the second edge clears the tables.
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : gen_entry
      reg  [8:0] noise_low;
      reg  [4:0] noise_high;
      reg  [7:0] gain;

      wire noise_selected = (table_index[6:1] == entry);
      wire low_update = rst | (noise_low_write & noise_selected);
      wire high_update = rst | (noise_high_write & noise_selected);
      wire gain_update = rst | (gain_write & (table_index[5:0] == entry));
      wire low_clock;
      wire high_clock;
      wire gain_clock;

      dnr_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_update),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
      );

      dnr_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_update),
        .test_enable (scan_en),
        .gated_clk   (high_clock)
      );

      dnr_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_update),
        .test_enable (scan_en),
        .gated_clk   (gain_clock)
      );

      always @(posedge low_clock) begin
        noise_low <= table_value;
      end

      always @(posedge high_clock) begin
        noise_high <= table_value[4:0];
      end

      always @(posedge gain_clock) begin
        gain <= table_value[7:0];
      end

      assign noise_table[entry*14 +: 14] = {noise_high, noise_low};
      assign gain_table[entry*8 +: 8] = gain;
    end
  endgenerate

endmodule
