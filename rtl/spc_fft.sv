module spc_fft
  import spc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        engine_enable,
  input  logic                        in_start,
  input  logic                        in_valid,
  input  logic                        in_inverse,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_valid,
  output logic                        out_inverse,
  output logic [8:0]                  out_bin,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int TWIDDLE_LATENCY = 5;
  localparam int TWIDDLE8_LATENCY = 4;
  localparam logic signed [W-1:0] LARGEST = W'((1 << (W - 1)) - 1);
  localparam logic signed [W-1:0] SMALLEST = W'(-(1 << (W - 1)));

  // Cycle in which point 0 of a block reaches the input of stage s, counted
  // from in_start. Each stage adds its span plus one register, and a
  // twiddle multiplier follows every odd stage.
  function automatic int stage_offset(input int s);
    int offset;
    offset = 2;
    for (int i = 0; i < s; i++) begin
      offset += (256 >> i) + 1;
      if (i % 2 == 1) begin
        offset += i < 7 ? TWIDDLE_LATENCY : TWIDDLE8_LATENCY;
      end
    end
    return offset;
  endfunction

  // counters load at the end of the cycle after in_start
  function automatic logic [8:0] start_count(input int offset);
    return 9'((2 - offset + 1024) % 512);
  endfunction

  function automatic logic signed [W-1:0] conjugate(input logic signed [W-1:0] value);
    if (value == SMALLEST) begin
      return LARGEST;
    end
    return -value;
  endfunction

  localparam int LAST_STAGE_OFFSET = stage_offset(8) + 2;
  localparam int OUTPUT_OFFSET = 511 + FFT_EXTRA;
  localparam int PAD = OUTPUT_OFFSET - LAST_STAGE_OFFSET - 1;

  // reset copies, one per stage and one for the output
  // they add a cycle of reset that no port can see, because the engine has no
  // block to run for thousands of cycles after a reset.
  logic [9:0] stage_rst_n;

  for (genvar k = 0; k < 10; k++) begin : gen_reset_copy
    (* keep *)
    always_ff @(posedge clk) begin
      stage_rst_n[k] <= rst_n;
    end
  end

  // input registers and conjugation
  logic                start_q;
  logic                input_valid;
  logic                input_inverse;
  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;
  logic                conjugate_valid;
  logic                conjugate_inverse;
  logic signed [W-1:0] conjugate_re;
  logic signed [W-1:0] conjugate_im;

  always_ff @(posedge clk) begin
    if (!stage_rst_n[0]) begin
      start_q <= 1'b0;
      input_valid <= 1'b0;
      input_inverse <= 1'b0;
      conjugate_valid <= 1'b0;
      conjugate_inverse <= 1'b0;
    end else if (engine_enable) begin
      start_q <= in_start;
      input_valid <= in_valid;
      input_inverse <= in_inverse;
      conjugate_valid <= input_valid;
      conjugate_inverse <= input_inverse;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_enable) begin
      input_re <= in_re;
      input_im <= in_im;
      conjugate_re <= input_re;
      conjugate_im <= input_inverse ? conjugate(input_im) : input_im;
    end
  end

  // butterfly stages and twiddle multipliers
  logic                x_valid     [9];
  logic                x_inverse   [9];
  logic signed [W-1:0] x_re        [9];
  logic signed [W-1:0] x_im        [9];
  logic                y_valid     [9];
  logic                y_inverse   [9];
  logic signed [W-1:0] y_re        [9];
  logic signed [W-1:0] y_im        [9];
  logic signed [W-1:0] delay_re    [9];
  logic signed [W-1:0] delay_im    [9];
  logic signed [W-1:0] feedback_re [9];
  logic signed [W-1:0] feedback_im [9];

  assign x_valid[0] = conjugate_valid;
  assign x_inverse[0] = conjugate_inverse;
  assign x_re[0] = conjugate_re;
  assign x_im[0] = conjugate_im;

  for (genvar s = 0; s < 9; s++) begin : gen_stage
    spc_fft_stage #(
      .STAGE      (s),
      .START_COUNT(start_count(stage_offset(s)))
    ) u_stage (
      .clk        (clk),
      .rst_n      (stage_rst_n[s]),
      .enable     (engine_enable),
      .start      (start_q),
      .x_valid    (x_valid[s]),
      .x_inverse  (x_inverse[s]),
      .x_re       (x_re[s]),
      .x_im       (x_im[s]),
      .feedback_re(feedback_re[s]),
      .feedback_im(feedback_im[s]),
      .delay_re   (delay_re[s]),
      .delay_im   (delay_im[s]),
      .y_valid    (y_valid[s]),
      .y_inverse  (y_inverse[s]),
      .y_re       (y_re[s]),
      .y_im       (y_im[s])
    );

    if (s >= 3) begin : gen_flops
      spc_fft_delay_flops #(
        .DEPTH(256 >> s)
      ) u_delay (
        .clk   (clk),
        .enable(engine_enable),
        .in_re (delay_re[s]),
        .in_im (delay_im[s]),
        .out_re(feedback_re[s]),
        .out_im(feedback_im[s])
      );
    end

    if (s % 2 == 0 && s < 8) begin : gen_pass
      assign x_valid[s+1] = y_valid[s];
      assign x_inverse[s+1] = y_inverse[s];
      assign x_re[s+1] = y_re[s];
      assign x_im[s+1] = y_im[s];
    end

    if (s % 2 == 1 && s < 7) begin : gen_twiddle
      spc_fft_twiddle #(
        .SIZE       (1024 >> s),
        .START_COUNT(start_count(stage_offset(s) + (256 >> s) + 1))
      ) u_twiddle (
        .clk      (clk),
        .rst_n    (stage_rst_n[s]),
        .enable   (engine_enable),
        .start    (start_q),
        .x_valid  (y_valid[s]),
        .x_inverse(y_inverse[s]),
        .x_re     (y_re[s]),
        .x_im     (y_im[s]),
        .y_valid  (x_valid[s+1]),
        .y_inverse(x_inverse[s+1]),
        .y_re     (x_re[s+1]),
        .y_im     (x_im[s+1])
      );
    end

    if (s == 7) begin : gen_twiddle8
      spc_fft_twiddle8 #(
        .START_COUNT(start_count(stage_offset(s) + (256 >> s) + 1))
      ) u_twiddle (
        .clk      (clk),
        .rst_n    (stage_rst_n[s]),
        .enable   (engine_enable),
        .start    (start_q),
        .x_valid  (y_valid[s]),
        .x_inverse(y_inverse[s]),
        .x_re     (y_re[s]),
        .x_im     (y_im[s]),
        .y_valid  (x_valid[s+1]),
        .y_inverse(x_inverse[s+1]),
        .y_re     (x_re[s+1]),
        .y_im     (x_im[s+1])
      );
    end
  end

  // delay lines of 256, 128 and 64 points in register files
  logic                   delay256_read_enable;
  logic [6:0]             delay256_read_addr;
  logic [63:0]            delay256_read_data;
  logic                   delay256_write_enable;
  logic [6:0]             delay256_write_addr;
  logic [63:0]            delay256_write_data;

  spc_fft_delay_rf #(
    .DEPTH      (256),
    .TWO_POINTS (1'b1),
    .START_COUNT(start_count(stage_offset(0)))
  ) u_line256 (
    .clk             (clk),
    .rst_n           (stage_rst_n[0]),
    .enable          (engine_enable),
    .start           (start_q),
    .in_re           (delay_re[0]),
    .in_im           (delay_im[0]),
    .out_re          (feedback_re[0]),
    .out_im          (feedback_im[0]),
    .mem_read_enable (delay256_read_enable),
    .mem_read_addr   (delay256_read_addr),
    .mem_read_data   (delay256_read_data),
    .mem_write_enable(delay256_write_enable),
    .mem_write_addr  (delay256_write_addr),
    .mem_write_data  (delay256_write_data)
  );

  spc_rf128x64 u_delay256 (
    .clk         (clk),
    .test_enable (test_enable),
    .read_enable (delay256_read_enable),
    .read_addr   (delay256_read_addr),
    .read_data   (delay256_read_data),
    .write_enable(delay256_write_enable),
    .write_addr  (delay256_write_addr),
    .write_data  (delay256_write_data)
  );

  logic                   delay128_read_enable;
  logic [5:0]             delay128_read_addr;
  logic [63:0]            delay128_read_data;
  logic                   delay128_write_enable;
  logic [5:0]             delay128_write_addr;
  logic [63:0]            delay128_write_data;

  spc_fft_delay_rf #(
    .DEPTH      (128),
    .TWO_POINTS (1'b1),
    .START_COUNT(start_count(stage_offset(1)))
  ) u_line128 (
    .clk             (clk),
    .rst_n           (stage_rst_n[1]),
    .enable          (engine_enable),
    .start           (start_q),
    .in_re           (delay_re[1]),
    .in_im           (delay_im[1]),
    .out_re          (feedback_re[1]),
    .out_im          (feedback_im[1]),
    .mem_read_enable (delay128_read_enable),
    .mem_read_addr   (delay128_read_addr),
    .mem_read_data   (delay128_read_data),
    .mem_write_enable(delay128_write_enable),
    .mem_write_addr  (delay128_write_addr),
    .mem_write_data  (delay128_write_data)
  );

  spc_rf64x64 u_delay128 (
    .clk         (clk),
    .test_enable (test_enable),
    .read_enable (delay128_read_enable),
    .read_addr   (delay128_read_addr),
    .read_data   (delay128_read_data),
    .write_enable(delay128_write_enable),
    .write_addr  (delay128_write_addr),
    .write_data  (delay128_write_data)
  );

  logic                   delay64_read_enable;
  logic [5:0]             delay64_read_addr;
  logic [63:0]            delay64_read_data;
  logic                   delay64_write_enable;
  logic [5:0]             delay64_write_addr;
  logic [63:0]            delay64_write_data;

  spc_fft_delay_rf #(
    .DEPTH      (64),
    .TWO_POINTS (1'b0),
    .START_COUNT(start_count(stage_offset(2)))
  ) u_line64 (
    .clk             (clk),
    .rst_n           (stage_rst_n[2]),
    .enable          (engine_enable),
    .start           (start_q),
    .in_re           (delay_re[2]),
    .in_im           (delay_im[2]),
    .out_re          (feedback_re[2]),
    .out_im          (feedback_im[2]),
    .mem_read_enable (delay64_read_enable),
    .mem_read_addr   (delay64_read_addr),
    .mem_read_data   (delay64_read_data),
    .mem_write_enable(delay64_write_enable),
    .mem_write_addr  (delay64_write_addr),
    .mem_write_data  (delay64_write_data)
  );

  spc_rf64x64 u_delay64 (
    .clk         (clk),
    .test_enable (test_enable),
    .read_enable (delay64_read_enable),
    .read_addr   (delay64_read_addr),
    .read_data   (delay64_read_data),
    .write_enable(delay64_write_enable),
    .write_addr  (delay64_write_addr),
    .write_data  (delay64_write_data)
  );

  // output conjugation, then registers up to the fixed latency
  logic [PAD:0]        valid_pipe;
  logic [PAD:0]        inverse_pipe;
  logic signed [W-1:0] re_pipe      [PAD+1];
  logic signed [W-1:0] im_pipe      [PAD+1];
  logic [8:0]          output_count;

  always_ff @(posedge clk) begin
    if (!stage_rst_n[9]) begin
      output_count <= '0;
      out_bin <= '0;
      for (int i = 0; i <= PAD; i++) begin
        valid_pipe[i] <= 1'b0;
        inverse_pipe[i] <= 1'b0;
      end
    end else if (engine_enable) begin
      if (start_q) begin
        output_count <= start_count(OUTPUT_OFFSET - 1);
      end else begin
        output_count <= output_count + 1'b1;
      end
      out_bin <= {<<{output_count}};
      valid_pipe[0] <= y_valid[8];
      inverse_pipe[0] <= y_inverse[8];
      for (int i = 1; i <= PAD; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
        inverse_pipe[i] <= inverse_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_enable) begin
      re_pipe[0] <= y_re[8];
      im_pipe[0] <= y_inverse[8] ? conjugate(y_im[8]) : y_im[8];
      for (int i = 1; i <= PAD; i++) begin
        re_pipe[i] <= re_pipe[i-1];
        im_pipe[i] <= im_pipe[i-1];
      end
    end
  end

  assign out_valid = valid_pipe[PAD];
  assign out_inverse = inverse_pipe[PAD];
  assign out_re = re_pipe[PAD];
  assign out_im = im_pipe[PAD];

endmodule
