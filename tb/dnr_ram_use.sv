// Accesses of a RAM pair against the loads of its capture registers

module dnr_ram_use (
  input wire clk,
  input wire rst,
  input wire ram0_ce,
  input wire ram0_we,
  input wire ram1_ce,
  input wire ram1_we,
  input wire capture
);

  longint cycles = 0;
  longint enabled [2] = '{0, 0};
  longint reads [2] = '{0, 0};
  longint writes [2] = '{0, 0};
  longint loaded [2] = '{0, 0};
  longint loaded_read [2] = '{0, 0};
  bit read_before [2] = '{1'b0, 1'b0};

  // A capture register loads rd_out at the edge where capture is high, and
  // the word it takes is that of the access one cycle earlier
  always @(posedge clk) begin
    if (!rst) begin
      cycles <= cycles + 1;
      if (ram0_ce === 1'b1) enabled[0] <= enabled[0] + 1;
      if (ram1_ce === 1'b1) enabled[1] <= enabled[1] + 1;
      if (ram0_ce === 1'b1 && ram0_we === 1'b0) reads[0] <= reads[0] + 1;
      if (ram1_ce === 1'b1 && ram1_we === 1'b0) reads[1] <= reads[1] + 1;
      if (ram0_ce === 1'b1 && ram0_we === 1'b1) writes[0] <= writes[0] + 1;
      if (ram1_ce === 1'b1 && ram1_we === 1'b1) writes[1] <= writes[1] + 1;
      if (capture === 1'b1) begin
        loaded[0] <= loaded[0] + 1;
        loaded[1] <= loaded[1] + 1;
        if (read_before[0]) loaded_read[0] <= loaded_read[0] + 1;
        if (read_before[1]) loaded_read[1] <= loaded_read[1] + 1;
      end
    end
    read_before[0] <= ram0_ce === 1'b1 && ram0_we === 1'b0;
    read_before[1] <= ram1_ce === 1'b1 && ram1_we === 1'b0;
  end

  final begin
    for (int ram = 0; ram < 2; ram++) begin
      $display("RAM USE %m.u_ram%0d: cycles %0d enabled %0d reads %0d writes %0d loaded %0d loaded_after_read %0d",
               ram, cycles, enabled[ram], reads[ram], writes[ram], loaded[ram], loaded_read[ram]);
    end
  end

endmodule
