module spc
  import spc_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         smp_in_valid,
  input  logic [63:0]  smp_in_data,
  output logic         smp_out_valid,
  output logic [63:0]  smp_out_data,
  input  logic         dfe_in_valid,
  input  logic [255:0] dfe_in_data,
  output logic         dfe_out_valid,
  output logic [255:0] dfe_out_data,
  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  // chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int W = FFT_WIDTH;

  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_rst_n;

  spc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // core reset copies, one per unit
  // they clear with rst_core_n and release one edge after the synchronizer.
  // keep stops synthesis from merging them back into one flop.
  localparam int RESET_TOP = 0;
  localparam int RESET_SCHED = 1;
  localparam int RESET_FRAMER = 2;
  localparam int RESET_FFT = 3;
  localparam int RESET_CFG = 4;
  localparam int RESET_TRACKER = 5;
  localparam int RESET_LMS = 6;
  localparam int RESET_REASM = 7;
  localparam int RESET_COPIES = 8;

  logic [RESET_COPIES-1:0] unit_rst_n;

  for (genvar u = 0; u < RESET_COPIES; u++) begin : gen_reset_copy
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        unit_rst_n[u] <= 1'b0;
      end else begin
        unit_rst_n[u] <= core_rst_n;
      end
    end
  end

  spc_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // sample input port
  logic        smp_in_valid_q;
  logic [63:0] smp_in_data_q;

  always_ff @(posedge clk_core) begin
    if (!unit_rst_n[RESET_TOP]) begin
      smp_in_valid_q <= 1'b0;
    end else begin
      smp_in_valid_q <= smp_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (smp_in_valid) begin
      smp_in_data_q <= smp_in_data;
    end
  end

  // frame schedule
  logic        frame_ready;
  logic        frame_start;
  logic [11:0] frame_cycle;
  logic        frame_first;
  logic        engine_enable;
  logic        in_start;
  logic        fft_in_valid;
  logic [11:0] engine_cycles;

  spc_sched u_sched (
    .clk           (clk_core),
    .rst_n         (unit_rst_n[RESET_SCHED]),
    .frame_ready   (frame_ready),
    .engine_point  (fft_in_valid),
    .frame_start   (frame_start),
    .frame_cycle   (frame_cycle),
    .frame_first   (frame_first),
    .engine_enable (engine_enable),
    .in_start      (in_start),
    .engine_cycles (engine_cycles)
  );

  // input framer
  logic                framer_valid;
  logic signed [W-1:0] framer_re;
  logic signed [W-1:0] framer_im;

  spc_framer u_framer (
    .clk          (clk_core),
    .rst_n        (unit_rst_n[RESET_FRAMER]),
    .test_enable  (scan_en),
    .smp_in_valid (smp_in_valid_q),
    .smp_in_data  (smp_in_data_q),
    .frame_start  (frame_start),
    .frame_first  (frame_first),
    .frame_ready  (frame_ready),
    .out_valid    (framer_valid),
    .out_re       (framer_re),
    .out_im       (framer_im)
  );

  // engine input selection
  logic                inv_valid;
  logic signed [W-1:0] inv_re;
  logic signed [W-1:0] inv_im;
  logic                fft_in_inverse;
  logic signed [W-1:0] fft_in_re;
  logic signed [W-1:0] fft_in_im;

  assign fft_in_valid = framer_valid | inv_valid;
  assign fft_in_inverse = inv_valid;
  assign fft_in_re = ({W{framer_valid}} & framer_re) | ({W{inv_valid}} & inv_re);
  assign fft_in_im = ({W{framer_valid}} & framer_im) | ({W{inv_valid}} & inv_im);

  // FFT engine
  logic                fft_out_valid;
  logic                fft_out_inverse;
  logic [8:0]          fft_out_bin;
  logic signed [W-1:0] fft_out_re;
  logic signed [W-1:0] fft_out_im;

  spc_fft u_fft (
    .clk           (clk_core),
    .rst_n         (unit_rst_n[RESET_FFT]),
    .test_enable   (scan_en),
    .engine_enable (engine_enable),
    .in_start      (in_start),
    .in_valid      (fft_in_valid),
    .in_inverse    (fft_in_inverse),
    .in_re         (fft_in_re),
    .in_im         (fft_in_im),
    .out_valid     (fft_out_valid),
    .out_inverse   (fft_out_inverse),
    .out_bin       (fft_out_bin),
    .out_re        (fft_out_re),
    .out_im        (fft_out_im)
  );

  // settings and status
  logic         settings_req;
  logic [121:0] settings_data;
  logic         settings_ack;
  logic         core_need;
  logic         status_req;
  logic [6:0]   status_addr;
  logic         status_ack;
  logic [15:0]  status_data;
  logic [6:0]   tracker_status_addr;
  logic [15:0]  tracker_status_data;
  logic         cfg_cancel_enable;
  logic         cfg_acquire_enable;
  logic [7:0]   cfg_step;
  logic [15:0]  cfg_leak;
  logic [15:0]  cfg_thresh_a;
  logic [15:0]  cfg_thresh_b;
  logic [31:0]  cfg_enable_a;
  logic [31:0]  cfg_enable_b;

  spc_ring u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .settings_req   (settings_req),
    .settings_data  (settings_data),
    .settings_ack   (settings_ack),
    .core_need      (core_need),
    .status_req     (status_req),
    .status_addr    (status_addr),
    .status_ack     (status_ack),
    .status_data    (status_data)
  );

  spc_cfg u_cfg (
    .clk                 (clk_core),
    .rst_n               (unit_rst_n[RESET_CFG]),
    .frame_start         (frame_start),
    .engine_cycles       (engine_cycles),
    .settings_req        (settings_req),
    .settings_data       (settings_data),
    .settings_ack        (settings_ack),
    .core_need           (core_need),
    .status_req          (status_req),
    .status_addr         (status_addr),
    .status_ack          (status_ack),
    .status_data         (status_data),
    .tracker_status_addr (tracker_status_addr),
    .tracker_status_data (tracker_status_data),
    .cfg_cancel_enable   (cfg_cancel_enable),
    .cfg_acquire_enable  (cfg_acquire_enable),
    .cfg_step            (cfg_step),
    .cfg_leak            (cfg_leak),
    .cfg_thresh_a        (cfg_thresh_a),
    .cfg_thresh_b        (cfg_thresh_b),
    .cfg_enable_a        (cfg_enable_a),
    .cfg_enable_b        (cfg_enable_b)
  );

  // spur tracker and canceller
  logic                spec_read_valid;
  logic                spec_read_antenna;
  logic [8:0]          spec_read_bin;
  logic [W-1:0]        spec_data_re;
  logic [W-1:0]        spec_data_im;
  logic                job_valid;
  logic                job_ready;
  logic                job_zero;
  logic                job_antenna;
  logic [4:0]          job_slot;
  logic [8:0]          job_centre;
  logic [2:0]          job_shift;
  logic [7:0]          job_angle;

  spc_tracker u_tracker (
    .clk                (clk_core),
    .rst_n              (unit_rst_n[RESET_TRACKER]),
    .test_enable        (scan_en),
    .frame_start        (frame_start),
    .frame_cycle        (frame_cycle),
    .frame_first        (frame_first),
    .fft_out_valid      (fft_out_valid),
    .fft_out_inverse    (fft_out_inverse),
    .fft_out_bin        (fft_out_bin),
    .fft_out_re         (fft_out_re),
    .fft_out_im         (fft_out_im),
    .cfg_cancel_enable  (cfg_cancel_enable),
    .cfg_acquire_enable (cfg_acquire_enable),
    .cfg_thresh_a       (cfg_thresh_a),
    .cfg_thresh_b       (cfg_thresh_b),
    .cfg_enable_a       (cfg_enable_a),
    .cfg_enable_b       (cfg_enable_b),
    .status_addr        (tracker_status_addr),
    .status_data        (tracker_status_data),
    .spec_read_valid    (spec_read_valid),
    .spec_read_antenna  (spec_read_antenna),
    .spec_read_bin      (spec_read_bin),
    .spec_data_re       (spec_data_re),
    .spec_data_im       (spec_data_im),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_zero           (job_zero),
    .job_antenna        (job_antenna),
    .job_slot           (job_slot),
    .job_centre         (job_centre),
    .job_shift          (job_shift),
    .job_angle          (job_angle)
  );

  spc_lms u_lms (
    .clk               (clk_core),
    .rst_n             (unit_rst_n[RESET_LMS]),
    .test_enable       (scan_en),
    .frame_cycle       (frame_cycle),
    .fft_out_valid     (fft_out_valid),
    .fft_out_inverse   (fft_out_inverse),
    .fft_out_bin       (fft_out_bin),
    .fft_out_re        (fft_out_re),
    .fft_out_im        (fft_out_im),
    .cfg_step          (cfg_step),
    .cfg_leak          (cfg_leak),
    .spec_read_valid   (spec_read_valid),
    .spec_read_antenna (spec_read_antenna),
    .spec_read_bin     (spec_read_bin),
    .spec_data_re      (spec_data_re),
    .spec_data_im      (spec_data_im),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_zero          (job_zero),
    .job_antenna       (job_antenna),
    .job_slot          (job_slot),
    .job_centre        (job_centre),
    .job_shift         (job_shift),
    .job_angle         (job_angle),
    .inv_valid         (inv_valid),
    .inv_re            (inv_re),
    .inv_im            (inv_im)
  );

  // output reassembly
  logic        reasm_valid;
  logic [63:0] reasm_data;

  spc_reasm u_reasm (
    .clk           (clk_core),
    .rst_n         (unit_rst_n[RESET_REASM]),
    .test_enable   (scan_en),
    .frame_start   (frame_start),
    .frame_cycle   (frame_cycle),
    .point_valid   (fft_out_valid),
    .point_inverse (fft_out_inverse),
    .point_bin     (fft_out_bin),
    .point_re      (fft_out_re),
    .point_im      (fft_out_im),
    .out_valid     (reasm_valid),
    .out_data      (reasm_data)
  );

  // sample output port
  logic        smp_out_valid_q;
  logic [63:0] smp_out_data_q;

  always_ff @(posedge clk_core) begin
    if (!unit_rst_n[RESET_TOP]) begin
      smp_out_valid_q <= 1'b0;
      smp_out_data_q <= '0;
    end else begin
      smp_out_valid_q <= reasm_valid;
      if (reasm_valid) begin
        smp_out_data_q <= reasm_data;
      end
    end
  end

  assign smp_out_valid = smp_out_valid_q;
  assign smp_out_data = smp_out_data_q;

  // DFE bus
  spc_dfe u_dfe (
    .clk           (clk_core),
    .test_enable   (scan_en),
    .dfe_in_valid  (dfe_in_valid),
    .dfe_in_data   (dfe_in_data),
    .dfe_out_valid (dfe_out_valid),
    .dfe_out_data  (dfe_out_data)
  );

endmodule
