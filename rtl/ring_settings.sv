// Register ring, clk side

module ring_settings (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_end,
  input  logic        request_sync,
  input  logic        ring_reset_sync,
  input  logic [3:0]  shadow_control,
  input  logic [6:0]  shadow_ifbin,
  input  logic [15:0] shadow_init,
  input  logic [7:0]  shadow_gains,
  output logic        acknowledge,
  output logic [2:0]  status_flags,
  output logic [15:0] status_frequency,
  input  logic        offset_clamped_event,
  input  logic        fft_sat_event,
  input  logic        out_sat_event,
  input  logic [15:0] freq_readback,
  output logic        run,
  output logic        loop_enable,
  output logic        nco_enable,
  output logic [6:0]  ifbin,
  output logic [6:0]  ifbin_next,
  output logic [3:0]  pshift,
  output logic [3:0]  ishift,
  output logic        apply,
  output logic        load_init,
  output logic [15:0] init
);

  logic        request_seen;
  logic [1:0]  window_count;
  logic        window;
  logic        capture;
  logic        pending;
  logic        keep_init;
  logic [3:0]  hold_control;
  logic [6:0]  hold_ifbin;
  logic [15:0] hold_init;
  logic [7:0]  hold_gains;
  logic [2:0]  sticky;
  logic [2:0]  events;

  // Open a window after either reset
  always_ff @(posedge clk) begin
    if (rst || ring_reset_sync) begin
      window_count <= 2'd3;
    end else if (window_count != 2'd0) begin
      window_count <= window_count - 2'd1;
    end
  end

  assign window = ring_reset_sync || (window_count != 2'd0);

  // Detect a request
  // The reference follows the synchronized request in every cycle, and a change inside a window is dropped.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign capture = (request_sync != request_seen) && !window && !rst;

  // Toggle the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= !acknowledge;
    end
  end

  // Keep a pending initial load
  // Loads at the minimum spacing can capture twice before one frame boundary. The later load's settings win, but an
  // initial load of the earlier one still acts at that boundary unless the later load brings its own.
  assign keep_init = pending && !frame_end && hold_control[2] && !shadow_control[2];

  // Capture the shadow registers
  always_ff @(posedge clk) begin
    if (capture) begin
      hold_control <= {shadow_control[3], shadow_control[2] || keep_init, shadow_control[1:0]};
      hold_ifbin <= shadow_ifbin;
      hold_gains <= shadow_gains;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && !keep_init) begin
      hold_init <= shadow_init;
    end
  end

  // Apply at the frame boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= capture || (pending && !frame_end);
    end
  end

  assign apply = pending && frame_end;

  // Update the active settings
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b1;
      loop_enable <= 1'b1;
      nco_enable <= 1'b1;
      ifbin <= 7'd64;
      pshift <= 4'd4;
      ishift <= 4'd8;
    end else if (apply) begin
      run <= hold_control[0];
      loop_enable <= hold_control[1];
      nco_enable <= hold_control[3];
      ifbin <= hold_ifbin;
      pshift <= hold_gains[3:0];
      ishift <= hold_gains[7:4];
    end
  end

  // Present the new settings to the loop
  // load_init is gated with apply because the holding registers have no reset.
  assign ifbin_next = apply ? hold_ifbin : ifbin;
  assign load_init = apply && hold_control[2];
  assign init = hold_init;

  // Collect the sticky status bits
  // An event in the capture cycle is kept for the next load.
  assign events = {out_sat_event, fft_sat_event, offset_clamped_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else if (capture) begin
      sticky <= events;
    end else begin
      sticky <= sticky | events;
    end
  end

  // Capture the status
  // These registers have no reset, so that they change only at a capture and never while the ring side copies them,
  // even when a clk reset follows the capture.
  always_ff @(posedge clk) begin
    if (capture) begin
      status_flags <= sticky;
      status_frequency <= freq_readback;
    end
  end

endmodule
