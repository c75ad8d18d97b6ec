module spc_sched
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_ready,
  input  logic        engine_point,
  output logic        frame_start,
  output logic [11:0] frame_cycle,
  output logic        frame_first,
  output logic        engine_enable,
  output logic        in_start,
  output logic [11:0] engine_cycles
);

  localparam logic [11:0] LAST_CYCLE = 12'hfff;

  logic        frame_start_q;
  logic [11:0] frame_cycle_q;
  logic        frame_seen_q;
  logic        frame_first_q;
  logic        engine_enable_q;
  logic        in_start_q;

  // frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      frame_cycle_q <= LAST_CYCLE;
    end else begin
      frame_start_q <= frame_ready;
      if (frame_ready) begin
        frame_cycle_q <= '0;
      end else if (frame_cycle_q != LAST_CYCLE) begin
        frame_cycle_q <= frame_cycle_q + 12'd1;
      end
    end
  end

  // first frame after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen_q <= 1'b0;
      frame_first_q <= 1'b1;
    end else if (frame_ready) begin
      frame_seen_q <= 1'b1;
      frame_first_q <= !frame_seen_q;
    end
  end

  // engine slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable_q <= 1'b0;
      in_start_q <= 1'b0;
    end else begin
      if (frame_ready) begin
        engine_enable_q <= 1'b1;
      end else if (frame_cycle_q == 12'(ENGINE_STOP - 1)) begin
        engine_enable_q <= 1'b0;
      end
      in_start_q <= frame_cycle_q == 12'(ENGINE_START - 1);
    end
  end

  // engine cycles of the last complete frame
  // the count restarts at frame cycle 0 and not at t(j), which is the same count
  // because no point enters the engine before frame cycle 8.
  logic        engine_point_q;
  logic [11:0] engine_count_q;
  logic [11:0] engine_cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_point_q <= 1'b0;
      engine_count_q <= '0;
      engine_cycles_q <= '0;
    end else begin
      engine_point_q <= engine_point;
      if (frame_start_q) begin
        engine_count_q <= '0;
        engine_cycles_q <= engine_count_q;
      end else if (engine_point_q) begin
        engine_count_q <= engine_count_q + 12'd1;
      end
    end
  end

  assign frame_start = frame_start_q;
  assign frame_cycle = frame_cycle_q;
  assign frame_first = frame_first_q;
  assign engine_enable = engine_enable_q;
  assign in_start = in_start_q;
  assign engine_cycles = engine_cycles_q;

endmodule
