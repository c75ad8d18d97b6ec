module spc_tracker_candidates
  import spc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              frame_start,
  input  logic                              point_valid,
  input  logic                              point_antenna,
  input  logic [8:0]                        point_bin,
  input  logic [FFT_WIDTH-1:0]              point_re,
  input  logic [FFT_WIDTH-1:0]              point_im,
  input  logic [1:0][15:0]                  threshold,
  input  logic [1:0][SLOTS-1:0]             slot_active,
  input  logic [1:0][SLOTS-1:0][14:0]       slot_position,
  output logic [1:0][3:0]                   candidate_valid,
  output logic [1:0][3:0][8:0]              candidate_bin,
  output logic [1:0][3:0][FFT_WIDTH:0]      candidate_magnitude
);

  localparam int ZONE_GROUPS = 8;
  localparam int GROUP_SLOTS = SLOTS / ZONE_GROUPS;

  // input register
  logic                 sample_valid;
  logic                 sample_antenna;
  logic [8:0]           sample_bin;
  logic [FFT_WIDTH-1:0] sample_re;
  logic [FFT_WIDTH-1:0] sample_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      sample_antenna <= point_antenna;
      sample_bin <= point_bin;
      sample_re <= point_re;
      sample_im <= point_im;
    end
  end

  // antenna select copies
  // the select is copied for each group of four slots, because one flop that loaded
  // all 320 zone registers was the worst setup path of the block. keep stops
  // synthesis from merging the copies back into one flop.
  logic [ZONE_GROUPS-1:0] zone_antenna;

  for (genvar g = 0; g < ZONE_GROUPS; g++) begin : gen_zone_antenna
    (* keep *)
    always_ff @(posedge clk) begin
      if (point_valid) begin
        zone_antenna[g] <= point_antenna;
      end
    end
  end

  // magnitude
  logic               magnitude_valid;
  logic [FFT_WIDTH:0] magnitude;

  spc_tracker_magnitude u_magnitude (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (sample_valid),
    .in_re         (sample_re),
    .in_im         (sample_im),
    .out_valid     (magnitude_valid),
    .out_magnitude (magnitude)
  );

  // each slot's zone (centre - 2 to centre + 2) is registered for the antenna of the
  // point, so the antenna select and the centre rounding stay out of the distance
  // check, which has the next cycle to itself
  logic [SLOTS-1:0]      slot_antenna;
  logic [SLOTS-1:0]      zone_active;
  logic [SLOTS-1:0][8:0] zone_first;
  logic                  antenna_delayed [2];
  logic [8:0]            bin_delayed [2];

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_antenna
    assign slot_antenna[s] = zone_antenna[s / GROUP_SLOTS];
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        zone_active[s] <= slot_active[slot_antenna[s]][s];
        zone_first[s] <= slot_position[slot_antenna[s]][s][14:6] + 9'(slot_position[slot_antenna[s]][s][5]) - 9'd2;
      end
      antenna_delayed[0] <= sample_antenna;
      bin_delayed[0] <= sample_bin;
    end
  end

  // distance check
  logic [SLOTS-1:0] close;
  logic             near;

  for (genvar s = 0; s < SLOTS; s++) begin : g_close
    logic [8:0] offset;

    assign offset = bin_delayed[0] - zone_first[s];
    assign close[s] = zone_active[s] && (offset < 9'd5);
  end

  always_ff @(posedge clk) begin
    near <= |close;
    antenna_delayed[1] <= antenna_delayed[0];
    bin_delayed[1] <= bin_delayed[0];
  end

  // scan pair of the frame
  logic [7:0] scan_group;

  // starts at all ones so that the first frame after reset scans bins 0 and 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_group <= '1;
    end else if (frame_start) begin
      scan_group <= scan_group + 8'd1;
    end
  end

  // threshold
  logic               level_valid;
  logic               level_pass;
  logic               level_scan;
  logic               level_antenna;
  logic [8:0]         level_bin;
  logic [FFT_WIDTH:0] level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      level_pass <= !near && (17'(threshold[antenna_delayed[1]]) <= 17'(magnitude));
      level_scan <= (bin_delayed[1][8:1] == scan_group);
      level_antenna <= antenna_delayed[1];
      level_bin <= bin_delayed[1];
      level <= magnitude;
    end
  end

  // ranked pair in entries 0 and 1, ties keep the earlier bin above
  logic                    antenna;
  logic [1:0]              ranked_above;
  logic                    accept;
  logic                    scan_take;
  logic [1:0]              scan_entry;
  logic [1:0]              next_valid;
  logic [1:0][8:0]         next_bin;
  logic [1:0][FFT_WIDTH:0] next_magnitude;

  assign antenna = level_antenna;
  assign accept = level_valid && level_pass && !ranked_above[1];
  assign scan_take = level_valid && level_pass && level_scan;
  assign scan_entry = {1'b1, level_bin[0]};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ranked_above[k] = candidate_valid[antenna][k] && (candidate_magnitude[antenna][k] >= level);
    end
  end

  always_comb begin
    if (ranked_above[0]) begin
      next_valid[0] = candidate_valid[antenna][0];
      next_bin[0] = candidate_bin[antenna][0];
      next_magnitude[0] = candidate_magnitude[antenna][0];
      next_valid[1] = 1'b1;
      next_bin[1] = level_bin;
      next_magnitude[1] = level;
    end else begin
      next_valid[0] = 1'b1;
      next_bin[0] = level_bin;
      next_magnitude[0] = level;
      next_valid[1] = candidate_valid[antenna][0];
      next_bin[1] = candidate_bin[antenna][0];
      next_magnitude[1] = candidate_magnitude[antenna][0];
    end
  end

  // entries, scan pair in 2 and 3 by bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else if (frame_start) begin
      candidate_valid <= '0;
    end else begin
      if (accept) begin
        candidate_valid[antenna][1:0] <= next_valid;
      end
      if (scan_take) begin
        candidate_valid[antenna][scan_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      candidate_bin[antenna][1:0] <= next_bin;
      candidate_magnitude[antenna][1:0] <= next_magnitude;
    end
    if (scan_take) begin
      candidate_bin[antenna][scan_entry] <= level_bin;
      candidate_magnitude[antenna][scan_entry] <= level;
    end
  end

endmodule
