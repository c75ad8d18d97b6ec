module spc_fft_twiddle8
  import spc_pkg::*;
#(
  parameter logic [8:0] START_COUNT = 9'd0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,
  input  logic                        start,
  input  logic                        x_valid,
  input  logic                        x_inverse,
  input  logic signed [FFT_WIDTH-1:0] x_re,
  input  logic signed [FFT_WIDTH-1:0] x_im,
  output logic                        y_valid,
  output logic                        y_inverse,
  output logic signed [FFT_WIDTH-1:0] y_re,
  output logic signed [FFT_WIDTH-1:0] y_im
);

  // The twiddles of 8-point sub-blocks are 1, -j, and (C, D) = (11585, -11585)
  // or (-11585, -11585) at points 5 and 7, so the products reduce to 11585
  // times the sum or the difference of the two parts. The sum is also
  // negated before the product because the rounding is not symmetric.
  localparam int W = FFT_WIDTH;
  localparam int PRODUCT_WIDTH = W + 17;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - 14;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUNDING = PRODUCT_WIDTH'(8192);
  localparam logic signed [ROUNDED_WIDTH-1:0] LARGEST = ROUNDED_WIDTH'((1 << (W - 1)) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] SMALLEST = ROUNDED_WIDTH'(-(1 << (W - 1)));

  function automatic logic signed [W-1:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > LARGEST) begin
      return LARGEST[W-1:0];
    end
    if (value < SMALLEST) begin
      return SMALLEST[W-1:0];
    end
    return value[W-1:0];
  endfunction

  // 11585 is 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1. the six shifted copies and
  // the rounding constant pass carry-save levels ahead of a single adder,
  // because the adder chain did not fit the clock period.
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(input logic [PRODUCT_WIDTH-1:0] x,
                                                         input logic [PRODUCT_WIDTH-1:0] y,
                                                         input logic [PRODUCT_WIDTH-1:0] z);
    logic [PRODUCT_WIDTH-1:0] carry;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, x ^ y ^ z};
  endfunction

  function automatic logic signed [ROUNDED_WIDTH-1:0] root_half(input logic signed [W+1:0] value);
    logic [PRODUCT_WIDTH-1:0] row    [7];
    logic [PRODUCT_WIDTH-1:0] first  [4];
    logic [PRODUCT_WIDTH-1:0] second [2];
    logic [PRODUCT_WIDTH-1:0] third  [2];
    logic [PRODUCT_WIDTH-1:0] last   [2];
    logic [PRODUCT_WIDTH-1:0] total;

    row[0] = PRODUCT_WIDTH'(value);
    row[1] = PRODUCT_WIDTH'(value) << 6;
    row[2] = PRODUCT_WIDTH'(value) << 8;
    row[3] = PRODUCT_WIDTH'(value) << 10;
    row[4] = PRODUCT_WIDTH'(value) << 11;
    row[5] = PRODUCT_WIDTH'(value) << 13;
    row[6] = ROUNDING;

    // carry-save levels
    {first[1], first[0]} = compress(row[0], row[1], row[2]);
    {first[3], first[2]} = compress(row[3], row[4], row[5]);
    {second[1], second[0]} = compress(first[0], first[1], first[2]);
    {third[1], third[0]} = compress(second[0], second[1], first[3]);
    {last[1], last[0]} = compress(third[0], third[1], row[6]);
    total = last[0] + last[1];
    return total[PRODUCT_WIDTH-1:14];
  endfunction

  logic [2:0]          count;
  logic [2:0]          index     [3];
  logic [2:0]          valid_pipe;
  logic [2:0]          inverse_pipe;
  logic signed [W-1:0] a_re      [3];
  logic signed [W-1:0] a_im      [3];

  // input registers and delays
  always_ff @(posedge clk) begin
    if (enable) begin
      a_re[0] <= x_re;
      a_im[0] <= x_im;
      index[0] <= count;
      for (int i = 1; i < 3; i++) begin
        a_re[i] <= a_re[i-1];
        a_im[i] <= a_im[i-1];
        index[i] <= index[i-1];
      end
    end
  end

  // sums of the parts
  logic signed [W+1:0] sum;
  logic signed [W+1:0] negated_sum;
  logic signed [W+1:0] difference;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= (W + 2)'(a_re[0]) + (W + 2)'(a_im[0]);
      negated_sum <= -(W + 2)'(a_re[0]) - (W + 2)'(a_im[0]);
      difference <= (W + 2)'(a_im[0]) - (W + 2)'(a_re[0]);
    end
  end

  // constant products, rounded
  logic signed [ROUNDED_WIDTH-1:0] sum_rounded;
  logic signed [ROUNDED_WIDTH-1:0] sum_negated;
  logic signed [ROUNDED_WIDTH-1:0] difference_rounded;
  logic signed [ROUNDED_WIDTH-1:0] re_negated;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_rounded <= root_half(sum);
      sum_negated <= root_half(negated_sum);
      difference_rounded <= root_half(difference);
      re_negated <= -ROUNDED_WIDTH'(a_re[1]);
    end
  end

  // saturation and selection
  always_ff @(posedge clk) begin
    if (enable) begin
      case (index[2])
        3'd3: begin
          y_re <= a_im[2];
          y_im <= saturate(re_negated);
        end
        3'd5: begin
          y_re <= saturate(sum_rounded);
          y_im <= saturate(difference_rounded);
        end
        3'd7: begin
          y_re <= saturate(difference_rounded);
          y_im <= saturate(sum_negated);
        end
        default: begin
          y_re <= a_re[2];
          y_im <= a_im[2];
        end
      endcase
    end
  end

  // counter and point tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      valid_pipe <= '0;
      inverse_pipe <= '0;
      y_valid <= 1'b0;
      y_inverse <= 1'b0;
    end else if (enable) begin
      if (start) begin
        count <= START_COUNT[2:0];
      end else begin
        count <= count + 1'b1;
      end
      valid_pipe <= {valid_pipe[1:0], x_valid};
      inverse_pipe <= {inverse_pipe[1:0], x_inverse};
      y_valid <= valid_pipe[2];
      y_inverse <= inverse_pipe[2];
    end
  end

endmodule
