// Stand-ins for the proofs: free RAM reads, clock gates unused
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  assign rd_out = $anyseq;

endmodule

module dnr_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  assign gated_clk = clk;

endmodule
