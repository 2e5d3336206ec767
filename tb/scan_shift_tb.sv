// Scan shift test of the stitched dnr netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 96;
  localparam int PERIOD_PS = 5000;
  localparam int REPORT_LIMIT = 4;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic        in_valid = 1'b0;
  logic        in_ctrl = 1'b0;
  logic [9:0]  in_data = '0;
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

  int length[CHAINS];
  int measured[CHAINS];
  bit inverted[CHAINS];
  int errors[CHAINS];
  int setup_errors = 0;
  int longest = 0;

  // Pattern of each chain
  // A walking one, a walking zero and a mixed word, each placed by the
  // chain's number, so that no two chains carry the same sequence.
  function automatic bit pattern_bit(int chain, int index);
    int   k = index % PATTERN;
    logic [31:0] word = 32'h9e3779b9 * (chain + 1);
    if (index < 0) return 1'b0;
    if (k < 32) return k == chain;
    if (k < 64) return (k - 32) != (chain + 7) % 32;
    return word[k - 64];
  endfunction

  // Chain lengths from the stitch
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SETUP ERROR: no +chain_length%0d=N", chain);
        setup_errors++;
      end
      if (length[chain] > longest) longest = length[chain];
      measured[chain] = -1;
    end
  end

  // Shift
  // scan_in carries bit j of each chain's pattern before edge j + 1, so the
  // sample before edge m shows bit m - 1 - length once the chain is full.
  initial begin
    int  total;
    int  failed;
    bit  expected;
    logic value;

    #1;
    if (setup_errors != 0) begin
      $display("SCAN SHIFT FAIL: setup");
      $error("scan shift setup");
      $finish;
    end
    total = longest + 2 * PATTERN;

    for (int edge_number = 1; edge_number <= total; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_number - 1);
      end
      #(PERIOD_PS / 2000.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[chain];
        if (measured[chain] < 0 && !$isunknown(value)) begin
          measured[chain] = edge_number - 1;
          inverted[chain] = value !== pattern_bit(chain, edge_number - 1 - length[chain]);
        end
        if (edge_number - 1 < length[chain]) continue;
        expected = pattern_bit(chain, edge_number - 1 - length[chain]) ^ inverted[chain];
        if (value !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT) begin
            $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_number, value, expected);
          end
        end
      end

      core_clk = 1'b1;
      #(PERIOD_PS / 2000.0);
      core_clk = 1'b0;
    end

    // Results
    failed = 0;
    $display("chain  length  measured  polarity  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != length[chain] || errors[chain] != 0) failed++;
      $display("%5d  %6d  %8d  %s  %6d", chain, length[chain], measured[chain],
               inverted[chain] ? "inverted" : "same    ", errors[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $display("chain %0d: scan_out stays unknown through all %0d edges, so a stage never takes a known bit", chain, total);
      end else if (measured[chain] != length[chain]) begin
        $display("chain %0d: full after %0d edges, but the stitch lists %0d flops", chain, measured[chain],
                 length[chain]);
      end else if (errors[chain] != 0) begin
        $display("chain %0d: %0d bits differ from the bit shifted in %0d edges earlier", chain, errors[chain],
                 length[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at 200 MHz", CHAINS, total);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
