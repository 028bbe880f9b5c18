// Scan shift testbench of claytonia_ddc
`timescale 1ps/1ps
module scan_shift_tb;
  parameter CYCLES = 1442;
  parameter PERIOD = 10000;
  parameter RING_DELAY = 2500;
  parameter SCAN_EN_MARGIN = PERIOD / 2;

  reg clk;
  reg ring_clk;
  reg scan_en;
  reg [11:0] scan_in;
  wire [11:0] scan_out;
  reg [11:0] stimulus [0:CYCLES - 1];
  reg [8 * 512 - 1:0] stimulus_file;
  reg [8 * 512 - 1:0] response_file;
  reg [8 * 8 - 1:0] scan_en_fault;
  integer response;
  integer cycle;

  claytonia_ddc dut (
    .clk(clk),
    .rst_n(1'b1),
    .adc_data(32'd0),
    .cr_err(16'd0),
    .cr_err_valid(1'b0),
    .bb_i(),
    .bb_q(),
    .bb_valid(),
    .bb_marker(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_din(8'd0),
    .ring_shift(1'b0),
    .ring_load(1'b0),
    .ring_dout(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock rises a quarter period into each shift cycle
  // One lead-in period without clock edges comes first, in which scan_en settles.
  initial begin
    clk = 1'b0;
    #(PERIOD + PERIOD / 4);
    repeat (CYCLES) begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Ring clock lags by RING_DELAY
  initial begin
    ring_clk = 1'b0;
    #(PERIOD + PERIOD / 4 + RING_DELAY);
    repeat (CYCLES) begin
      ring_clk = 1'b1;
      #(PERIOD / 2);
      ring_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Shift in one bit a chain each cycle, strobe the outputs near the cycle's end
  // +scan_en_fault=early drops scan_en at the start of the last shift cycle and +scan_en_fault=late raises it at the
  // start of the second, to show that the protocol check fails.
  initial begin
    scan_en_fault = "";
    if ($value$plusargs("scan_en_fault=%s", scan_en_fault) && scan_en_fault != "early" && scan_en_fault != "late") begin
      $display("scan_shift_tb: +scan_en_fault= takes early or late");
      $finish;
    end
    scan_en = scan_en_fault != "late";
    scan_in = 12'd0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift_tb: +stimulus= and +response= are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    #PERIOD;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if (scan_en_fault == "early" && cycle == CYCLES - 1)
        scan_en = 1'b0;
      if (scan_en_fault == "late" && cycle == 1)
        scan_en = 1'b1;
      scan_in = stimulus[cycle];
      #(PERIOD - PERIOD / 20);
      $fdisplay(response, "%b", scan_out);
      #(PERIOD / 20);
      if ((cycle + 1) % 250 == 0)
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, CYCLES);
    end
    $fclose(response);

    // Leave shift after an idle cycle
    // The idle cycle keeps the fall clear of the ring clock's last edge at any RING_DELAY up to 7 ns.
    #PERIOD;
    scan_en = 1'b0;
    #PERIOD;
    scan_en_report;
    $display("scan_shift_tb: done after %0d cycles", CYCLES);
    $finish;
  end

  // Check the scan_en protocol on the stimulus
  // The bench only shifts, so every rising edge of either clock is a shift edge. scan_en must be 1 and steady for
  // SCAN_EN_MARGIN before each one and must not change within SCAN_EN_MARGIN after it. The scan_shift constraints drop
  // the hold check of scan_en on that condition.
  time scan_en_changed;
  time scan_en_set;
  time scan_en_cleared;
  time first_edge;
  time last_edge;
  reg [8 * 8 - 1:0] last_clock;
  integer clk_edges;
  integer ring_edges;

  initial begin
    scan_en_changed = 0;
    scan_en_cleared = 0;
    clk_edges = 0;
    ring_edges = 0;
  end

  task scan_en_violation;
    input [8 * 96 - 1:0] what;
    begin
      $display("scan_shift_tb: FAIL  scan_en_protocol: %0s", what);
      $fatal(1, "scan_en_protocol");
    end
  endtask

  task shift_edge;
    input [8 * 8 - 1:0] name;
    reg [8 * 96 - 1:0] what;
    begin
      if (scan_en !== 1'b1) begin
        $sformat(what, "scan_en is %b at the %0s shift edge at %0d ps", scan_en, name, $time);
        scan_en_violation(what);
      end
      if ($time - scan_en_changed < SCAN_EN_MARGIN) begin
        $sformat(what, "scan_en set %0d ps before the %0s shift edge at %0d ps, under %0d ps",
          $time - scan_en_changed, name, $time, SCAN_EN_MARGIN);
        scan_en_violation(what);
      end
      if (clk_edges + ring_edges == 0) begin
        first_edge = $time;
        scan_en_set = scan_en_changed;
      end
      last_edge = $time;
      last_clock = name;
    end
  endtask

  always @(posedge clk) begin
    shift_edge("clk");
    clk_edges = clk_edges + 1;
  end

  always @(posedge ring_clk) begin
    shift_edge("ring_clk");
    ring_edges = ring_edges + 1;
  end

  always @(scan_en) begin : scan_en_change
    reg [8 * 96 - 1:0] what;
    if (clk_edges + ring_edges > 0 && $time - last_edge < SCAN_EN_MARGIN) begin
      $sformat(what, "scan_en went to %b %0d ps after the %0s shift edge at %0d ps, under %0d ps",
        scan_en, $time - last_edge, last_clock, last_edge, SCAN_EN_MARGIN);
      scan_en_violation(what);
    end
    if (clk_edges + ring_edges > 0 && scan_en_cleared == 0)
      scan_en_cleared = $time;
    scan_en_changed = $time;
  end

  // Report the protocol at the end
  task scan_en_report;
    begin
      if (clk_edges + ring_edges == 0)
        scan_en_violation("no shift edge seen");
      else if (scan_en_cleared == 0)
        scan_en_violation("scan_en never left shift");
      else
        $display("scan_shift_tb: scan_en_protocol held over %0d clk and %0d ring_clk edges, ", clk_edges, ring_edges,
          "set %0d ps before the first, cleared %0d ps after the last", first_edge - scan_en_set,
          scan_en_cleared - last_edge);
    end
  endtask
endmodule
