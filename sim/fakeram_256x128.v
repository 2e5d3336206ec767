// Simulation model of the fakeram_256x128 macro
//
// A write replaces the addressed word; the platform's own model ORs the new
// data into the old word instead. A read returns the old word on the next
// edge, and X when the RAM was not enabled. An unknown address or write
// enable while enabled corrupts the whole array.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          mem[index] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
