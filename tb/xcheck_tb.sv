// Four-state reset check of dnr: no unknown output once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam int PERIOD_PS = 889;
  localparam int DELAY = 15;
  localparam int INTERVAL = 16;
  localparam int REPORT_LIMIT = 10;

  // Edges of the run, counted from 1
  localparam int RESET_LOW = 4;
  localparam int RESET_HIGH = 8;
  localparam int FIRST_WORD = RESET_HIGH + 2;
  localparam int PACKET = FIRST_WORD + 20;
  localparam int LAST_EDGE = 260;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic        in_valid = 1'bx;
  logic        in_ctrl = 1'bx;
  logic [9:0]  in_data = 'x;
  wire  [15:0] scan_out;
  wire         out_valid;
  wire         out_ctrl;
  wire  [9:0]  out_data;
  wire         out_err;

  dnr dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .in_valid (in_valid),
    .in_ctrl  (in_ctrl),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ctrl (out_ctrl),
    .out_data (out_data),
    .out_err  (out_err)
  );

  int unknowns = 0;
  int valid_words = 0;
  int errors_seen = 0;

  // Words after reset, by edge
  // A FRAME packet (W 32, H 16, lambda 1.0), a GAIN packet cut short by an
  // unknown header, then pixels at the rated interval with one early pixel.
  task automatic drive_word(int edge_number);
    int offset = edge_number - PACKET;
    in_valid = 1'b0;
    in_ctrl = 1'bx;
    in_data = 'x;
    case (offset)
      0: word(1'b1, 10'h201);
      1: word(1'b1, 10'd32);
      2: word(1'b1, 10'd16);
      3: word(1'b1, 10'd0);
      4: word(1'b1, 10'd8);
      6: word(1'b1, 10'h203);
      7: word(1'b1, 10'd200);
      8: word(1'b1, 10'd100);
      9: word(1'b1, 10'h206);
      default: begin
        if (offset >= 12 && offset < 12 + 6 * INTERVAL && (offset - 12) % INTERVAL == 0) begin
          word(1'b0, 10'(100 + 37 * offset));
        end
        if (offset == 12 + 2 * INTERVAL + 5) word(1'b0, 10'd1023);
      end
    endcase
  endtask

  task automatic word(logic ctrl, logic [9:0] data);
    in_valid = 1'b1;
    in_ctrl = ctrl;
    in_data = data;
  endtask

  task automatic unknown(int edge_number, string what);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) $display("edge %0d: %s unknown", edge_number, what);
  endtask

  // Outputs as the downstream stage samples them
  // The interface gives 0 on every output from edge a + 3, a being the
  // first edge that samples rst_n low, until words taken after reset
  // arrive at edge b + 2 + 15. After that out_ctrl and out_data are
  // defined only while out_valid is 1.
  task automatic check_outputs(int edge_number);
    bit quiet = edge_number < FIRST_WORD + DELAY;
    if ($isunknown(out_valid)) unknown(edge_number, "out_valid");
    if ($isunknown(out_err)) unknown(edge_number, "out_err");
    if ((quiet || out_valid === 1'b1) && $isunknown(out_ctrl)) unknown(edge_number, "out_ctrl");
    if ((quiet || out_valid === 1'b1) && $isunknown(out_data)) unknown(edge_number, "out_data");
    if (out_valid === 1'b1) valid_words++;
    if (out_err === 1'b1) errors_seen++;
  endtask

  initial begin
    for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
      if (edge_number >= RESET_LOW) rst_n = edge_number < RESET_HIGH ? 1'b0 : 1'b1;
      if (edge_number >= FIRST_WORD) drive_word(edge_number);
      #(PERIOD_PS / 2000.0);

      if (edge_number >= RESET_LOW + 3) check_outputs(edge_number);

      core_clk = 1'b1;
      #(PERIOD_PS / 2000.0);
      core_clk = 1'b0;
    end

    // Results
    // Without the forwarded words and their errors the check would pass on
    // a block that never leaves reset.
    $display("edges %0d to %0d judged, %0d valid words, %0d error pulses, %0d unknowns",
             RESET_LOW + 3, LAST_EDGE, valid_words, errors_seen, unknowns);
    if (unknowns == 0 && valid_words >= 9 && errors_seen >= 2) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("xcheck");
    end
    $finish;
  end

endmodule
