module spc_lms
  import spc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [11:0]          frame_cycle,

  input  logic                 fft_out_valid,
  input  logic                 fft_out_inverse,
  input  logic [8:0]           fft_out_bin,
  input  logic [FFT_WIDTH-1:0] fft_out_re,
  input  logic [FFT_WIDTH-1:0] fft_out_im,

  input  logic [7:0]           cfg_step,
  input  logic [15:0]          cfg_leak,

  input  logic                 spec_read_valid,
  input  logic                 spec_read_antenna,
  input  logic [8:0]           spec_read_bin,
  output logic [FFT_WIDTH-1:0] spec_data_re,
  output logic [FFT_WIDTH-1:0] spec_data_im,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_zero,
  input  logic                 job_antenna,
  input  logic [4:0]           job_slot,
  input  logic [8:0]           job_centre,
  input  logic [2:0]           job_shift,
  input  logic [7:0]           job_angle,

  output logic                 inv_valid,
  output logic [FFT_WIDTH-1:0] inv_re,
  output logic [FFT_WIDTH-1:0] inv_im
);

  localparam int W = FFT_WIDTH;
  localparam int WW = WEIGHT_WIDTH;
  localparam int STAGES = 9;
  localparam logic signed [W-1:0] SAMPLE_MAX = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] SAMPLE_MIN = {1'b1, {(W-1){1'b0}}};

  // each half of a buffer word holds one bin, I low and Q high, sign extended to 16 bits
  function automatic logic [31:0] pack(input logic [W-1:0] re, input logic [W-1:0] im);
    return {{(16-W){im[W-1]}}, im, {(16-W){re[W-1]}}, re};
  endfunction

  // spectrum write, two points of one word in consecutive cycles
  logic          stream_valid;
  logic          stream_buffer;
  logic [8:0]    stream_bin;
  logic [31:0]   stream_point;
  logic [31:0]   stream_low;
  logic          stream_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= fft_out_valid && !fft_out_inverse;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_out_valid && !fft_out_inverse) begin
      stream_buffer <= (frame_cycle >= 12'(SPECTRUM_B_START));
      stream_bin <= fft_out_bin;
      stream_point <= pack(fft_out_re, fft_out_im);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid && !stream_bin[8]) begin
      stream_low <= stream_point;
    end
  end

  assign stream_write = stream_valid && stream_bin[8];

  // inverse read, bins 0 to 511 of each buffer
  logic       inverse_active;
  logic       inverse_buffer;
  logic [8:0] inverse_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_active <= 1'b0;
      inverse_buffer <= 1'b0;
      inverse_bin <= '0;
    end else if ((frame_cycle == 12'(INVERSE_A_START - 5)) || (frame_cycle == 12'(INVERSE_B_START - 5))) begin
      inverse_active <= 1'b1;
      inverse_buffer <= (frame_cycle == 12'(INVERSE_B_START - 5));
      inverse_bin <= '0;
    end else if (inverse_active) begin
      inverse_bin <= inverse_bin + 9'd1;
      if (inverse_bin == 9'd511) begin
        inverse_active <= 1'b0;
      end
    end
  end

  // cancellation jobs
  logic       job_full;
  logic       job_held_zero;
  logic       job_held_antenna;
  logic [4:0] job_held_slot;
  logic [8:0] job_held_centre;
  logic [2:0] job_held_shift;
  logic [7:0] job_held_angle;
  logic       job_take;
  logic       zero_take;

  assign job_ready = !job_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_full <= 1'b0;
    end else if (job_valid && job_ready) begin
      job_full <= 1'b1;
    end else if (job_take || zero_take) begin
      job_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      job_held_zero <= job_zero;
      job_held_antenna <= job_antenna;
      job_held_slot <= job_slot;
      job_held_centre <= job_centre;
      job_held_shift <= job_shift;
      job_held_angle <= job_angle;
    end
  end

  // Operations on the three bins of a slot, one every two cycles. In phase 0 the
  // spectrum is read and the weights are written, in phase 1 the reverse.
  typedef struct packed {
    logic       antenna;
    logic [4:0] slot;
    logic [1:0] index;
    logic [8:0] bin;
    logic [3:0] weight;
    logic [7:0] angle;
  } operation_t;

  logic                    phase;
  logic [STAGES-1:0]       stage_valid;
  operation_t              stage [STAGES];
  logic [1:0]              remaining;
  operation_t              next_operation;
  logic [1:0]              zero_count;
  logic                    zero_busy;
  logic                    zero_antenna;
  logic [4:0]              zero_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign job_take = phase && job_full && !job_held_zero && (remaining == 2'd0) && !zero_busy;
  assign zero_take = job_full && job_held_zero && (remaining == 2'd0) && !zero_busy && !(|stage_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      stage_valid <= '0;
    end else if (phase) begin
      stage_valid <= {stage_valid[STAGES-2:0], job_take || (remaining != 2'd0)};
      if (job_take) begin
        remaining <= 2'd2;
      end else if (remaining != 2'd0) begin
        remaining <= remaining - 2'd1;
      end
    end
  end

  always_comb begin
    next_operation = stage[0];
    if (job_take) begin
      next_operation.antenna = job_held_antenna;
      next_operation.slot = job_held_slot;
      next_operation.index = 2'd0;
      next_operation.bin = job_held_centre - 9'd1;
      next_operation.weight = {job_held_shift[2], job_held_shift};
      next_operation.angle = job_held_angle;
    end else begin
      next_operation.index = stage[0].index + 2'd1;
      next_operation.bin = stage[0].bin + 9'd1;
      next_operation.weight = stage[0].weight + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      if (job_take || (remaining != 2'd0)) begin
        stage[0] <= next_operation;
      end
      for (int k = 1; k < STAGES; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_busy <= 1'b0;
      zero_count <= '0;
    end else if (zero_take) begin
      zero_busy <= 1'b1;
      zero_count <= '0;
    end else if (zero_busy) begin
      zero_count <= zero_count + 2'd1;
      if (zero_count == 2'd2) begin
        zero_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zero_take) begin
      zero_antenna <= job_held_antenna;
      zero_slot <= job_held_slot;
    end
  end

  // weight memories
  logic [1:0]           weight_ce;
  logic                 weight_we;
  logic [6:0]           weight_addr;
  logic [63:0]          weight_wdata;
  logic [1:0][63:0]     weight_rdata;
  logic [1:0]           weight_read;
  logic [1:0][2*WW-1:0] weight_q;
  logic                 update_valid;
  logic signed [WW-1:0] update_re;
  logic signed [WW-1:0] update_im;
  logic                 weight_fetch;
  logic                 weight_store;
  logic [1:0]           weight_reach;

  // the old weight of a bin, if the old window reached it
  function automatic logic reaches(input logic [3:0] weight);
    return !weight[3] && (weight[2:0] <= 3'd2);
  endfunction

  assign weight_reach = {reaches(stage[1].weight), reaches(stage[0].weight)};

  assign weight_fetch = !phase && stage_valid[0] && weight_reach[0];
  assign weight_store = update_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_ce <= '0;
    end else begin
      weight_ce <= '0;
      if (zero_busy) begin
        weight_ce[zero_antenna] <= 1'b1;
      end else if (weight_fetch) begin
        weight_ce[stage[0].antenna] <= 1'b1;
      end else if (weight_store) begin
        weight_ce[stage[STAGES-1].antenna] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zero_busy) begin
      weight_we <= 1'b1;
      weight_addr <= {zero_slot, zero_count};
      weight_wdata <= '0;
    end else if (weight_fetch) begin
      weight_we <= 1'b0;
      weight_addr <= {stage[0].slot, stage[0].weight[1:0]};
    end else if (weight_store) begin
      weight_we <= 1'b1;
      weight_addr <= {stage[STAGES-1].slot, stage[STAGES-1].index};
      weight_wdata <= {{(64-2*WW){1'b0}}, update_im, update_re};
    end
  end

  spc_ram128x64 u_weight_a (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (weight_ce[0]),
    .we          (weight_we),
    .addr        (weight_addr),
    .wdata       (weight_wdata),
    .rdata       (weight_rdata[0])
  );

  spc_ram128x64 u_weight_b (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (weight_ce[1]),
    .we          (weight_we),
    .addr        (weight_addr),
    .wdata       (weight_wdata),
    .rdata       (weight_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_read <= '0;
    end else begin
      weight_read <= weight_ce & {2{!weight_we}};
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (weight_read[a]) begin
        weight_q[a] <= weight_rdata[a][2*WW-1:0];
      end
    end
  end

  logic signed [WW-1:0] weight_re;
  logic signed [WW-1:0] weight_im;
  logic signed [WW-1:0] weight_held_re;
  logic signed [WW-1:0] weight_held_im;
  logic signed [WW-8:0] estimate_re;
  logic signed [WW-8:0] estimate_im;

  always_ff @(posedge clk) begin
    if (phase && stage_valid[1]) begin
      if (weight_reach[1]) begin
        {weight_im, weight_re} <= weight_q[stage[1].antenna];
      end else begin
        weight_re <= '0;
        weight_im <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!phase && stage_valid[2]) begin
      estimate_re <= (WW-7)'(((WW+1)'(weight_re) + (WW+1)'(128)) >>> 8);
      estimate_im <= (WW-7)'(((WW+1)'(weight_im) + (WW+1)'(128)) >>> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (phase && stage_valid[2]) begin
      weight_held_re <= weight_re;
      weight_held_im <= weight_im;
    end
  end

  // spectrum buffers
  logic [1:0]        spec_ce;
  logic [1:0]        spec_we;
  logic [1:0][7:0]   spec_addr;
  logic [1:0][63:0]  spec_wdata;
  logic [1:0][63:0]  spec_rdata;
  logic [1:0]        spec_read;
  logic [1:0][63:0]  spec_q;
  logic [63:0]       merged_word;
  logic [63:0]       cleaned_word;
  logic              cancel_read;
  logic              cancel_write;

  assign cancel_read = phase && stage_valid[1];
  assign cancel_write = !phase && stage_valid[3];

  // port selects in priority order: spectrum write, inverse read, tracker read,
  // cancel read, cancel write. the tracker's read arrives late, so the others
  // are resolved first and its select is the last mux. write data is loaded
  // for every cancel write, because the macro ignores it on a read.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       stream_select;
    logic       own_select;
    logic       own_we;
    logic [7:0] own_addr;
    logic       cancel_select;
    logic       cancel_we;
    logic [7:0] cancel_addr;
    logic       track_select;

    assign stream_select = stream_write && (stream_buffer == 1'(b));
    assign own_select = stream_select || (inverse_active && (inverse_buffer == 1'(b)));
    assign own_we = stream_select;
    assign own_addr = stream_select ? stream_bin[7:0] : inverse_bin[7:0];

    assign cancel_select = (cancel_read && (stage[1].antenna == 1'(b))) || (cancel_write && (stage[3].antenna == 1'(b)));
    assign cancel_we = !(cancel_read && (stage[1].antenna == 1'(b)));
    assign cancel_addr = cancel_we ? stage[3].bin[7:0] : stage[1].bin[7:0];

    assign track_select = spec_read_valid && (spec_read_antenna == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spec_ce[b] <= 1'b0;
      end else begin
        spec_ce[b] <= own_select || track_select || cancel_select;
      end
    end

    always_ff @(posedge clk) begin
      if (own_select) begin
        spec_we[b] <= own_we;
        spec_addr[b] <= own_addr;
      end else if (track_select) begin
        spec_we[b] <= 1'b0;
        spec_addr[b] <= spec_read_bin[7:0];
      end else if (cancel_select) begin
        spec_we[b] <= cancel_we;
        spec_addr[b] <= cancel_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (stream_select) begin
        spec_wdata[b] <= {stream_point, stream_low};
      end else if (cancel_write && (stage[3].antenna == 1'(b))) begin
        spec_wdata[b] <= cleaned_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spec_read[b] <= 1'b0;
      end else begin
        spec_read[b] <= spec_ce[b] && !spec_we[b];
      end
    end

    always_ff @(posedge clk) begin
      if (spec_read[b]) begin
        spec_q[b] <= spec_rdata[b];
      end
    end
  end

  spc_ram256x64 u_spec_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (spec_ce[0]),
    .we          (spec_we[0]),
    .addr        (spec_addr[0]),
    .wdata       (spec_wdata[0]),
    .rdata       (spec_rdata[0])
  );

  spc_ram256x64 u_spec_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (spec_ce[1]),
    .we          (spec_we[1]),
    .addr        (spec_addr[1]),
    .wdata       (spec_wdata[1]),
    .rdata       (spec_rdata[1])
  );

  // The previous operation writes its word one cycle after this one reads it,
  // so a read of the same word takes the merged word instead.
  logic forward;

  always_ff @(posedge clk) begin
    if (phase && stage_valid[2]) begin
      forward <= stage_valid[3] && (stage[3].antenna == stage[2].antenna) && (stage[3].bin[7:0] == stage[2].bin[7:0]);
    end
  end

  // subtract the estimate
  logic [63:0]          word;
  logic signed [W-1:0]  sample_re;
  logic signed [W-1:0]  sample_im;
  logic signed [WW-7:0] difference_re;
  logic signed [WW-7:0] difference_im;
  logic signed [W-1:0]  error_re;
  logic signed [W-1:0]  error_im;
  logic signed [W-1:0]  error_held_re;
  logic signed [W-1:0]  error_held_im;

  function automatic logic signed [W-1:0] saturate(input logic signed [WW-7:0] value);
    if (value > (WW-6)'(SAMPLE_MAX)) begin
      return SAMPLE_MAX;
    end else if (value < (WW-6)'(SAMPLE_MIN)) begin
      return SAMPLE_MIN;
    end else begin
      return value[W-1:0];
    end
  endfunction

  assign word = forward ? merged_word : spec_q[stage[3].antenna];
  assign sample_re = stage[3].bin[8] ? word[32+W-1:32] : word[W-1:0];
  assign sample_im = stage[3].bin[8] ? word[48+W-1:48] : word[16+W-1:16];
  assign difference_re = (WW-6)'(sample_re) - (WW-6)'(estimate_re);
  assign difference_im = (WW-6)'(sample_im) - (WW-6)'(estimate_im);
  assign error_re = saturate(difference_re);
  assign error_im = saturate(difference_im);
  assign cleaned_word = stage[3].bin[8] ? {pack(error_re, error_im), word[31:0]} : {word[63:32], pack(error_re, error_im)};

  always_ff @(posedge clk) begin
    if (cancel_write) begin
      merged_word <= cleaned_word;
      error_held_re <= error_re;
      error_held_im <= error_im;
    end
  end

  // weight update
  spc_lms_update u_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_step      (cfg_step),
    .cfg_leak      (cfg_leak),
    .in_valid      (phase && stage_valid[3]),
    .in_weight_re  (weight_held_re),
    .in_weight_im  (weight_held_im),
    .in_error_re   (error_held_re),
    .in_error_im   (error_held_im),
    .in_angle      (stage[3].angle),
    .out_valid     (update_valid),
    .out_weight_re (update_re),
    .out_weight_im (update_im)
  );

  // read returns: tracker bins and the inverse stream
  logic [2:0] return_valid;
  logic [2:0] return_antenna;
  logic [2:0] return_high;
  logic [2:0] inverse_valid;
  logic [2:0] inverse_high;
  logic [2:0] inverse_from;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      inverse_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], spec_read_valid};
      inverse_valid <= {inverse_valid[1:0], inverse_active};
    end
  end

  always_ff @(posedge clk) begin
    return_antenna <= {return_antenna[1:0], spec_read_antenna};
    return_high <= {return_high[1:0], spec_read_bin[8]};
    inverse_from <= {inverse_from[1:0], inverse_buffer};
    inverse_high <= {inverse_high[1:0], inverse_bin[8]};
  end


  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      spec_data_re <= return_high[2] ? spec_q[return_antenna[2]][32+W-1:32] : spec_q[return_antenna[2]][W-1:0];
      spec_data_im <= return_high[2] ? spec_q[return_antenna[2]][48+W-1:48] : spec_q[return_antenna[2]][16+W-1:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= inverse_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_valid[2]) begin
      inv_re <= inverse_high[2] ? spec_q[inverse_from[2]][32+W-1:32] : spec_q[inverse_from[2]][W-1:0];
      inv_im <= inverse_high[2] ? spec_q[inverse_from[2]][48+W-1:48] : spec_q[inverse_from[2]][16+W-1:16];
    end
  end

endmodule
