// Coefficient register file: two banks of eight 112-bit entries
//
// The lanes move in lockstep, so lane k only writes entry k or 4 + k of a
// bank and read port k only returns coefficient k or 4 + k of the bank's
// eight entries. Each group of four entries (bank, half) sits behind its own
// clock gate, which is the whole write selection. A write is visible on every
// read port in the next cycle.
module dnr_coef_rf (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         write_enable,
  input  wire         write_bank,
  input  wire         write_half,
  input  wire [447:0] write_data,
  input  wire         read_bank,
  input  wire         read_half,
  output wire [447:0] read_data
);

  // Entry e of bank b is entries[(8 b + e) 112 +: 112]
  wire [1791:0] entries;

  genvar group;
  genvar port;
  genvar element;

  generate
    for (group = 0; group < 4; group = group + 1) begin : gen_group
      localparam [1:0] GROUP_ID = group;
      wire group_clk;
      reg  [447:0] store;

      dnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable && (write_bank == GROUP_ID[1]) && (write_half == GROUP_ID[0])),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        store <= write_data;
      end

      assign entries[group*448 +: 448] = store;
    end
  endgenerate

  // Read ports: element r of port k is coefficient (4 half + k) of entry r
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_port
      for (element = 0; element < 8; element = element + 1) begin : gen_element
        wire [13:0] bank0_low = entries[(0*8 + element)*112 + port*14 +: 14];
        wire [13:0] bank0_high = entries[(0*8 + element)*112 + (port + 4)*14 +: 14];
        wire [13:0] bank1_low = entries[(1*8 + element)*112 + port*14 +: 14];
        wire [13:0] bank1_high = entries[(1*8 + element)*112 + (port + 4)*14 +: 14];
        wire [13:0] bank0_value = read_half ? bank0_high : bank0_low;
        wire [13:0] bank1_value = read_half ? bank1_high : bank1_low;
        assign read_data[port*112 + element*14 +: 14] = read_bank ? bank1_value : bank0_value;
      end
    end
  endgenerate

endmodule
