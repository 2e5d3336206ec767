// Unit testbench of the transform core against the reference model's vectors
`timescale 1ns/1ps

module dnr_core_tb;

  localparam WORDS = 512;
  localparam CYCLES = 8192;
  localparam JOB_WORDS = 7;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          scan_en = 1'b0;
  reg          job_p1_valid = 1'b0;
  reg          job_p2a_valid = 1'b0;
  reg          job_p2b_valid = 1'b0;
  reg  [15:0]  job_tag = 16'd0;
  reg  [639:0] p1_window = 640'd0;
  reg  [719:0] p2_noisy = 720'd0;
  reg  [719:0] p2_pilot = 720'd0;
  reg  [895:0] noise_table = 896'd0;
  reg  [511:0] gain_table = 512'd0;
  reg  [7:0]   lambda = 8'd0;

  wire [4:0]   phase;
  wire         est1_valid;
  wire         est1_half;
  wire [319:0] est1_data;
  wire [5:0]   est1_weight;
  wire [15:0]  est1_tag;
  wire         est2_valid;
  wire         est2_patch;
  wire         est2_half;
  wire [319:0] est2_data;
  wire [4:0]   est2_weight;
  wire [15:0]  est2_tag;

  always #0.5 clk = ~clk;

  dnr_core dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .phase         (phase),
    .job_p1_valid  (job_p1_valid),
    .job_p2a_valid (job_p2a_valid),
    .job_p2b_valid (job_p2b_valid),
    .job_tag       (job_tag),
    .p1_window     (p1_window),
    .p2_noisy      (p2_noisy),
    .p2_pilot      (p2_pilot),
    .noise_table   (noise_table),
    .gain_table    (gain_table),
    .lambda        (lambda),
    .est1_valid    (est1_valid),
    .est1_half     (est1_half),
    .est1_data     (est1_data),
    .est1_weight   (est1_weight),
    .est1_tag      (est1_tag),
    .est2_valid    (est2_valid),
    .est2_patch    (est2_patch),
    .est2_half     (est2_half),
    .est2_data     (est2_data),
    .est2_weight   (est2_weight),
    .est2_tag      (est2_tag)
  );

  // Expected estimate of each cycle: kind 1 pass 1, 2 patch A, 3 patch B
  reg [1023:0] vectors [0:WORDS-1];
  integer      expect_kind [0:CYCLES-1];
  reg [319:0]  expect_data [0:CYCLES-1];
  reg [5:0]    expect_weight [0:CYCLES-1];
  reg [15:0]   expect_tag [0:CYCLES-1];
  reg          expect_half [0:CYCLES-1];

  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer jobs_run = 0;
  integer index;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Arrival of each estimate after the boundary, in cycles
  task expect_estimate(input integer boundary, input integer kind, input [1023:0] value, input [15:0] tag);
    integer first;
    begin
      first = (kind == 1) ? 43 : ((kind == 2) ? 41 : 57);
      expect_kind[boundary + first] = kind;
      expect_kind[boundary + first + 1] = kind;
      expect_data[boundary + first] = value[319:0];
      expect_data[boundary + first + 1] = value[639:320];
      expect_weight[boundary + first] = value[645:640];
      expect_weight[boundary + first + 1] = value[645:640];
      expect_tag[boundary + first] = tag;
      expect_tag[boundary + first + 1] = tag;
      expect_half[boundary + first] = 1'b0;
      expect_half[boundary + first + 1] = 1'b1;
    end
  endtask

  task report(input [8*40-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // Monitor
  always @(negedge clk) begin
    if (!rst) begin
      if (est1_valid !== (expect_kind[cycle] == 1)) begin
        report("est1_valid wrong");
      end
      if (est2_valid !== (expect_kind[cycle] == 2 || expect_kind[cycle] == 3)) begin
        report("est2_valid wrong");
      end
      if (est1_valid === 1'b1 && expect_kind[cycle] == 1) begin
        checked = checked + 1;
        if (est1_data !== expect_data[cycle]) report("est1_data wrong");
        if (est1_weight !== expect_weight[cycle]) report("est1_weight wrong");
        if (est1_tag !== expect_tag[cycle]) report("est1_tag wrong");
        if (est1_half !== expect_half[cycle]) report("est1_half wrong");
      end
      if (est2_valid === 1'b1 && (expect_kind[cycle] == 2 || expect_kind[cycle] == 3)) begin
        checked = checked + 1;
        if (est2_data !== expect_data[cycle]) report("est2_data wrong");
        if (est2_weight !== expect_weight[cycle][4:0]) report("est2_weight wrong");
        if (est2_tag !== expect_tag[cycle]) report("est2_tag wrong");
        if (est2_half !== expect_half[cycle]) report("est2_half wrong");
        if (est2_patch !== (expect_kind[cycle] == 3)) report("est2_patch wrong");
      end
    end else begin
      if (est1_valid !== 1'b0 || est2_valid !== 1'b0) begin
        report("estimate during reset");
      end
    end
  end

  task random_windows;
    integer word;
    begin
      for (word = 0; word < 23; word = word + 1) begin
        p1_window[word*32 +: 32] = $urandom;
        p2_noisy[word*32 +: 32] = $urandom;
        p2_pilot[word*32 +: 32] = $urandom;
      end
    end
  endtask

  // Runs the jobs of one file, then resets with the last jobs still in flight
  task run_case(input [8*40-1:0] file);
    integer jobs;
    integer job;
    integer base;
    integer boundary;
    reg [2:0] valid;
    reg [31:0] scramble;
    begin
      $readmemh(file, vectors);
      lambda = vectors[0][7:0];
      noise_table = vectors[1][895:0];
      gain_table = vectors[2][511:0];
      jobs = vectors[3][31:0];

      @(negedge clk);
      rst = 1'b1;
      for (index = cycle; index < CYCLES; index = index + 1) begin
        expect_kind[index] = 0;
      end
      repeat (3) @(negedge clk);
      rst = 1'b0;

      for (job = 0; job < jobs; job = job + 1) begin
        base = 4 + job * JOB_WORDS;
        while (phase != 5'd31) @(negedge clk);
        valid = vectors[base][2:0];
        job_p1_valid = valid[0];
        job_p2a_valid = valid[1];
        job_p2b_valid = valid[2];
        job_tag = vectors[base][18:3];
        @(posedge clk);
        #0.1;
        boundary = cycle;
        p1_window = vectors[base + 1][639:0];
        p2_noisy = vectors[base + 2][719:0];
        p2_pilot = vectors[base + 3][719:0];
        job_p1_valid = 1'b0;
        job_p2a_valid = 1'b0;
        job_p2b_valid = 1'b0;
        scramble = $urandom;
        job_tag = scramble[15:0];
        if (valid[0]) expect_estimate(boundary, 1, vectors[base + 4], vectors[base][18:3]);
        if (valid[1]) expect_estimate(boundary, 2, vectors[base + 5], vectors[base][18:3]);
        if (valid[2]) expect_estimate(boundary, 3, vectors[base + 6], vectors[base][18:3]);
        jobs_run = jobs_run + (valid != 3'b000 ? 1 : 0);

        // The core must not read the windows after cycle 23
        while (phase != 5'd24) @(negedge clk);
        random_windows();
      end

      // Reset arrives before the last job's patch B leaves the core
      repeat (30) @(negedge clk);
    end
  endtask

  initial begin
    for (index = 0; index < CYCLES; index = index + 1) begin
      expect_kind[index] = 0;
    end
    run_case("tests/cases/core_random.txt");
    run_case("tests/cases/core_structured.txt");
    run_case("tests/cases/core_extremes.txt");
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    $display("FIGURE cycles %0d", cycle);
    $display("jobs %0d, estimate rows checked %0d, errors %0d", jobs_run, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CYCLES);
    $display("watchdog: no end after %0d cycles", CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
