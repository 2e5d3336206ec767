// Reset synchronizer
//
// rst_n enters on D with no asynchronous clear, so both assertion and
// release reach the block as ordinary synchronous signals. The output rst
// rises after the second rising edge that samples rst_n low and falls after
// the second rising edge that samples it high.
module dnr_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
