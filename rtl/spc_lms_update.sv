module spc_lms_update
  import spc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [7:0]                     cfg_step,
  input  logic [15:0]                    cfg_leak,
  input  logic                           in_valid,
  input  logic signed [WEIGHT_WIDTH-1:0] in_weight_re,
  input  logic signed [WEIGHT_WIDTH-1:0] in_weight_im,
  input  logic signed [FFT_WIDTH-1:0]    in_error_re,
  input  logic signed [FFT_WIDTH-1:0]    in_error_im,
  input  logic [7:0]                     in_angle,
  output logic                           out_valid,
  output logic signed [WEIGHT_WIDTH-1:0] out_weight_re,
  output logic signed [WEIGHT_WIDTH-1:0] out_weight_im
);

  localparam int WW = WEIGHT_WIDTH;
  localparam logic signed [WW-1:0] WEIGHT_MAX = {1'b0, {(WW-1){1'b1}}};
  localparam logic signed [WW-1:0] WEIGHT_MIN = {1'b1, {(WW-1){1'b0}}};

  // The real and imaginary parts share each multiplier, real part first.
  // An update enters every other cycle at most.

  // inputs, real part into the lane registers first
  logic signed [WW-1:0]        weight_lane;
  logic signed [WW-1:0]        weight_im;
  logic signed [FFT_WIDTH-1:0] error_lane;
  logic signed [FFT_WIDTH-1:0] error_im;
  logic [7:0]                  angle;
  logic [7:0]                  angle_held;
  logic [8:0]                  lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[7:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      weight_lane <= in_weight_re;
      weight_im <= in_weight_im;
      error_lane <= in_error_re;
      error_im <= in_error_im;
      angle <= in_angle;
    end else if (lane_valid[0]) begin
      weight_lane <= weight_im;
      error_lane <= error_im;
    end
  end

  // settings change only at a frame start, when no update is in flight, so
  // they are registered here to keep the wires from u_cfg off the products
  logic [7:0]  step;
  logic [16:0] keep;

  always_ff @(posedge clk) begin
    step <= cfg_step;
    keep <= 17'h10000 - {1'b0, cfg_leak};
  end

  always_ff @(posedge clk) begin
    if (lane_valid[1]) begin
      angle_held <= angle;
    end
  end

  // leakage and step products
  // W - ((W LEAK + 32768) >>> 16) is computed as (W (65536 - LEAK) + 32767) >>> 16, which is equal.
  logic signed [WW+17:0]       kept;
  logic signed [FFT_WIDTH+8:0] step_product;
  logic signed [FFT_WIDTH+8:0] step_held;

  spc_lms_multiplier #(
    .A_WIDTH  (WW),
    .B_WIDTH  (17),
    .B_SIGNED (1'b0),
    .BIAS     (32767)
  ) u_keep (
    .clk            (clk),
    .product_enable (lane_valid[0] || lane_valid[1]),
    .sum_enable     (lane_valid[1] || lane_valid[2]),
    .a              (weight_lane),
    .b              (keep),
    .product        (kept)
  );

  always_ff @(posedge clk) begin
    if (lane_valid[0] || lane_valid[1]) begin
      step_product <= error_lane * $signed({1'b0, step});
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[1] || lane_valid[2]) begin
      step_held <= step_product;
    end
  end

  // stepped weight, saturated
  logic signed [WW+1:0] stepped;
  logic signed [WW-1:0] stepped_sat;
  logic signed [WW-1:0] stepped_re;
  logic signed [WW-1:0] rotate_re;
  logic signed [WW-1:0] rotate_im;

  assign stepped = (WW+2)'(kept >>> 16) + (WW+2)'(step_held);

  always_comb begin
    if (stepped > (WW+2)'(WEIGHT_MAX)) begin
      stepped_sat = WEIGHT_MAX;
    end else if (stepped < (WW+2)'(WEIGHT_MIN)) begin
      stepped_sat = WEIGHT_MIN;
    end else begin
      stepped_sat = stepped[WW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[2]) begin
      stepped_re <= stepped_sat;
    end
  end

  // rotation coefficients
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] rotate_cos;
  logic signed [15:0] rotate_sin;

  spc_lms_rotation_rom u_rom (
    .angle  (angle_held),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (lane_valid[3]) begin
      rotate_re <= stepped_re;
      rotate_im <= stepped_sat;
      rotate_cos <= cosine;
      rotate_sin <= sine;
    end
  end

  // the factors are loaded for each product in turn, so that no select sits
  // in front of the multipliers. updates are two cycles apart, so
  // lane_valid[3] and lane_valid[4] are never high together.
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;

  always_ff @(posedge clk) begin
    if (lane_valid[3]) begin
      factor_re <= cosine;
      factor_im <= -sine;
    end else if (lane_valid[4]) begin
      factor_re <= rotate_sin;
      factor_im <= rotate_cos;
    end
  end

  // rotation products, the rounding constant added with the first
  logic signed [WW+16:0] product_re;
  logic signed [WW+16:0] product_im;
  logic signed [WW+17:0] rotated_sum;

  spc_lms_multiplier #(
    .A_WIDTH  (WW),
    .B_WIDTH  (16),
    .B_SIGNED (1'b1),
    .BIAS     (8192)
  ) u_rotate_re (
    .clk            (clk),
    .product_enable (lane_valid[4] || lane_valid[5]),
    .sum_enable     (lane_valid[5] || lane_valid[6]),
    .a              (rotate_re),
    .b              (factor_re),
    .product        (product_re)
  );

  spc_lms_multiplier #(
    .A_WIDTH  (WW),
    .B_WIDTH  (16),
    .B_SIGNED (1'b1),
    .BIAS     (0)
  ) u_rotate_im (
    .clk            (clk),
    .product_enable (lane_valid[4] || lane_valid[5]),
    .sum_enable     (lane_valid[5] || lane_valid[6]),
    .a              (rotate_im),
    .b              (factor_im),
    .product        (product_im)
  );

  always_ff @(posedge clk) begin
    if (lane_valid[6] || lane_valid[7]) begin
      rotated_sum <= (WW+18)'(product_re) + (WW+18)'(product_im);
    end
  end

  // round and saturate
  logic signed [WW+3:0] rotated;
  logic signed [WW-1:0] rotated_sat;

  assign rotated = (WW+4)'(rotated_sum >>> 14);

  always_comb begin
    if (rotated > (WW+4)'(WEIGHT_MAX)) begin
      rotated_sat = WEIGHT_MAX;
    end else if (rotated < (WW+4)'(WEIGHT_MIN)) begin
      rotated_sat = WEIGHT_MIN;
    end else begin
      rotated_sat = rotated[WW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[7]) begin
      out_weight_re <= rotated_sat;
    end
    if (lane_valid[8]) begin
      out_weight_im <= rotated_sat;
    end
  end

endmodule
