// One 256x128 single-port RAM macro behind its own clock gate
module dnr_sram (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  // The macro draws clock-pin energy on every edge, enabled or not, so it
  // only gets the edges of cycles with ce. The test enable is tied low
  // because the macro is on no scan chain and shift needs no edge at it.
  wire macro_clock;

  dnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
