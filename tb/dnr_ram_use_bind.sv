// RAM use monitors bound into the RTL, for simulation of the RTL only

bind dnr_line_buffer dnr_ram_use u_ram_use (
  .clk     (clk),
  .rst     (rst),
  .ram0_ce (ram0_ce),
  .ram0_we (ram0_we),
  .ram1_ce (ram1_ce),
  .ram1_we (ram1_we),
  .capture (read_pending)
);

bind dnr_aggregate dnr_ram_use u_ram_use (
  .clk     (clk),
  .rst     (rst),
  .ram0_ce (ram0_ce),
  .ram0_we (ram0_we),
  .ram1_ce (ram1_ce),
  .ram1_we (ram1_we),
  .capture (capture_read)
);
