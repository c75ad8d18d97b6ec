module spc_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [11:0]  engine_cycles,
  input  logic         settings_req,
  input  logic [121:0] settings_data,
  output logic         settings_ack,
  output logic         core_need,
  input  logic         status_req,
  input  logic [6:0]   status_addr,
  output logic         status_ack,
  output logic [15:0]  status_data,
  output logic [6:0]   tracker_status_addr,
  input  logic [15:0]  tracker_status_data,
  output logic         cfg_cancel_enable,
  output logic         cfg_acquire_enable,
  output logic [7:0]   cfg_step,
  output logic [15:0]  cfg_leak,
  output logic [15:0]  cfg_thresh_a,
  output logic [15:0]  cfg_thresh_b,
  output logic [31:0]  cfg_enable_a,
  output logic [31:0]  cfg_enable_b
);

  // requests from the ring
  logic settings_req_sync;
  logic status_req_sync;

  spc_sync u_sync_settings_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_req),
    .q     (settings_req_sync)
  );

  spc_sync u_sync_status_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // settings shadow
  logic         shadow_load;
  logic [121:0] shadow;

  assign shadow_load = settings_req_sync && !settings_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      core_need <= 1'b1;
    end else if (shadow_load) begin
      settings_ack <= 1'b1;
      core_need <= 1'b0;
    end else if (!settings_req_sync) begin
      settings_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      shadow <= settings_data;
    end
  end

  // active copy
  // the shadow has no reset and is taken only after a move has landed since the
  // core reset. until then the reset values stay in force.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cancel_enable <= 1'b1;
      cfg_acquire_enable <= 1'b1;
      cfg_step <= 8'h80;
      cfg_leak <= 16'h0000;
      cfg_thresh_a <= 16'h0200;
      cfg_thresh_b <= 16'h0200;
      cfg_enable_a <= 32'hffff_ffff;
      cfg_enable_b <= 32'hffff_ffff;
    end else if (frame_start && !core_need) begin
      cfg_cancel_enable <= shadow[0];
      cfg_acquire_enable <= shadow[1];
      cfg_step <= shadow[9:2];
      cfg_leak <= shadow[25:10];
      cfg_thresh_a <= shadow[41:26];
      cfg_thresh_b <= shadow[57:42];
      cfg_enable_a <= shadow[89:58];
      cfg_enable_b <= shadow[121:90];
    end
  end

  // status answers
  // a request is a toggle of status_req, and status_ack toggles with the answer
  localparam logic [6:0] ADDR_ENGINE = 7'h18;

  logic       status_start;
  logic [1:0] status_wait;

  assign status_start = status_req_sync != status_ack && status_wait == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_wait <= 2'b00;
      status_ack <= 1'b0;
    end else begin
      status_wait <= {status_wait[0], status_start};
      if (status_wait[1]) begin
        status_ack <= !status_ack;
      end
    end
  end

  // ENGINE is answered here, every other status address by the tracker
  logic status_engine;

  always_ff @(posedge clk) begin
    if (status_start) begin
      tracker_status_addr <= status_addr;
      status_engine <= status_addr == ADDR_ENGINE;
    end
    if (status_wait[1]) begin
      status_data <= status_engine ? {4'd0, engine_cycles} : tracker_status_data;
    end
  end

endmodule
