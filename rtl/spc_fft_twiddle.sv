module spc_fft_twiddle
  import spc_pkg::*;
#(
  parameter int SIZE = 512,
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

  localparam int W = FFT_WIDTH;
  localparam int COUNT_WIDTH = $clog2(SIZE);
  localparam int PRODUCT_WIDTH = W + 16;
  localparam int SUM_WIDTH = W + 18;
  localparam int LATENCY = 5;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(8192);
  localparam logic signed [SUM_WIDTH-15:0] LARGEST = (SUM_WIDTH - 14)'((1 << (W - 1)) - 1);
  localparam logic signed [SUM_WIDTH-15:0] SMALLEST = (SUM_WIDTH - 14)'(-(1 << (W - 1)));

  function automatic logic signed [W-1:0] saturate(input logic signed [SUM_WIDTH-15:0] value);
    if (value > LARGEST) begin
      return LARGEST[W-1:0];
    end
    if (value < SMALLEST) begin
      return SMALLEST[W-1:0];
    end
    return value[W-1:0];
  endfunction

  // Eight radix-4 digits of the twiddle give rows of 0, a or 2a. A negative
  // digit inverts its row, and the missing one goes into a free low bit of
  // the next row, or into a row of its own for the top digit. The rows are
  // reduced to a sum and a carry in this stage and added in the next, because
  // chained adders here did not fit the clock period.
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(input logic [PRODUCT_WIDTH-1:0] x,
                                                         input logic [PRODUCT_WIDTH-1:0] y,
                                                         input logic [PRODUCT_WIDTH-1:0] z);
    logic [PRODUCT_WIDTH-1:0] carry;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, x ^ y ^ z};
  endfunction

  function automatic logic [2*PRODUCT_WIDTH-1:0] booth_reduce(input logic signed [W-1:0] a,
                                                             input logic [23:0] code);
    logic [PRODUCT_WIDTH-1:0] row    [9];
    logic [PRODUCT_WIDTH-1:0] first  [6];
    logic [PRODUCT_WIDTH-1:0] second [4];
    logic [PRODUCT_WIDTH-1:0] third  [2];

    for (int k = 0; k < 8; k++) begin
      if (code[3*k]) begin
        row[k] = PRODUCT_WIDTH'(a);
      end else if (code[3*k+1]) begin
        row[k] = PRODUCT_WIDTH'(a) << 1;
      end else begin
        row[k] = '0;
      end
      if (code[3*k+2]) begin
        row[k] = ~row[k];
      end
      row[k] = row[k] << (2 * k);
      if (k > 0) begin
        row[k][2*k-2] = code[3*k-1];
      end
    end
    row[8] = '0;
    row[8][14] = code[23];

    // carry-save levels
    {first[1], first[0]} = compress(row[0], row[1], row[2]);
    {first[3], first[2]} = compress(row[3], row[4], row[5]);
    {first[5], first[4]} = compress(row[6], row[7], row[8]);
    {second[1], second[0]} = compress(first[0], first[1], first[2]);
    {second[3], second[2]} = compress(first[3], first[4], first[5]);
    {third[1], third[0]} = compress(second[0], second[1], second[2]);
    return compress(third[0], third[1], second[3]);
  endfunction

  logic [COUNT_WIDTH-1:0] count;
  logic [23:0]            code_re;
  logic [23:0]            code_im;
  logic [LATENCY-2:0]     valid_pipe;
  logic [LATENCY-2:0]     inverse_pipe;

  spc_fft_twiddle_rom #(
    .SIZE(SIZE)
  ) u_rom (
    .index  (count),
    .code_re(code_re),
    .code_im(code_im)
  );

  // input registers
  logic signed [W-1:0] a_re;
  logic signed [W-1:0] a_im;
  logic [23:0]         c;
  logic [23:0]         d;

  always_ff @(posedge clk) begin
    if (enable) begin
      a_re <= x_re;
      a_im <= x_im;
      c <= code_re;
      d <= code_im;
    end
  end

  // partial products
  logic [PRODUCT_WIDTH-1:0] re_c_sum;
  logic [PRODUCT_WIDTH-1:0] re_c_carry;
  logic [PRODUCT_WIDTH-1:0] im_d_sum;
  logic [PRODUCT_WIDTH-1:0] im_d_carry;
  logic [PRODUCT_WIDTH-1:0] re_d_sum;
  logic [PRODUCT_WIDTH-1:0] re_d_carry;
  logic [PRODUCT_WIDTH-1:0] im_c_sum;
  logic [PRODUCT_WIDTH-1:0] im_c_carry;

  always_ff @(posedge clk) begin
    if (enable) begin
      {re_c_carry, re_c_sum} <= booth_reduce(a_re, c);
      {im_d_carry, im_d_sum} <= booth_reduce(a_im, d);
      {re_d_carry, re_d_sum} <= booth_reduce(a_re, d);
      {im_c_carry, im_c_sum} <= booth_reduce(a_im, c);
    end
  end

  // products
  logic signed [PRODUCT_WIDTH-1:0] re_c;
  logic signed [PRODUCT_WIDTH-1:0] im_d;
  logic signed [PRODUCT_WIDTH-1:0] re_d;
  logic signed [PRODUCT_WIDTH-1:0] im_c;

  always_ff @(posedge clk) begin
    if (enable) begin
      re_c <= signed'(re_c_sum + re_c_carry);
      im_d <= signed'(im_d_sum + im_d_carry);
      re_d <= signed'(re_d_sum + re_d_carry);
      im_c <= signed'(im_c_sum + im_c_carry);
    end
  end

  // complex sums, rounded
  logic signed [SUM_WIDTH-15:0] sum_re;
  logic signed [SUM_WIDTH-15:0] sum_im;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_re <= (SUM_WIDTH - 14)'((SUM_WIDTH'(re_c) - SUM_WIDTH'(im_d) + ROUNDING) >>> 14);
      sum_im <= (SUM_WIDTH - 14)'((SUM_WIDTH'(re_d) + SUM_WIDTH'(im_c) + ROUNDING) >>> 14);
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (enable) begin
      y_re <= saturate(sum_re);
      y_im <= saturate(sum_im);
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
        count <= START_COUNT[COUNT_WIDTH-1:0];
      end else begin
        count <= count + 1'b1;
      end
      valid_pipe <= {valid_pipe[LATENCY-3:0], x_valid};
      inverse_pipe <= {inverse_pipe[LATENCY-3:0], x_inverse};
      y_valid <= valid_pipe[LATENCY-2];
      y_inverse <= inverse_pipe[LATENCY-2];
    end
  end

endmodule
