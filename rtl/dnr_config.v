// Frame registers and the noise and gain tables
module dnr_config (
  input  wire         clk,
  input  wire         rst,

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
  always @(posedge clk) begin
    if (rst) begin
      frame_width <= 9'd0;
      frame_height <= 12'd0;
      lambda <= 8'd0;
    end else if (frame_load) begin
      frame_width <= frame_width_new;
      frame_height <= frame_height_new;
      lambda <= frame_lambda_new;
    end
  end

  // Tables
  // A noise entry takes two payload words, bits 8:0 first and bits 13:9 second.
  reg [13:0] noise [0:63];
  reg [7:0]  gain [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : gen_entry
      always @(posedge clk) begin
        if (rst) begin
          noise[entry] <= 14'd0;
        end else if (table_index[6:1] == entry) begin
          if (noise_low_write) begin
            noise[entry][8:0] <= table_value;
          end
          if (noise_high_write) begin
            noise[entry][13:9] <= table_value[4:0];
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          gain[entry] <= 8'd0;
        end else if (gain_write & (table_index[5:0] == entry)) begin
          gain[entry] <= table_value[7:0];
        end
      end

      assign noise_table[entry*14 +: 14] = noise[entry];
      assign gain_table[entry*8 +: 8] = gain[entry];
    end
  endgenerate

endmodule
