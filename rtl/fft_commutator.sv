// FFT delay commutator

module fft_commutator #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 16,
  parameter int LANE_BIT = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [4:0]            in_time,
  input  logic [3:0][WIDTH-1:0] in_re,
  input  logic [3:0][WIDTH-1:0] in_im,
  input  logic [3:0]            in_flag,
  output logic                  out_valid,
  output logic [4:0]            out_time,
  output logic [3:0][WIDTH-1:0] out_re,
  output logic [3:0][WIDTH-1:0] out_im,
  output logic [3:0]            out_flag
);

  localparam int STEP = $clog2(DEPTH);
  localparam int PARTNER = 1 << LANE_BIT;
  localparam int WORD = 2 * WIDTH + 1;
  localparam logic [5:0] LAST = 6'(32 + DEPTH - 1);

  logic [3:0][WORD-1:0] in_word;
  logic [3:0][WORD-1:0] out_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    assign in_word[lane] = {in_flag[lane], in_re[lane], in_im[lane]};
    assign {out_flag[lane], out_re[lane], out_im[lane]} = out_word[lane];
  end

  logic       start;
  logic       busy;
  logic       active;
  logic       exchange;
  logic [5:0] count;
  logic [5:0] elapsed;

  // count cycles from the block's first word until the last leaves
  assign start = in_valid && in_time == 5'd0;
  assign active = start || busy;
  assign elapsed = start ? 6'd0 : count;
  assign exchange = elapsed[STEP];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && count == LAST) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      count <= elapsed + 6'd1;
    end
  end

  assign out_valid = active && elapsed >= 6'(DEPTH);
  assign out_time = 5'(elapsed - 6'(DEPTH));

  // run the write pointer of the circular lines
  // Lines of 16 words are a circular buffer of DEPTH-1 words and an output register, so that a buffer word is clocked
  // once in DEPTH-1 shifts. Shorter lines shift, because their read multiplexers would take more cell area than the
  // fixed outline leaves at 52% starting utilization.
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(SLOTS);

  if (DEPTH >= 16) begin : g_pointer
    logic [POINTER_WIDTH-1:0] pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer <= '0;
      end else if (active) begin
        pointer <= pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : pointer + POINTER_WIDTH'(1);
      end
    end
  end

  // swap the lane bit with time bit STEP through two delay lines a pair
  for (genvar lane = 0; lane < 4; lane++) begin : g_pair
    if ((lane & PARTNER) == 0) begin : g_lower
      localparam int UPPER = lane + PARTNER;

      logic [WORD-1:0] lead_out;
      logic [WORD-1:0] lag_in;
      logic [WORD-1:0] lag_out;

      assign lag_in = exchange ? lead_out : in_word[lane];

      if (DEPTH < 16) begin : g_shift
        logic [DEPTH-1:0][WORD-1:0] lead;
        logic [DEPTH-1:0][WORD-1:0] lag;

        always_ff @(posedge clk) begin
          if (active) begin
            lead[0] <= in_word[UPPER];
            lag[0] <= lag_in;
            for (int i = 1; i < DEPTH; i++) begin
              lead[i] <= lead[i-1];
              lag[i] <= lag[i-1];
            end
          end
        end

        assign lead_out = lead[DEPTH-1];
        assign lag_out = lag[DEPTH-1];
      end else begin : g_circular
        logic [SLOTS-1:0][WORD-1:0] lead;
        logic [SLOTS-1:0][WORD-1:0] lag;

        // write each buffer word under its own enable
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
          always_ff @(posedge clk) begin
            if (active && g_pointer.pointer == POINTER_WIDTH'(slot)) begin
              lead[slot] <= in_word[UPPER];
              lag[slot] <= lag_in;
            end
          end
        end

        // move the oldest word to the output register
        always_ff @(posedge clk) begin
          if (active) begin
            lead_out <= lead[g_pointer.pointer];
            lag_out <= lag[g_pointer.pointer];
          end
        end
      end

      assign out_word[lane] = lag_out;
      assign out_word[UPPER] = exchange ? in_word[lane] : lead_out;
    end
  end

endmodule
