// IFFT commutator and butterfly stage
module ifft_stage #(
  parameter int W          = 10,
  parameter int DELAY      = 16,
  parameter int ROTATE_BIT = -1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_first,
  input  logic [1:0][W-1:0] in_re,
  input  logic [1:0][W-1:0] in_im,
  output logic              load,
  output logic [4:0]        index,
  output logic              out_valid,
  output logic              out_first,
  output logic [1:0][W-1:0] out_re,
  output logic [1:0][W-1:0] out_im,
  output logic              saturated
);

  localparam int LAST = 32 + DELAY - 1;
  localparam int LIMIT = 2 ** (W - 1) - 1;

  // Count the block phase
  // The stage runs DELAY cycles past the block to empty its delay lines, so blocks must start at least
  // 32 + DELAY cycles apart.
  logic [5:0] count;
  logic [5:0] phase;
  logic       active;

  assign phase = in_first ? 6'd0 : count;
  assign active = in_first || count != 6'd0;
  assign index = 5'(phase - 6'(DELAY));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (in_first) begin
      count <= 6'd1;
    end else if (count != 6'd0) begin
      count <= count == 6'(LAST) ? 6'd0 : count + 6'd1;
    end
  end

  // Pair the lanes through the delay commutator
  logic signed [W-1:0] top_re;
  logic signed [W-1:0] top_im;
  logic signed [W-1:0] bottom_re;
  logic signed [W-1:0] bottom_im;

  if (DELAY == 0) begin : g_direct
    assign load = active;
    assign top_re = in_re[0];
    assign top_im = in_im[0];
    assign bottom_re = in_re[1];
    assign bottom_im = in_im[1];
  end else begin : g_commutator
    localparam int SWAP_BIT = $clog2(DELAY);

    logic [W-1:0] bottom_delayed_re;
    logic [W-1:0] bottom_delayed_im;
    logic [W-1:0] top_delayed_re;
    logic [W-1:0] top_delayed_im;
    logic [W-1:0] switched_top_re;
    logic [W-1:0] switched_top_im;
    logic swap;

    assign load = active && phase >= 6'(DELAY);
    assign swap = phase[SWAP_BIT];
    assign switched_top_re = swap ? bottom_delayed_re : in_re[0];
    assign switched_top_im = swap ? bottom_delayed_im : in_im[0];
    assign bottom_re = swap ? in_re[0] : bottom_delayed_re;
    assign bottom_im = swap ? in_im[0] : bottom_delayed_im;
    assign top_re = top_delayed_re;
    assign top_im = top_delayed_im;

    if (DELAY == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (active) begin
          bottom_delayed_re <= in_re[1];
          bottom_delayed_im <= in_im[1];
          top_delayed_re <= switched_top_re;
          top_delayed_im <= switched_top_im;
        end
      end
    end else if (DELAY < 16) begin : g_shift
      logic [DELAY-1:0][W-1:0] bottom_line_re;
      logic [DELAY-1:0][W-1:0] bottom_line_im;
      logic [DELAY-1:0][W-1:0] top_line_re;
      logic [DELAY-1:0][W-1:0] top_line_im;

      always_ff @(posedge clk) begin
        if (active) begin
          bottom_line_re <= {bottom_line_re[DELAY-2:0], in_re[1]};
          bottom_line_im <= {bottom_line_im[DELAY-2:0], in_im[1]};
          top_line_re <= {top_line_re[DELAY-2:0], switched_top_re};
          top_line_im <= {top_line_im[DELAY-2:0], switched_top_im};
        end
      end

      assign bottom_delayed_re = bottom_line_re[DELAY-1];
      assign bottom_delayed_im = bottom_line_im[DELAY-1];
      assign top_delayed_re = top_line_re[DELAY-1];
      assign top_delayed_im = top_line_im[DELAY-1];
    end else begin : g_circular
      // Lines of 16 words are a circular buffer of DELAY-1 words and an output register, so that a buffer word is
      // clocked once in DELAY-1 shifts.
      localparam int SLOTS = DELAY - 1;
      localparam int POINTER_WIDTH = $clog2(SLOTS);

      logic [POINTER_WIDTH-1:0] pointer;
      logic [SLOTS-1:0][W-1:0] bottom_line_re;
      logic [SLOTS-1:0][W-1:0] bottom_line_im;
      logic [SLOTS-1:0][W-1:0] top_line_re;
      logic [SLOTS-1:0][W-1:0] top_line_im;

      // Advance the write pointer
      always_ff @(posedge clk) begin
        if (rst) begin
          pointer <= '0;
        end else if (active) begin
          pointer <= pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : pointer + POINTER_WIDTH'(1);
        end
      end

      // Write each buffer word under its own enable
      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        always_ff @(posedge clk) begin
          if (active && pointer == POINTER_WIDTH'(slot)) begin
            bottom_line_re[slot] <= in_re[1];
            bottom_line_im[slot] <= in_im[1];
            top_line_re[slot] <= switched_top_re;
            top_line_im[slot] <= switched_top_im;
          end
        end
      end

      // Move the oldest word to the output registers
      always_ff @(posedge clk) begin
        if (active) begin
          bottom_delayed_re <= bottom_line_re[pointer];
          bottom_delayed_im <= bottom_line_im[pointer];
          top_delayed_re <= top_line_re[pointer];
          top_delayed_im <= top_line_im[pointer];
        end
      end
    end
  end

  // Add and subtract
  // The +i rotation is folded into the difference by swapping its operands, which is exact under symmetric saturation.
  logic rotate;
  logic signed [W:0] sum_re;
  logic signed [W:0] sum_im;
  logic signed [W:0] diff_re;
  logic signed [W:0] diff_im;

  if (ROTATE_BIT < 0) begin : g_plain
    assign rotate = 1'b0;
  end else begin : g_rotate
    assign rotate = index[ROTATE_BIT];
  end

  always_comb begin
    sum_re = top_re + bottom_re;
    sum_im = top_im + bottom_im;
    diff_re = rotate ? bottom_im - top_im : top_re - bottom_re;
    diff_im = rotate ? top_re - bottom_re : top_im - bottom_im;
  end

  // Saturate symmetrically
  function automatic logic [W:0] clip(input logic signed [W:0] value);
    logic over;
    over = value > LIMIT || value < -LIMIT;
    return {over, over ? (value[W] ? W'(-LIMIT) : W'(LIMIT)) : value[W-1:0]};
  endfunction

  logic [W:0] clipped_sum_re;
  logic [W:0] clipped_sum_im;
  logic [W:0] clipped_diff_re;
  logic [W:0] clipped_diff_im;

  assign clipped_sum_re = clip(sum_re);
  assign clipped_sum_im = clip(sum_im);
  assign clipped_diff_re = clip(diff_re);
  assign clipped_diff_im = clip(diff_im);

  always_ff @(posedge clk) begin
    if (load) begin
      out_re[0] <= clipped_sum_re[W-1:0];
      out_im[0] <= clipped_sum_im[W-1:0];
      out_re[1] <= clipped_diff_re[W-1:0];
      out_im[1] <= clipped_diff_im[W-1:0];
    end
  end

  // Flag the output and its saturation
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= load;
      out_first <= load && index == 5'd0;
      saturated <= load && (clipped_sum_re[W] || clipped_sum_im[W] || clipped_diff_re[W] || clipped_diff_im[W]);
    end
  end

endmodule
