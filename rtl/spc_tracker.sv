module spc_tracker
  import spc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 frame_start,
  input  logic [11:0]          frame_cycle,
  input  logic                 frame_first,

  input  logic                 fft_out_valid,
  input  logic                 fft_out_inverse,
  input  logic [8:0]           fft_out_bin,
  input  logic [FFT_WIDTH-1:0] fft_out_re,
  input  logic [FFT_WIDTH-1:0] fft_out_im,

  input  logic                 cfg_cancel_enable,
  input  logic                 cfg_acquire_enable,
  input  logic [15:0]          cfg_thresh_a,
  input  logic [15:0]          cfg_thresh_b,
  input  logic [31:0]          cfg_enable_a,
  input  logic [31:0]          cfg_enable_b,

  input  logic [6:0]           status_addr,
  output logic [15:0]          status_data,

  output logic                 spec_read_valid,
  output logic                 spec_read_antenna,
  output logic [8:0]           spec_read_bin,
  input  logic [FFT_WIDTH-1:0] spec_data_re,
  input  logic [FFT_WIDTH-1:0] spec_data_im,

  output logic                 job_valid,
  input  logic                 job_ready,
  output logic                 job_zero,
  output logic                 job_antenna,
  output logic [4:0]           job_slot,
  output logic [8:0]           job_centre,
  output logic [2:0]           job_shift,
  output logic [7:0]           job_angle
);

  localparam int MAG = FFT_WIDTH + 1;
  localparam int WORK_DELAY = 4;
  localparam int WORK_A_START = SPECTRUM_A_START + SLOT_CYCLES + WORK_DELAY;
  localparam int WORK_B_START = SPECTRUM_B_START + SLOT_CYCLES + WORK_DELAY;
  localparam int READ_LATENCY = 6;
  localparam int TAG_WIDTH = 2 + 5 + MAG;

  // the centre needs only position bits 14:5
  function automatic logic [8:0] centre_of(input logic [9:0] position_high);
    return position_high[9:1] + {8'd0, position_high[0]};
  endfunction

  function automatic logic near(input logic [8:0] bin, input logic [8:0] centre);
    return (bin - centre + 9'd2) < 9'd5;
  endfunction

  // settings by antenna
  logic [1:0][15:0]      threshold;
  logic [1:0][SLOTS-1:0] enable;

  assign threshold = {cfg_thresh_b, cfg_thresh_a};
  assign enable = {cfg_enable_b, cfg_enable_a};

  // slot state
  logic [1:0][SLOTS-1:0]       active;
  logic [1:0][SLOTS-1:0][14:0] position;
  logic [1:0][SLOTS-1:0][3:0]  count;
  logic [1:0][SLOTS-1:0]       prev_above;
  logic [1:0][SLOTS-1:0]       lock;

  logic [2:0] frame_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_index <= '0;
    end else if (frame_start) begin
      frame_index <= frame_index + 3'd1;
    end
  end

  // acquisition candidates, collected while each spectrum is written
  logic                          point_valid;
  logic                          collect;
  logic [1:0][3:0]               candidate_valid;
  logic [1:0][3:0][8:0]          candidate_bin;
  logic [1:0][3:0][MAG-1:0]      candidate_magnitude;

  assign collect = cfg_acquire_enable && !frame_first;
  assign point_valid = fft_out_valid && !fft_out_inverse && collect;

  spc_tracker_candidates u_candidates (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_start         (frame_start),
    .point_valid         (point_valid),
    .point_antenna       (frame_cycle >= 12'(SPECTRUM_B_START)),
    .point_bin           (fft_out_bin),
    .point_re            (fft_out_re),
    .point_im            (fft_out_im),
    .threshold           (threshold),
    .slot_active         (active),
    .slot_position       (position),
    .candidate_valid     (candidate_valid),
    .candidate_bin       (candidate_bin),
    .candidate_magnitude (candidate_magnitude)
  );

  // work sequence of one antenna
  typedef enum logic [2:0] {
    IDLE,
    TRACK,
    ACQUIRE,
    DRAIN,
    DECIDE,
    CANCEL
  } step_t;

  step_t      step;
  logic       antenna;
  logic       work_start;
  logic       work_antenna;
  logic       cancel;
  logic [4:0] scan;
  logic       scan_done;
  logic       fetch_valid;
  logic [4:0] fetch_slot;
  logic [14:0] fetch_position;
  logic [3:0]  fetch_count;
  logic        fetch_above;
  logic       fetch_take;
  logic       read_busy;
  logic [2:0] read_index;
  logic [4:0] read_slot;
  logic [8:0] read_centre;
  logic       read_last;
  logic       pipeline_busy;
  logic [1:0] decide_index;
  logic [1:0] decide_phase;
  logic       job_free;

  logic       release_valid;

  assign work_start = (step == IDLE) && ((frame_cycle == 12'(WORK_A_START)) || (frame_cycle == 12'(WORK_B_START)));
  assign work_antenna = (frame_cycle == 12'(WORK_B_START));
  assign job_free = !job_valid || job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna <= 1'b0;
      cancel <= 1'b0;
    end else if (work_start) begin
      antenna <= work_antenna;
      cancel <= cfg_cancel_enable && !frame_first;
    end
  end

  // Settings, candidates and free slots of the antenna at work are selected
  // into registers that follow the antenna one cycle late, to keep the antenna
  // flop off the wide selects. Nothing reads them in the first cycles of a
  // work phase, and the candidates are complete before it starts.
  logic                 antenna_late;
  logic [15:0]          work_threshold;
  logic [3:0]           work_candidate_valid;
  logic [3:0][8:0]      work_candidate_bin;
  logic [3:0][MAG-1:0]  work_candidate_magnitude;
  logic [SLOTS-1:0]     work_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      antenna_late <= 1'b0;
    end else begin
      antenna_late <= antenna;
    end
  end

  always_ff @(posedge clk) begin
    work_threshold <= threshold[antenna_late];
    work_candidate_valid <= candidate_valid[antenna_late];
    work_candidate_bin <= candidate_bin[antenna_late];
    work_candidate_magnitude <= candidate_magnitude[antenna_late];
    work_free <= ~active[antenna_late] & enable[antenna_late];
  end

  // slot scan, shared by tracking and cancellation
  logic                   scan_step;
  logic                   scan_hit;
  logic                   scan_restart;
  logic [2*SLOTS-1:0]     scan_select;
  logic [2*SLOTS-1:0]     slot_active;
  logic [2*SLOTS-1:0]     slot_enable;
  logic [2*SLOTS-1:0]     slot_release;
  logic [14:0]            scan_position;
  logic [3:0]             scan_count;
  logic                   scan_above;

  assign slot_active = active;
  assign slot_enable = enable;
  assign scan_restart = work_start || ((step == DECIDE) && (decide_index == 2'd3) && (decide_phase == 2'd2));

  // the scan index also runs one-hot over both antennas, so that each select
  // line of the slot fetch drives one slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_select <= '0;
    end else if (scan_restart) begin
      scan_select <= '0;
      scan_select[(work_start ? work_antenna : antenna) ? SLOTS : 0] <= 1'b1;
    end else if (scan_step) begin
      scan_select <= {scan_select[2*SLOTS-2:SLOTS], scan_select[2*SLOTS-1], scan_select[SLOTS-2:0], scan_select[SLOTS-1]};
    end
  end

  always_comb begin
    scan_hit = 1'b0;
    scan_position = '0;
    scan_count = '0;
    scan_above = 1'b0;
    for (int k = 0; k < 2 * SLOTS; k++) begin
      scan_hit = scan_hit | (scan_select[k] & slot_active[k] & (slot_enable[k] | (step == CANCEL)));
      scan_position = scan_position | ({15{scan_select[k]}} & position[k / SLOTS][k % SLOTS]);
      scan_count = scan_count | ({4{scan_select[k]}} & count[k / SLOTS][k % SLOTS]);
      scan_above = scan_above | (scan_select[k] & prev_above[k / SLOTS][k % SLOTS]);
    end
  end

  assign scan_step = ((step == TRACK) || (step == CANCEL)) && !scan_done && (!fetch_valid || fetch_take);
  assign slot_release = scan_select & slot_active & ~slot_enable;
  assign release_valid = (step == TRACK) && scan_step && (|slot_release);
  assign read_last = read_busy && (read_index == 3'd4);
  assign fetch_take = fetch_valid && ((step == TRACK) ? (!read_busy || read_last) : job_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
      scan_done <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (scan_restart) begin
        scan <= '0;
        scan_done <= 1'b0;
      end else if (scan_step) begin
        scan <= scan + 5'd1;
        scan_done <= (scan == 5'(SLOTS - 1));
      end
      if (scan_step && scan_hit) begin
        fetch_valid <= 1'b1;
      end else if (fetch_take) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step && scan_hit) begin
      fetch_slot <= scan;
      fetch_position <= scan_position;
      fetch_count <= scan_count;
      fetch_above <= scan_above;
    end
  end

  // five reads around each tracked centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_index <= '0;
    end else if ((step == TRACK) && fetch_take) begin
      read_busy <= 1'b1;
      read_index <= '0;
    end else if (read_last) begin
      read_busy <= 1'b0;
    end else if (read_busy) begin
      read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((step == TRACK) && fetch_take) begin
      read_slot <= fetch_slot;
      read_centre <= centre_of(fetch_position[14:5]);
    end
  end

  // Old state of the slots in flight, in tracking order. This saves a second
  // read of the slot arrays when the result returns.
  localparam int FLIGHT = 8;

  logic [19:0] flight [FLIGHT];
  logic [2:0]  flight_write;
  logic [2:0]  flight_read;
  logic        flight_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write <= '0;
      flight_read <= '0;
    end else if (work_start) begin
      flight_write <= '0;
      flight_read <= '0;
    end else begin
      if ((step == TRACK) && fetch_take) begin
        flight_write <= flight_write + 3'd1;
      end
      if (flight_pop) begin
        flight_read <= flight_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((step == TRACK) && fetch_take) begin
      flight[flight_write] <= {fetch_above, fetch_count, fetch_position};
    end
  end

  // neighbour reads of the candidates
  logic [2:0] acquire_index;
  logic [1:0] acquire_rank;
  logic       acquire_read;

  assign acquire_rank = acquire_index[2:1];
  assign acquire_read = (step == ACQUIRE) && work_candidate_valid[acquire_rank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire_index <= '0;
    end else if (work_start) begin
      acquire_index <= '0;
    end else if (step == ACQUIRE) begin
      acquire_index <= acquire_index + 3'd1;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      decide_index <= '0;
      decide_phase <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (work_start) begin
            step <= TRACK;
          end
        end
        TRACK: begin
          if (scan_done && !fetch_valid && !read_busy) begin
            step <= ACQUIRE;
          end
        end
        ACQUIRE: begin
          if (acquire_index == 3'd7) begin
            step <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            step <= DECIDE;
            decide_index <= '0;
            decide_phase <= '0;
          end
        end
        DECIDE: begin
          if (decide_phase != 2'd1 || job_free) begin
            if (decide_phase == 2'd2) begin
              decide_phase <= '0;
              decide_index <= decide_index + 2'd1;
              if (decide_index == 2'd3) begin
                step <= cancel ? CANCEL : IDLE;
              end
            end else begin
              decide_phase <= decide_phase + 2'd1;
            end
          end
        end
        CANCEL: begin
          if (scan_done && !fetch_valid) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // spectrum read requests, through the canceller's buffer port
  typedef struct packed {
    logic       acquire;
    logic       last;
    logic [4:0] index;
    logic [8:0] bin;
  } read_tag_t;

  read_tag_t read_tag;
  read_tag_t tag_pipe [READ_LATENCY];
  logic [READ_LATENCY-1:0] tag_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_read_valid <= 1'b0;
    end else begin
      spec_read_valid <= read_busy || acquire_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_busy) begin
      spec_read_bin <= read_centre + {6'd0, read_index} - 9'd2;
      read_tag <= '{acquire: 1'b0, last: read_last, index: read_slot, bin: read_centre};
    end else if (acquire_read) begin
      spec_read_bin <= acquire_index[0] ? work_candidate_bin[acquire_rank] + 9'd1 : work_candidate_bin[acquire_rank] - 9'd1;
      read_tag <= '{acquire: 1'b1, last: acquire_index[0], index: {3'd0, acquire_rank}, bin: work_candidate_bin[acquire_rank]};
    end
  end

  // own copy of the antenna for the canceller's buffer select, loaded with each request
  always_ff @(posedge clk) begin
    if (read_busy || acquire_read) begin
      spec_read_antenna <= antenna;
    end
  end

  // the canceller returns the bin four cycles after the request, the magnitude follows two later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], spec_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= read_tag;
    for (int k = 1; k < READ_LATENCY; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  logic           data_valid;
  logic           magnitude_valid;
  logic [MAG-1:0] magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= tag_valid[2];
    end
  end

  spc_tracker_magnitude u_magnitude (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (data_valid),
    .in_re         (spec_data_re),
    .in_im         (spec_data_im),
    .out_valid     (magnitude_valid),
    .out_magnitude (magnitude)
  );

  // window of five magnitudes
  logic [MAG-1:0] window [5];
  logic           window_valid;
  read_tag_t      window_tag;

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      for (int k = 0; k < 4; k++) begin
        window[k] <= window[k+1];
      end
      window[4] <= magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= tag_valid[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    window_tag <= tag_pipe[READ_LATENCY-1];
  end

  // peak choice: centre, then left, then right, each only when strictly larger
  logic           left_wins;
  logic           right_wins;
  logic           right_beats_left;
  logic           move_right;
  logic           move_left;

  // compared on the entries as they shift in, so the choice starts from flops
  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      left_wins <= window[2] > window[3];
      right_wins <= window[4] > window[3];
      right_beats_left <= window[4] > window[2];
    end
  end

  assign move_right = left_wins ? right_beats_left : right_wins;
  assign move_left = left_wins && !move_right;

  logic           window_full;
  logic           peak_valid;
  logic [MAG-1:0] peak_left;
  logic [MAG-1:0] peak_centre;
  logic [MAG-1:0] peak_right;
  logic [8:0]     peak_bin;
  logic [TAG_WIDTH-1:0] peak_tag;
  logic           peak_flag;

  always_comb begin
    if (window_tag.acquire) begin
      peak_flag = (work_candidate_magnitude[window_tag.index[1:0]] > window[3]) && (work_candidate_magnitude[window_tag.index[1:0]] >= window[4]);
    end else if (move_right) begin
      peak_flag = (17'(work_threshold) <= 17'(window[3]));
    end else if (move_left) begin
      peak_flag = (17'(work_threshold) <= 17'(window[1]));
    end else begin
      peak_flag = (17'(work_threshold) <= 17'(window[2]));
    end
  end

  assign window_full = window_valid && window_tag.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= window_full;
    end
  end

  always_ff @(posedge clk) begin
    if (window_full) begin
      if (window_tag.acquire) begin
        peak_left <= window[3];
        peak_centre <= work_candidate_magnitude[window_tag.index[1:0]];
        peak_right <= window[4];
        peak_bin <= window_tag.bin;
        peak_tag <= {window_tag.acquire, peak_flag, window_tag.index, work_candidate_magnitude[window_tag.index[1:0]]};
      end else if (move_right) begin
        peak_left <= window[2];
        peak_centre <= window[3];
        peak_right <= window[4];
        peak_bin <= window_tag.bin + 9'd1;
        peak_tag <= {window_tag.acquire, peak_flag, window_tag.index, window[3]};
      end else if (move_left) begin
        peak_left <= window[0];
        peak_centre <= window[1];
        peak_right <= window[2];
        peak_bin <= window_tag.bin - 9'd1;
        peak_tag <= {window_tag.acquire, peak_flag, window_tag.index, window[1]};
      end else begin
        peak_left <= window[1];
        peak_centre <= window[2];
        peak_right <= window[3];
        peak_bin <= window_tag.bin;
        peak_tag <= {window_tag.acquire, peak_flag, window_tag.index, window[2]};
      end
    end
  end

  // interpolation
  logic                 interp_valid;
  logic [14:0]          interp_position;
  logic [TAG_WIDTH-1:0] interp_tag;
  logic                 interp_busy;
  logic                 interp_acquire;
  logic                 interp_flag;
  logic [4:0]           interp_index;
  logic [MAG-1:0]       interp_magnitude;

  spc_tracker_interp #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (peak_valid),
    .in_left      (peak_left),
    .in_centre    (peak_centre),
    .in_right     (peak_right),
    .in_bin       (peak_bin),
    .in_tag       (peak_tag),
    .out_valid    (interp_valid),
    .out_position (interp_position),
    .out_tag      (interp_tag),
    .busy         (interp_busy)
  );

  assign {interp_acquire, interp_flag, interp_index, interp_magnitude} = interp_tag;

  // candidate results
  logic [3:0]       candidate_peak;
  logic [3:0][14:0] candidate_position;
  logic [3:0]       blocked;

  always_ff @(posedge clk) begin
    if (interp_valid && interp_acquire) begin
      candidate_peak[interp_index[1:0]] <= interp_flag;
      candidate_position[interp_index[1:0]] <= interp_position;
    end
  end

  // tracking result, first the old state of the slot
  logic           update_valid;
  logic [4:0]     update_slot;
  logic [14:0]    update_found;
  logic           update_above;
  logic [MAG-1:0] update_magnitude;
  logic [14:0]    update_old_position;
  logic [3:0]     update_old_count;
  logic           update_old_above;

  assign flight_pop = interp_valid && !interp_acquire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= interp_valid && !interp_acquire;
    end
  end

  always_ff @(posedge clk) begin
    if (interp_valid && !interp_acquire) begin
      update_slot <= interp_index;
      update_found <= interp_position;
      update_above <= interp_flag;
      update_magnitude <= interp_magnitude;
      {update_old_above, update_old_count, update_old_position} <= flight[flight_read];
    end
  end

  // then the new state
  logic        update_keep;
  logic [14:0] update_position;
  logic [3:0]  update_count;
  logic        update_lock_check;

  assign update_keep = update_above || update_old_above;
  assign update_position = update_above ? update_found : update_old_position;
  assign update_count = (update_old_count >= 4'd8) ? 4'd8 : update_old_count + 4'd1;
  assign update_lock_check = update_above && (update_count == 4'd8);

  logic       shift_valid;
  logic [4:0] shift_slot;
  logic [2:0] shift_step;
  logic [8:0] shift_new_centre;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= update_valid && update_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      shift_slot <= update_slot;
      shift_step <= 3'(centre_of(update_position[14:5]) - centre_of(update_old_position[14:5]));
      shift_new_centre <= centre_of(update_position[14:5]);
    end
  end

  // centre moves, kept for the weights
  logic [SLOTS-1:0][2:0] shift;

  // acquisition, one candidate every three cycles in rank order
  logic               acquire_go;
  logic [4:0]         acquire_slot;
  logic [2*SLOTS-1:0] acquire_target;
  logic [14:0]        acquire_position;
  logic [MAG-1:0]     acquire_magnitude;
  logic               acquire_valid;
  logic [8:0]         acquire_centre;
  logic [4:0]         free_slot;
  logic [SLOTS-1:0]   free_first;
  logic               free_found;

  always_comb begin
    free_slot = '0;
    free_first = '0;
    free_found = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (work_free[s]) begin
        free_slot = 5'(s);
        free_first = '0;
        free_first[s] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  // the winner's position and magnitude are held here so that the slot write
  // in the next phase does not go through the candidate select
  always_ff @(posedge clk) begin
    if ((step == DECIDE) && (decide_phase == 2'd0)) begin
      acquire_go <= work_candidate_valid[decide_index] && candidate_peak[decide_index] && !blocked[decide_index] && free_found;
      acquire_slot <= free_slot;
      acquire_target <= antenna ? {free_first, {SLOTS{1'b0}}} : {{SLOTS{1'b0}}, free_first};
      acquire_position <= candidate_position[decide_index];
      acquire_magnitude <= work_candidate_magnitude[decide_index];
    end
  end

  assign acquire_valid = (step == DECIDE) && (decide_phase == 2'd1) && job_free && acquire_go;

  always_ff @(posedge clk) begin
    if (acquire_valid) begin
      acquire_centre <= centre_of(acquire_position[14:5]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else if (work_start) begin
      blocked <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (shift_valid && near(work_candidate_bin[r], shift_new_centre)) begin
          blocked[r] <= 1'b1;
        end
        if ((step == DECIDE) && (decide_phase == 2'd2) && acquire_go && near(work_candidate_bin[r], acquire_centre)) begin
          blocked[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (shift_valid && (shift_slot == 5'(s))) begin
        shift[s] <= shift_step;
      end
      if (acquire_valid && (acquire_slot == 5'(s))) begin
        shift[s] <= '0;
      end
    end
  end

  // history port: new entries first, then the lock check
  logic [SLOTS-1:0] pending;
  logic             lock_request;
  logic             lock_request_write;
  logic [7:0]       lock_request_address;
  logic [33:0]      lock_request_data;
  logic             lock_take;
  logic [4:0]       lock_take_slot;
  logic             lock_result_valid;
  logic [4:0]       lock_result_slot;
  logic             lock_result;
  logic             history_write;
  logic [7:0]       history_write_address;
  logic [33:0]      history_write_data;
  logic [1:0]       history_ce;
  logic             history_we;
  logic [7:0]       history_addr;
  logic [33:0]      history_wdata;
  logic [1:0][33:0] history_rdata;
  logic [33:0]      history_q;
  logic [1:0]       history_read;

  always_comb begin
    history_write = 1'b0;
    history_write_address = {update_slot, frame_index};
    history_write_data = {1'b0, 1'b1, 17'(acquire_magnitude), acquire_position};
    if (update_valid && update_keep) begin
      history_write = 1'b1;
      history_write_data = {1'b0, update_above, 17'(update_magnitude), update_position};
    end else if (acquire_valid) begin
      history_write = 1'b1;
      history_write_address = {acquire_slot, frame_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_ce <= '0;
    end else begin
      history_ce[0] <= !antenna && (history_write || lock_request);
      history_ce[1] <= antenna && (history_write || lock_request);
    end
  end

  always_ff @(posedge clk) begin
    if (history_write) begin
      history_we <= 1'b1;
      history_addr <= history_write_address;
      history_wdata <= history_write_data;
    end else if (lock_request) begin
      history_we <= lock_request_write;
      history_addr <= lock_request_address;
      history_wdata <= lock_request_data;
    end
  end

  spc_ram256x34 u_hist_a (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (history_ce[0]),
    .we          (history_we),
    .addr        (history_addr),
    .wdata       (history_wdata),
    .rdata       (history_rdata[0])
  );

  spc_ram256x34 u_hist_b (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (history_ce[1]),
    .we          (history_we),
    .addr        (history_addr),
    .wdata       (history_wdata),
    .rdata       (history_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_read <= '0;
    end else begin
      history_read <= history_ce & {2{!history_we}};
    end
  end

  // only the memory of the antenna at work is read, so one register serves both
  always_ff @(posedge clk) begin
    if (|history_read) begin
      history_q <= history_read[1] ? history_rdata[1] : history_rdata[0];
    end
  end

  spc_tracker_lock u_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending         (pending),
    .frame_index     (frame_index),
    .grant           (!history_write),
    .history_data    (history_q[32:0]),
    .request         (lock_request),
    .request_write   (lock_request_write),
    .request_address (lock_request_address),
    .request_data    (lock_request_data),
    .take            (lock_take),
    .take_slot       (lock_take_slot),
    .result_valid    (lock_result_valid),
    .result_slot     (lock_result_slot),
    .result_lock     (lock_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lock_take && (lock_take_slot == 5'(s))) begin
          pending[s] <= 1'b0;
        end
        if (update_valid && update_lock_check && (update_slot == 5'(s))) begin
          pending[s] <= 1'b1;
        end
      end
    end
  end

  // slot state updates, one write port for the antenna at work, with the
  // antenna folded into each slot select
  logic [2*SLOTS-1:0] update_target;
  logic [2*SLOTS-1:0] lock_target;
  logic [2*SLOTS-1:0] write_select;
  logic [2*SLOTS-1:0] active_clear;
  logic [2*SLOTS-1:0] active_set;
  logic [2*SLOTS-1:0] lock_clear;
  logic [2*SLOTS-1:0] lock_write;
  logic [14:0]        write_position;
  logic [3:0]         write_count;
  logic               write_above;

  always_comb begin
    update_target = '0;
    lock_target = '0;
    update_target[{antenna, update_slot}] = 1'b1;
    lock_target[{antenna, lock_result_slot}] = 1'b1;
  end

  always_comb begin
    write_select = '0;
    active_clear = '0;
    active_set = '0;
    lock_clear = '0;
    lock_write = '0;
    if (release_valid) begin
      active_clear = slot_release;
      lock_clear = slot_release;
    end
    if (update_valid) begin
      write_select = write_select | (update_target & {2*SLOTS{update_keep}});
      active_clear = active_clear | (update_target & {2*SLOTS{!update_keep}});
      lock_clear = lock_clear | (update_target & {2*SLOTS{!update_lock_check}});
    end
    if (acquire_valid) begin
      write_select = write_select | acquire_target;
      active_set = acquire_target;
      lock_clear = lock_clear | acquire_target;
    end
    if (lock_result_valid) begin
      lock_write = lock_target;
    end
  end

  assign write_position = acquire_valid ? acquire_position : update_position;
  assign write_count = acquire_valid ? 4'd1 : update_count;
  assign write_above = acquire_valid || update_above;

  // Position, count and prev_above have no reset. A slot reads them only after
  // its acquisition has written them, and POS reads zero until then.
  logic [1:0][SLOTS-1:0] acquired;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_select[a*SLOTS+s]) begin
          position[a][s] <= write_position;
          count[a][s] <= write_count;
          prev_above[a][s] <= write_above;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      acquired <= '0;
      lock <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (active_set[a*SLOTS+s]) begin
            active[a][s] <= 1'b1;
            acquired[a][s] <= 1'b1;
          end else if (active_clear[a*SLOTS+s]) begin
            active[a][s] <= 1'b0;
          end
          if (lock_write[a*SLOTS+s]) begin
            lock[a][s] <= lock_result;
          end else if (lock_clear[a*SLOTS+s]) begin
            lock[a][s] <= 1'b0;
          end
        end
      end
    end
  end

  assign pipeline_busy = spec_read_valid || (|tag_valid) || data_valid || magnitude_valid || window_valid || peak_valid || interp_busy || update_valid || shift_valid;

  // cancellation and weight clearing jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_free) begin
      job_valid <= acquire_valid || ((step == CANCEL) && fetch_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (job_free) begin
      if (acquire_valid) begin
        job_zero <= 1'b1;
        job_slot <= acquire_slot;
      end else begin
        job_zero <= 1'b0;
        job_slot <= fetch_slot;
      end
      job_antenna <= antenna;
      job_centre <= centre_of(fetch_position[14:5]);
      job_shift <= shift[fetch_slot];
      job_angle <= fetch_position[7:0] + {fetch_position[6:0], 1'b0};
    end
  end

  // status answers
  // The slot address is decoded to one line per slot before the position
  // select, because the address arrives from the settings unit late and would
  // otherwise fan out to every position bit.
  logic [2*SLOTS-1:0] status_line;
  logic [15:0]        status_position;

  always_comb begin
    status_line = '0;
    status_line[status_addr[5:0]] = 1'b1;
  end

  always_comb begin
    status_position = '0;
    for (int k = 0; k < 2 * SLOTS; k++) begin
      status_position = status_position | ({16{status_line[k] & acquired[k / SLOTS][k % SLOTS]}} & {1'b0, position[k / SLOTS][k % SLOTS]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_data <= '0;
    end else begin
      status_data <= '0;
      case (status_addr)
        7'h10: status_data <= lock[0][15:0];
        7'h11: status_data <= lock[0][31:16];
        7'h12: status_data <= lock[1][15:0];
        7'h13: status_data <= lock[1][31:16];
        7'h14: status_data <= active[0][15:0];
        7'h15: status_data <= active[0][31:16];
        7'h16: status_data <= active[1][15:0];
        7'h17: status_data <= active[1][31:16];
        default: begin
          if (status_addr[6]) begin
            status_data <= status_position;
          end
        end
      endcase
    end
  end

endmodule
