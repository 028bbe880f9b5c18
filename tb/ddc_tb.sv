// Claytonia-DDC top-level testbench

module ddc_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_CLK_LINES = 32768;
  localparam int MAX_RING_LINES = 8192;
  localparam int MAX_ORIGINS = 60;
  localparam int REPORT_LIMIT = 40;
  localparam int PROGRESS_LINES = 1000;
  localparam longint CLK_FIRST_PS = 1000;
  localparam longint NOMINAL_PERIOD_PS = 889;
  localparam longint RING_FIRST_PS = 2700;
  localparam longint RING_PERIOD_PS = 5000;
  localparam longint CLK_DRIVE_PS = 600;
  localparam longint CLK_SAMPLE_PS = 400;
  localparam longint RING_DRIVE_PS = 2500;
  localparam longint RING_SAMPLE_PS = 2000;

  // DUT ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic [15:0] cr_err = '0;
  logic        cr_err_valid = 1'b0;
  logic [9:0]  bb_i;
  logic [9:0]  bb_q;
  logic        bb_valid;
  logic        bb_marker;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_din = '0;
  logic        ring_shift = 1'b0;
  logic        ring_load = 1'b0;
  logic [7:0]  ring_dout;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  claytonia_ddc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .cr_err       (cr_err),
    .cr_err_valid (cr_err_valid),
    .bb_i         (bb_i),
    .bb_q         (bb_q),
    .bb_valid     (bb_valid),
    .bb_marker    (bb_marker),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_din     (ring_din),
    .ring_shift   (ring_shift),
    .ring_load    (ring_load),
    .ring_dout    (ring_dout),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Case data
  logic [51:0] stim_clk [MAX_CLK_LINES];
  logic [23:0] exp_clk [MAX_CLK_LINES];
  logic [23:0] alt_clk [MAX_CLK_LINES];
  logic [11:0] stim_ring [MAX_RING_LINES];
  logic [11:0] exp_ring [MAX_RING_LINES];
  logic [31:0] info [MAX_ORIGINS + 4];

  string  case_name = "";
  string  cases_root = "tests/cases/";
  string  folder = "";
  real    period_ns = 0.0;
  longint clk_period_ps = NOMINAL_PERIOD_PS;
  int     n_clk = 0;
  int     n_ring = 0;
  bit     latency_run = 1'b0;
  bit     throughput_run = 1'b0;
  bit     setup_done = 1'b0;
  longint end_ps = 0;

  // Results
  int     clk_checked = 0;
  int     ring_checked = 0;
  int     clk_errors = 0;
  int     ring_errors = 0;
  int     first_marker = -1;
  int     last_marker = -1;
  longint valid_samples = 0;
  longint samples_at_last_marker = 0;
  int     n_origins = 0;
  int     origin [MAX_ORIGINS];
  int     latency [MAX_ORIGINS];
  int     segment = 0;

  // Clocks
  // clk starts once the case set has given its period.
  initial begin
    wait (setup_done);
    wait_until(CLK_FIRST_PS);
    forever begin
      clk = 1'b1;
      #(clk_period_ps / 2);
      clk = 1'b0;
      #(clk_period_ps - clk_period_ps / 2);
    end
  end

  initial begin
    #(RING_FIRST_PS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2);
    end
  end

  function automatic longint clk_edge_ps(int k);
    return CLK_FIRST_PS + clk_period_ps * k;
  endfunction

  function automatic longint ring_edge_ps(int j);
    return RING_FIRST_PS + RING_PERIOD_PS * j;
  endfunction

  task automatic wait_until(longint target_ps);
    if (target_ps > $time) begin
      #(target_ps - $time);
    end
  endtask

  // Stop this process too, because $finish only ends the time step
  task automatic abort(string reason);
    $display("ddc_tb: %s", reason);
    $display("BENCH FAIL");
    $finish;
    forever #(RING_PERIOD_PS);
  endtask

  function automatic string case_file(string file_name);
    return {folder, "/", file_name};
  endfunction

  task automatic require_file(string file_name);
    int handle;
    handle = $fopen(case_file(file_name), "r");
    if (handle == 0) begin
      abort({"cannot read ", case_file(file_name)});
    end
    $fclose(handle);
  endtask

  function automatic bit is_decimal(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read the period of a case set from the one line of period_ps.txt that is not a comment
  task automatic read_set_period(output longint set_period_ps);
    string path;
    string line;
    string word;
    string rest;
    int handle;
    int number;
    set_period_ps = 0;
    path = {cases_root, "period_ps.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort({"cannot read ", path});
    end
    number = 0;
    while ($fgets(line, handle) != 0) begin
      number++;
      word = "";
      rest = "";
      void'($sscanf(line, "%s%s", word, rest));
      if (word == "" || word.substr(0, 1) == "//") continue;
      if (rest != "" || !is_decimal(word) || word.atoi() <= 0 || set_period_ps != 0) begin
        abort($sformatf("line %0d of %s is not the one period in ps", number, path));
      end
      set_period_ps = word.atoi();
    end
    $fclose(handle);
    if (set_period_ps == 0) begin
      abort({"no period in ", path});
    end
  endtask

  // Choose the clk period and the case set
  // A set at another period than the nominal one sits in period_<ps>ps/ below the default root, and +cases names
  // any root.
  task automatic choose_period();
    bit given;
    longint given_ps;
    longint set_period_ps;
    given = $value$plusargs("period_ns=%f", period_ns);
    given_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (given && given_ps <= 0) begin
      abort($sformatf("+period_ns=%f is not a clk period", period_ns));
    end
    if ($value$plusargs("cases=%s", cases_root)) begin
      if (cases_root.len() == 0) begin
        abort("+cases names no folder");
      end
      if (cases_root.substr(cases_root.len() - 1, cases_root.len() - 1) != "/") begin
        cases_root = {cases_root, "/"};
      end
    end else if (given && given_ps != NOMINAL_PERIOD_PS) begin
      cases_root = {cases_root, $sformatf("period_%0dps/", given_ps)};
    end
    read_set_period(set_period_ps);
    if (given && given_ps != set_period_ps) begin
      abort($sformatf("+period_ns=%0.4f gives a clk period of %0d ps, but the cases in %s are timed for %0d ps",
                      period_ns, given_ps, cases_root, set_period_ps));
    end
    clk_period_ps = set_period_ps;

    // Keep the drive after the previous edge and the sample before the next one
    if (clk_period_ps <= CLK_DRIVE_PS || clk_period_ps <= CLK_SAMPLE_PS) begin
      abort($sformatf("a clk period of %0d ps leaves no room to drive %0d ps before and sample %0d ps after an edge",
                      clk_period_ps, CLK_DRIVE_PS, CLK_SAMPLE_PS));
    end
  endtask

  // Read the case
  task automatic read_case();
    if (!$value$plusargs("case=%s", case_name)) begin
      abort("no +case=<name> given");
    end
    choose_period();
    folder = {cases_root, case_name};
    $display("ddc_tb: case %s from %s, clk period %0d ps, ring_clk period %0d ps", case_name, cases_root,
             clk_period_ps, RING_PERIOD_PS);

    foreach (info[i]) info[i] = '0;
    require_file("info.hex");
    $readmemh(case_file("info.hex"), info);
    n_clk = info[0];
    n_ring = info[1];
    latency_run = info[2][0];
    throughput_run = info[2][1];
    if (n_clk < 1 || n_clk > MAX_CLK_LINES || n_ring < 1 || n_ring > MAX_RING_LINES) begin
      abort($sformatf("case size %0d clk and %0d ring lines is out of range", n_clk, n_ring));
    end

    // Fill expected lines with care set, so that a short file fails
    foreach (stim_clk[i]) stim_clk[i] = '0;
    foreach (exp_clk[i]) exp_clk[i] = '1;
    foreach (alt_clk[i]) alt_clk[i] = '1;
    foreach (stim_ring[i]) stim_ring[i] = '0;
    foreach (exp_ring[i]) exp_ring[i] = '1;
    require_file("stim_clk.hex");
    require_file("exp_clk.hex");
    require_file("stim_ring.hex");
    require_file("exp_ring.hex");
    $readmemh(case_file("stim_clk.hex"), stim_clk, 0, n_clk - 1);
    $readmemh(case_file("exp_clk.hex"), exp_clk, 0, n_clk - 1);
    $readmemh(case_file("stim_ring.hex"), stim_ring, 0, n_ring - 1);
    $readmemh(case_file("exp_ring.hex"), exp_ring, 0, n_ring - 1);

    // Latency origins, one a line from line 3
    if (latency_run) begin
      require_file("alt_clk.hex");
      $readmemh(case_file("alt_clk.hex"), alt_clk, 0, n_clk - 1);
      for (int i = 0; i < MAX_ORIGINS; i++) begin
        if (info[3 + i] == 0 || info[3 + i] >= n_clk) break;
        if (i > 0 && info[3 + i] <= info[2 + i]) break;
        origin[i] = info[3 + i];
        latency[i] = -1;
        n_origins = i + 1;
      end
      if (n_origins == 0) begin
        abort("latency run without a measured error word");
      end
    end

    end_ps = clk_edge_ps(n_clk - 1) + CLK_SAMPLE_PS;
    if (ring_edge_ps(n_ring - 1) + RING_SAMPLE_PS > end_ps) begin
      end_ps = ring_edge_ps(n_ring - 1) + RING_SAMPLE_PS;
    end
    $display("ddc_tb: %0d clk lines, %0d ring lines, %0d measured error words", n_clk, n_ring, n_origins);
    if (throughput_run) begin
      $display("ddc_tb: throughput run");
    end
  endtask

  // Drive inputs
  task automatic drive_clk_lines();
    for (int k = 0; k < n_clk; k++) begin
      wait_until(clk_edge_ps(k) - CLK_DRIVE_PS);
      rst_n = stim_clk[k][49];
      cr_err_valid = stim_clk[k][48];
      cr_err = stim_clk[k][47:32];
      adc_data = stim_clk[k][31:0];
    end
  endtask

  task automatic drive_ring_lines();
    for (int j = 0; j < n_ring; j++) begin
      wait_until(ring_edge_ps(j) - RING_DRIVE_PS);
      ring_rst_n = stim_ring[j][10];
      ring_load = stim_ring[j][9];
      ring_shift = stim_ring[j][8];
      ring_din = stim_ring[j][7:0];
    end
  endtask

  // Compare outputs
  task automatic measure_latency(int k, logic [21:0] actual);
    while (segment + 1 < n_origins && k >= origin[segment + 1]) begin
      segment++;
    end
    if (k >= origin[segment] && latency[segment] < 0 && alt_clk[k][22] === 1'b1 && actual !== alt_clk[k][21:0]) begin
      latency[segment] = k - origin[segment];
      $display("ddc_tb: error word at clk line %0d changes the output after %0d cycles", origin[segment],
               latency[segment]);
    end
  endtask

  task automatic count_samples(int k);
    if (bb_valid === 1'b1 && bb_marker === 1'b1) begin
      if (first_marker < 0) begin
        first_marker = k;
        valid_samples = 0;
      end
      last_marker = k;
      samples_at_last_marker = valid_samples;
    end
    if (first_marker >= 0 && bb_valid === 1'b1) begin
      valid_samples++;
    end
  endtask

  task automatic check_clk_lines();
    logic [23:0] expected;
    logic [21:0] actual;
    for (int k = 0; k < n_clk; k++) begin
      wait_until(clk_edge_ps(k) + CLK_SAMPLE_PS);
      expected = exp_clk[k];
      actual = {bb_valid, bb_marker, bb_i, bb_q};
      if (expected[22] !== 1'b0) begin
        clk_checked++;
        if (actual !== expected[21:0]) begin
          clk_errors++;
          if (clk_errors <= REPORT_LIMIT) begin
            $display("MISMATCH clk line %0d: expected valid %b marker %b i %0d q %0d, got valid %b marker %b i %0d q %0d",
                     k, expected[21], expected[20], $signed(expected[19:10]), $signed(expected[9:0]),
                     bb_valid, bb_marker, $signed(bb_i), $signed(bb_q));
          end
          if (clk_errors == REPORT_LIMIT) begin
            $display("ddc_tb: further clk mismatches are counted only");
          end
        end
      end
      count_samples(k);
      if (latency_run) begin
        measure_latency(k, actual);
      end
      if ((k + 1) % PROGRESS_LINES == 0) begin
        $display("ddc_tb: clk line %0d of %0d, %0d clk and %0d ring mismatches", k + 1, n_clk, clk_errors,
                 ring_errors);
      end
    end
  endtask

  task automatic check_ring_lines();
    logic [11:0] expected;
    for (int j = 0; j < n_ring; j++) begin
      wait_until(ring_edge_ps(j) + RING_SAMPLE_PS);
      expected = exp_ring[j];
      if (expected[8] !== 1'b0) begin
        ring_checked++;
        if (ring_dout !== expected[7:0]) begin
          ring_errors++;
          if (ring_errors <= REPORT_LIMIT) begin
            $display("MISMATCH ring line %0d: expected ring_dout %02h, got %02h", j, expected[7:0], ring_dout);
          end
          if (ring_errors == REPORT_LIMIT) begin
            $display("ddc_tb: further ring mismatches are counted only");
          end
        end
      end
    end
  endtask

  // Figures and verdict
  task automatic report();
    bit failed;
    int worst;
    failed = (clk_errors != 0 || ring_errors != 0);
    $display("ddc_tb: checked %0d clk lines and %0d ring lines, %0d clk and %0d ring mismatches", clk_checked,
             ring_checked, clk_errors, ring_errors);
    if (clk_checked == 0 || ring_checked == 0) begin
      $display("ddc_tb: the case leaves a clock domain unchecked");
      failed = 1'b1;
    end
    $display("FIGURE cycles %0d", n_clk);

    if (throughput_run) begin
      if (last_marker <= first_marker) begin
        $display("ddc_tb: fewer than two output markers, no throughput figure");
        failed = 1'b1;
      end else begin
        $display("FIGURE out_samples_per_cycle %0.4f",
                 real'(samples_at_last_marker) / real'(last_marker - first_marker));
        $display("FIGURE steady_start_ns %0.3f", real'(clk_edge_ps(first_marker)) / 1000.0);
        $display("FIGURE steady_end_ns %0.3f", real'(clk_edge_ps(last_marker)) / 1000.0);
      end
    end

    if (latency_run) begin
      worst = -1;
      for (int i = 0; i < n_origins; i++) begin
        if (latency[i] < 0) begin
          $display("ddc_tb: error word at clk line %0d never changed the output", origin[i]);
          failed = 1'b1;
        end else if (latency[i] > worst) begin
          worst = latency[i];
        end
      end
      if (worst >= 0) begin
        $display("FIGURE loop_latency_cycles %0d", worst);
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  endtask

  // Run
  // Separate processes rather than fork-join, which Verilator mis-compiles when it splits functions
  bit clk_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    read_case();
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    drive_clk_lines();
  end

  initial begin
    wait (setup_done);
    drive_ring_lines();
  end

  initial begin
    wait (setup_done);
    check_ring_lines();
    ring_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    check_clk_lines();
    clk_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    wait (clk_done && ring_done);
    report();
    $finish;
  end

  // Watchdog
  initial begin
    wait (setup_done);
    wait_until(end_ps + 100000);
    abort("watchdog: the run did not end in time");
  end

endmodule
