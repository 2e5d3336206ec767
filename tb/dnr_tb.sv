// Self-checking testbench of dnr, driven by the reference model's case files
`timescale 1ns/1ps

module dnr_tb;

  localparam int DELAY = 15;
  localparam int INTERVAL = 16;
  localparam int REPORT_LIMIT = 10;
  localparam int WATCHDOG_SLACK = 1000;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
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

  // Run settings
  // +case takes one case or several joined by commas, which run back to
  // back in one run; each case starts with its own reset.
  string case_name;
  string case_dir = "tests/cases";
  string case_list[$];
  int    case_start[$];
  real   period_ns = 0.889;
  int    period_ps;
  int    low_ps;
  int    high_ps;
  int    end_cycle = 0;
  bit    loaded = 1'b0;

  // Stimulus rows, in file order
  int stimulus_cycle[$];
  bit stimulus_rst_n[$];
  bit stimulus_valid[$];
  bit stimulus_ctrl[$];
  int stimulus_data[$];

  // Expected outputs by cycle
  bit expect_valid[int];
  bit expect_ctrl[int];
  int expect_data[int];
  bit expect_err[int];
  int expect_x[int];
  int expect_y[int];
  int expected_pixels = 0;

  // Results
  int mismatches = 0;
  int data_mismatches = 0;
  int assertion_failures = 0;
  int setup_errors = 0;

  function automatic bit is_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (!(line[i] inside {" ", "\t", "\n", "\r"})) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic setup_error(string message);
    $display("SETUP ERROR: %s", message);
    setup_errors++;
  endtask

  // The closing row of each case but the last gives way to the reset row
  // of the next case, at the same cycle.
  task automatic read_stimulus(string path, int offset, bit last_case);
    int    file;
    int    fields;
    int    cycle, level, valid, ctrl, data;
    int    first_row;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot open %s", path));
      return;
    end

    first_row = stimulus_cycle.size();
    while ($fgets(line, file) > 0) begin
      if (line[0] == "#" || is_blank(line)) continue;
      fields = $sscanf(line, "%d %d %d %d %d", cycle, level, valid, ctrl, data);
      if (fields != 5) begin
        setup_error($sformatf("%s: cannot read line '%s'", path, line));
        continue;
      end
      if (stimulus_cycle.size() == first_row && (cycle != 0 || level != 0)) begin
        setup_error($sformatf("%s: the case does not start with a reset at cycle 0", path));
      end
      cycle += offset;
      if (stimulus_cycle.size() > 0 && cycle <= stimulus_cycle[$]) begin
        setup_error($sformatf("%s: cycle %0d out of order", path, cycle));
      end
      stimulus_cycle.push_back(cycle);
      stimulus_rst_n.push_back(level[0]);
      stimulus_valid.push_back(valid[0]);
      stimulus_ctrl.push_back(ctrl[0]);
      stimulus_data.push_back(data);
    end
    $fclose(file);

    if (stimulus_cycle.size() < first_row + 2) setup_error($sformatf("%s: no stimulus", path));
    if (setup_errors == 0) begin
      case_start.push_back(offset);
      end_cycle = stimulus_cycle[$];
      if (!last_case) begin
        void'(stimulus_cycle.pop_back());
        void'(stimulus_rst_n.pop_back());
        void'(stimulus_valid.pop_back());
        void'(stimulus_ctrl.pop_back());
        void'(stimulus_data.pop_back());
      end
    end
  endtask

  task automatic read_expected(string path, int offset, int case_end);
    int    file;
    int    fields;
    int    cycle, valid, ctrl, data, err, x, y;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, file) > 0) begin
      if (line[0] == "#" || is_blank(line)) continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d", cycle, valid, ctrl, data, err, x, y);
      if (fields != 7) begin
        setup_error($sformatf("%s: cannot read line '%s'", path, line));
        continue;
      end
      if (cycle < 0 || cycle + offset >= case_end) begin
        setup_error($sformatf("%s: expected output at cycle %0d lies outside the case", path, cycle));
        continue;
      end
      cycle += offset;
      if (expect_valid.exists(cycle)) begin
        setup_error($sformatf("%s: cycle %0d listed twice", path, cycle));
      end
      expect_valid[cycle] = valid[0];
      expect_ctrl[cycle] = ctrl[0];
      expect_data[cycle] = data;
      expect_err[cycle] = err[0];
      expect_x[cycle] = x;
      expect_y[cycle] = y;
      if (valid == 1 && ctrl == 0 && x >= 0) expected_pixels++;
    end
    $fclose(file);
  endtask

  task automatic finish_run(bit passed);
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic split_cases(string names);
    int from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i == from) setup_error($sformatf("empty case name in '%s'", names));
        else case_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  // Case and cycle within it, for reports
  function automatic string case_at(int cycle);
    int index = 0;
    for (int i = 0; i < case_start.size(); i++) begin
      if (cycle >= case_start[i]) index = i;
    end
    if (case_list.size() < 2) return $sformatf("cycle %0d", cycle);
    return $sformatf("case %s cycle %0d", case_list[index], cycle - case_start[index]);
  endfunction

  // Settings and case files
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      setup_error("no +case=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2) setup_error($sformatf("unusable period %f ns", period_ns));
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;

    if (setup_errors == 0) begin
      split_cases(case_name);
      foreach (case_list[index]) begin
        if (setup_errors != 0) break;
        read_stimulus({case_dir, "/", case_list[index], ".in"}, end_cycle, index == case_list.size() - 1);
        if (setup_errors == 0) read_expected({case_dir, "/", case_list[index], ".out"}, case_start[index], end_cycle);
      end
    end

    if (setup_errors == 0) begin
      foreach (expect_valid[cycle]) begin
        if (cycle < 0 || cycle >= end_cycle) begin
          setup_error($sformatf("expected output at cycle %0d lies outside the run", cycle));
        end
      end
      if (!(0 inside {stimulus_rst_n})) setup_error("the case never resets the block");
    end

    if (setup_errors != 0) begin
      finish_run(1'b0);
    end else begin
      $display("case %s: %0d cycles, %0d stimulus rows, %0d expected rows, period %0d ps",
               case_name, end_cycle, stimulus_cycle.size() - 1, expect_valid.size(), period_ps);
      loaded = 1'b1;
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(real'(end_cycle + WATCHDOG_SLACK) * period_ps / 1000.0);
    $display("watchdog: run did not end by cycle %0d", end_cycle + WATCHDOG_SLACK);
    finish_run(1'b0);
  end

  // Input history for the interface assertions, indexed by cycle mod 16
  bit history_valid[16];
  bit history_ctrl[16];
  int history_data[16];

  // Reset windows
  // Outputs are undefined until the first reset has acted, at edge a + 3 for
  // the first edge a that samples rst_n low, so nothing is judged before that.
  bit last_rst_n = 1'b1;
  int judge_from = -1;
  int quiet_from = -1;
  int quiet_until = -1;
  int last_out_pixel = -1;

  // Latency and interval bookkeeping
  int in_frame = 0;
  int in_width = 0;
  int in_pixels = 0;
  bit in_frame_packet = 1'b0;
  int in_payload = 0;
  int last_in_pixel = -1;
  int gap_min = 0;
  int gap_max = 0;
  int out_frame = 0;
  int frame_width[int];
  int pixel_drive_cycle[longint];
  int latency_cycles[$];
  int latency_width[$];
  int latency_missing = 0;

  function automatic longint place_key(int frame, int x, int y);
    return (longint'(frame) << 24) | (longint'(y) << 12) | longint'(x);
  endfunction

  function automatic bit is_frame_header(bit ctrl, logic [9:0] data);
    return ctrl && data[9] === 1'b1 && data[2:0] === 3'd1;
  endfunction

  task automatic note_drive(int cycle, bit valid, bit ctrl, logic [9:0] data);
    history_valid[cycle & 15] = valid;
    history_ctrl[cycle & 15] = ctrl;
    history_data[cycle & 15] = int'(data);
    if (!valid) return;

    if (is_frame_header(ctrl, data)) begin
      in_frame++;
      in_frame_packet = 1'b1;
      in_payload = 0;
      in_width = 0;
      in_pixels = 0;
      last_in_pixel = -1;
    end else if (ctrl && data[9]) begin
      in_frame_packet = 1'b0;
    end else if (ctrl) begin
      if (in_frame_packet && in_payload == 0) begin
        in_width = int'(data[8:0]);
        frame_width[in_frame] = in_width;
      end
      in_payload++;
    end else begin
      in_frame_packet = 1'b0;
      if (in_width > 0) begin
        pixel_drive_cycle[place_key(in_frame, in_pixels % in_width, in_pixels / in_width)] = cycle;
        in_pixels++;
      end
      if (last_in_pixel >= 0) begin
        if (gap_max == 0 || cycle - last_in_pixel < gap_min) gap_min = cycle - last_in_pixel;
        if (cycle - last_in_pixel > gap_max) gap_max = cycle - last_in_pixel;
      end
      last_in_pixel = cycle;
    end
  endtask

  task automatic note_reset(int cycle, bit level);
    if (!level && last_rst_n) begin
      if (judge_from < 0) judge_from = cycle + 3;
      quiet_from = cycle + 3;
      quiet_until = end_cycle;
    end
    if (level && !last_rst_n) quiet_until = cycle + DELAY + 1;
    last_rst_n = level;
  endtask

  task automatic assertion_failed(int cycle, string message);
    assertion_failures++;
    if (assertion_failures <= REPORT_LIMIT) $display("ASSERTION %s: %s", case_at(cycle), message);
  endtask

  // Rules of the interface that hold without the model
  task automatic check_interface(int cycle);
    int  source;
    bit  pixel_out;
    source = (cycle - DELAY) & 15;

    assert (!$isunknown({out_valid, out_err}))
      else assertion_failed(cycle, "out_valid or out_err unknown");

    assert (out_valid !== 1'b1 || !$isunknown({out_ctrl, out_data}))
      else assertion_failed(cycle, "out_ctrl or out_data unknown while out_valid");

    assert (!(cycle >= quiet_from && cycle <= quiet_until) || (out_valid === 1'b0 && out_err === 1'b0))
      else assertion_failed(cycle, "output during or just after reset");

    assert (!(out_valid === 1'b1 && out_ctrl === 1'b1) ||
            (cycle >= DELAY && history_valid[source] && history_ctrl[source] &&
             history_data[source] == int'(out_data)))
      else assertion_failed(cycle, $sformatf("packet word %0d was not driven at cycle %0d",
                                             out_data, cycle - DELAY));

    assert (out_err !== 1'b1 || (cycle >= DELAY && history_valid[source]))
      else assertion_failed(cycle, $sformatf("out_err with no word at cycle %0d", cycle - DELAY));

    pixel_out = out_valid === 1'b1 && out_ctrl === 1'b0;
    assert (!pixel_out || last_out_pixel < 0 || cycle - last_out_pixel >= INTERVAL)
      else assertion_failed(cycle, $sformatf("output pixel %0d cycles after the previous one",
                                             cycle - last_out_pixel));
    if (pixel_out) last_out_pixel = cycle;
    if (out_valid === 1'b1 && is_frame_header(out_ctrl, out_data)) last_out_pixel = -1;
  endtask

  function automatic string place_text(int cycle);
    if (!expect_valid.exists(cycle) || expect_x[cycle] < 0) return "";
    return $sformatf(" (pixel %0d, %0d)", expect_x[cycle], expect_y[cycle]);
  endfunction

  // Comparison with the model
  task automatic check_expected(int cycle);
    bit valid = 1'b0;
    bit ctrl = 1'b0;
    int data = 0;
    bit err = 1'b0;
    bit wrong;

    if (expect_valid.exists(cycle)) begin
      valid = expect_valid[cycle];
      ctrl = expect_ctrl[cycle];
      data = expect_data[cycle];
      err = expect_err[cycle];
    end

    wrong = out_valid !== valid || out_err !== err;
    if (valid) wrong = wrong || out_ctrl !== ctrl || out_data !== data[9:0];
    if (!wrong) return;

    mismatches++;
    if (out_valid === valid && out_err === err && out_ctrl === ctrl) data_mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH %s%s: expected valid %0d ctrl %0d data %0d err %0d, got valid %b ctrl %b data %0d err %b",
               case_at(cycle), place_text(cycle), valid, ctrl, data, err, out_valid, out_ctrl, out_data, out_err);
    end
  endtask

  task automatic note_output(int cycle);
    longint key;
    if (out_valid !== 1'b1) return;

    if (is_frame_header(out_ctrl, out_data)) out_frame++;
    if (out_ctrl !== 1'b0 || !expect_valid.exists(cycle) || expect_x[cycle] < 0) return;

    key = place_key(out_frame, expect_x[cycle], expect_y[cycle]);
    if (!pixel_drive_cycle.exists(key) || !frame_width.exists(out_frame)) begin
      latency_missing++;
      return;
    end
    latency_cycles.push_back(cycle - DELAY - pixel_drive_cycle[key]);
    latency_width.push_back(frame_width[out_frame]);
  endtask

  // Figures of the workload
  function automatic bit report_figures();
    bit  agreed = 1'b1;
    real lowest = 0.0;
    real highest = 0.0;
    real value;

    if (gap_max == 0 || gap_min != gap_max) begin
      $display("pixels were not driven at one interval (gaps %0d to %0d cycles)", gap_min, gap_max);
      return 1'b0;
    end
    if (mismatches == 0 && assertion_failures == 0) begin
      $display("FIGURE pixel_interval_cycles %0d", gap_max);
    end

    if (latency_missing != 0 || latency_cycles.size() != expected_pixels || expected_pixels == 0) begin
      $display("latency: %0d of %0d output pixels measured, %0d without a driven pixel",
               latency_cycles.size(), expected_pixels, latency_missing);
      return 1'b0;
    end
    foreach (latency_cycles[i]) begin
      value = real'(latency_cycles[i]) / (latency_width[i] * gap_max);
      if (i == 0 || value < lowest) lowest = value;
      if (i == 0 || value > highest) highest = value;
      if (latency_cycles[i] % (latency_width[i] * gap_max) != 0) agreed = 1'b0;
    end
    if (!agreed || lowest != highest) begin
      $display("latency_lines spread %f to %f over %0d pixels", lowest, highest, latency_cycles.size());
      return 1'b0;
    end
    $display("FIGURE latency_lines %0d", $rtoi(lowest));
    return 1'b1;
  endfunction

  // Cycle loop
  // Idle cycles carry random in_ctrl and in_data, which the block must ignore.
  initial begin
    int row;
    bit figures_ok;

    wait (loaded);
    row = 0;
    figures_ok = 1'b1;
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      if (row < stimulus_cycle.size() && stimulus_cycle[row] == cycle) begin
        rst_n = stimulus_rst_n[row];
        in_valid = stimulus_valid[row];
        in_ctrl = stimulus_valid[row] ? stimulus_ctrl[row] : 1'($urandom);
        in_data = stimulus_valid[row] ? stimulus_data[row][9:0] : 10'($urandom);
        row++;
      end else begin
        in_valid = 1'b0;
        in_ctrl = 1'($urandom);
        in_data = 10'($urandom);
      end
      #(low_ps / 1000.0);

      // Outputs are sampled here, in the same process and just before the
      // clock rises, so no ordering against the design's edge processes matters.
      note_drive(cycle, in_valid, in_ctrl, in_data);
      note_reset(cycle, rst_n);
      if (judge_from >= 0 && cycle >= judge_from) begin
        check_expected(cycle);
        check_interface(cycle);
        note_output(cycle);
      end

      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end

    $display("%0d mismatches (%0d in out_data alone), %0d assertion failures",
             mismatches, data_mismatches, assertion_failures);
    if (case_name == "workload") figures_ok = report_figures();
    finish_run(mismatches == 0 && assertion_failures == 0 && figures_ok);
  end

endmodule
