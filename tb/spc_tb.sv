`timescale 1ns/1ps

module spc_tb;

  localparam int FRAME_WORDS = 384;
  localparam int WORD_GAP = 9;
  localparam int OUTPUT_DELAY = 3273;
  localparam int LATENCY = 6720;
  localparam int STATUS_FROM = 2203;
  localparam int STATUS_UNTIL = 3456 + 1303;
  localparam int ENGINE_POINTS = 2048;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_FRAMES = 64;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam string RESET_CASE = "passthrough";
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int RING_RELEASE_EDGES = 2;

  localparam logic [6:0] CTRL = 7'h00;
  localparam logic [6:0] STEP = 7'h01;
  localparam logic [6:0] LEAK = 7'h02;
  localparam logic [6:0] THRESH_A = 7'h03;
  localparam logic [6:0] THRESH_B = 7'h04;
  localparam logic [6:0] ENABLE_A_LO = 7'h05;
  localparam logic [6:0] ENABLE_B_HI = 7'h08;
  localparam logic [6:0] ACTIVE_A_LO = 7'h14;
  localparam logic [6:0] ACTIVE_B_LO = 7'h16;
  localparam logic [6:0] LOCK_A_LO = 7'h10;
  localparam logic [6:0] ENGINE = 7'h18;
  localparam logic [6:0] POS_A = 7'h40;
  localparam logic [6:0] POS_B = 7'h60;

  localparam logic [15:0] SETTINGS_RESET [9] = '{16'h0003, 16'h0080, 16'h0000, 16'h0200, 16'h0200,
                                                 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
  localparam logic [15:0] SETTINGS_MASK [9] = '{16'h0003, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                                16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};

  real period_ns = 0.904;
  string test_name = "workload";
  int unsigned seed = 1;

  // ports
  bit clk_core = 0;
  bit clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic smp_in_valid = 0;
  logic [63:0] smp_in_data = '0;
  logic smp_out_valid;
  logic [63:0] smp_out_data;
  logic dfe_in_valid = 0;
  logic [255:0] dfe_in_data = '0;
  logic dfe_out_valid;
  logic [255:0] dfe_out_data;
  logic ring_in_frame = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_frame;
  logic [7:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  spc dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .smp_in_valid(smp_in_valid),
    .smp_in_data(smp_in_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_data(smp_out_data),
    .dfe_in_valid(dfe_in_valid),
    .dfe_in_data(dfe_in_data),
    .dfe_out_valid(dfe_out_valid),
    .dfe_out_data(dfe_out_data),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock starts on an odd picosecond so that its edges, and the bench's
  // ring-side drive points, never coincide with a core clock edge.
  initial begin
    #3.301;
    forever #5 clk_ring = ~clk_ring;
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  task automatic tick_core();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic tick_ring();
    @(posedge clk_ring);
    #1;
  endtask

  task automatic wait_core(longint cycle);
    while (core_cycle < cycle) tick_core();
  endtask

  task automatic wait_core_ready();
    while (core_cycle < core_ready) tick_core();
  endtask

  // verdict
  int errors = 0;
  bit finished = 0;

  function automatic void end_run();
    if (finished) return;
    finished = 1;
    $display("run %s: %0d mismatches, %0d core cycles", test_name, errors, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 25) $display("MISMATCH %s at %0t ps (core cycle %0d, ring cycle %0d): %s",
                               test_name, $time, core_cycle, ring_cycle, text);
    if (errors >= 60) end_run();
  endfunction

  longint watchdog_cycles = 200000;

  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_cycles) begin
      mismatch($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      end_run();
    end
  end

  // test vectors
  string case_name = "";
  logic [63:0] case_input [$];
  logic [63:0] case_output [$];
  int entry_frame [2][$];
  logic [6:0] entry_address [2][$];
  logic [15:0] entry_value [2][$];

  function automatic bit comment_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") continue;
      return line[i] == "#" || line[i] == "\n" || line[i] == "\r";
    end
    return 1;
  endfunction

  function automatic void read_words(string path, bit output_file);
    int fd;
    string line;
    logic [63:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      mismatch($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (comment_line(line)) continue;
      if ($sscanf(line, "%h", word) != 1) begin
        mismatch($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      if (output_file) case_output.push_back(word);
      else case_input.push_back(word);
    end
    $fclose(fd);
  endfunction

  // list 0 is settings.txt, list 1 is status.txt
  function automatic void read_entries(string path, int list);
    int fd;
    string line;
    int frame;
    int address;
    int value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      mismatch($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d %h %h", frame, address, value) != 3) begin
        mismatch($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      entry_frame[list].push_back(frame);
      entry_address[list].push_back(address[6:0]);
      entry_value[list].push_back(value[15:0]);
    end
    $fclose(fd);
  endfunction

  function automatic void load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    case_input.delete();
    case_output.delete();
    for (int list = 0; list < 2; list++) begin
      entry_frame[list].delete();
      entry_address[list].delete();
      entry_value[list].delete();
    end
    read_words({folder, "input.hex"}, 0);
    read_words({folder, "output.hex"}, 1);
    read_entries({folder, "settings.txt"}, 0);
    read_entries({folder, "status.txt"}, 1);
    if (case_output.size() != (case_input.size() / FRAME_WORDS) * FRAME_WORDS)
      mismatch($sformatf("case %s: %0d input words but %0d output words", name,
                         case_input.size(), case_output.size()));
    $display("case %s: %0d frames, %0d settings and %0d status entries", name,
             case_input.size() / FRAME_WORDS, entry_frame[0].size(), entry_frame[1].size());
  endfunction

  function automatic int case_frames();
    return case_input.size() / FRAME_WORDS;
  endfunction

  // core domain reset state
  bit core_held = 1;
  longint core_ready = NEVER;
  longint core_assert_cycle = 0;

  // sample acceptance, as the block must see it
  int accept_count = 0;
  longint last_accept = 0;
  longint accept_cycle [MAX_WORDS];
  longint frame_end [MAX_FRAMES];
  int frames_complete = 0;
  longint expect_cycle [$];
  int expect_index [$];

  // output statistics
  logic [63:0] last_sent = '0;
  int outputs_checked = 0;
  bit check_latency = 1;
  bit check_symmetry = 0;
  longint latency_max = 0;
  longint first_output [MAX_FRAMES];

  initial begin
    foreach (accept_cycle[i]) accept_cycle[i] = 0;
    foreach (frame_end[i]) frame_end[i] = NEVER;
    foreach (first_output[i]) first_output[i] = 0;
  end

  function automatic void clear_core_state();
    accept_count = 0;
    frames_complete = 0;
    expect_cycle.delete();
    expect_index.delete();
    last_sent = '0;
    foreach (frame_end[i]) frame_end[i] = NEVER;
  endfunction

  always @(negedge rst_core_n) begin
    core_assert_cycle = core_cycle;
    core_held = 1;
    core_ready = NEVER;
    clear_core_state();
  end

  always @(posedge clk_core) begin
    longint cycle;
    int frame;

    cycle = core_cycle;
    if (!rst_core_n) begin
      core_held = 1;
      core_ready = NEVER;
      clear_core_state();
    end else if (core_held) begin
      core_held = 0;
      core_ready = cycle + (test_mode ? 1 : CORE_RELEASE_EDGES);
    end

    if (smp_in_valid && rst_core_n && cycle >= core_ready
        && (accept_count == 0 || cycle - last_accept >= WORD_GAP)) begin
      if (accept_count < MAX_WORDS) accept_cycle[accept_count] = cycle;
      last_accept = cycle;
      if (accept_count % FRAME_WORDS == FRAME_WORDS - 1 && accept_count / FRAME_WORDS < MAX_FRAMES) begin
        frame = accept_count / FRAME_WORDS;
        frame_end[frame] = cycle;
        frames_complete = frame + 1;
        for (int m = 0; m < FRAME_WORDS; m++) begin
          expect_cycle.push_back(cycle + OUTPUT_DELAY + WORD_GAP * m);
          expect_index.push_back(FRAME_WORDS * frame + m);
        end
      end
      accept_count++;
    end
  end

  always @(negedge clk_core) begin
    longint cycle;
    int index;
    longint latency;

    cycle = core_cycle;
    while (expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
      mismatch($sformatf("output word %0d was due in cycle %0d", expect_index[0], expect_cycle[0]));
      void'(expect_cycle.pop_front());
      void'(expect_index.pop_front());
    end

    if (cycle >= 2 && cycle != core_assert_cycle) begin
      if (!rst_core_n || cycle < core_ready) begin
        if (smp_out_valid !== 1'b0) mismatch("smp_out_valid high during core reset");

        // zero after the second edge after the fall, the first one 1 ns after it
        if (cycle > core_assert_cycle + 1 && smp_out_data !== '0)
          mismatch($sformatf("smp_out_data %h during core reset", smp_out_data));
      end else if (expect_cycle.size() > 0 && expect_cycle[0] == cycle) begin
        index = expect_index.pop_front();
        void'(expect_cycle.pop_front());
        if (smp_out_valid !== 1'b1) begin
          mismatch($sformatf("case %s word %0d (frame %0d, m %0d) missing: smp_out_valid low",
                             case_name, index, index / FRAME_WORDS, index % FRAME_WORDS));
        end else begin
          if (index < case_output.size() && smp_out_data !== case_output[index])
            mismatch($sformatf("case %s word %0d (frame %0d, m %0d): expected %h, seen %h", case_name,
                               index, index / FRAME_WORDS, index % FRAME_WORDS, case_output[index], smp_out_data));
          if (check_symmetry && smp_out_data[31:0] !== smp_out_data[63:32])
            mismatch($sformatf("word %0d: antennas differ on equal inputs, %h", index, smp_out_data));
          last_sent = smp_out_data;
          outputs_checked++;
          latency = cycle - accept_cycle[index];
          if (latency > latency_max) latency_max = latency;
          if (check_latency && latency != LATENCY)
            mismatch($sformatf("word %0d latency %0d cycles", index, latency));
          if (index % FRAME_WORDS == 0) first_output[index / FRAME_WORDS] = cycle;
        end
      end else begin
        if (smp_out_valid !== 1'b0) begin
          mismatch($sformatf("unexpected output word %h", smp_out_data));
          last_sent = smp_out_data;
        end else if (smp_out_data !== last_sent) begin
          mismatch($sformatf("smp_out_data changed to %h while not valid, last word %h", smp_out_data, last_sent));
          last_sent = smp_out_data;
        end
      end
    end
  end

  // sample feed, acting just before the other core-side drivers in each cycle
  bit feed_active = 0;
  bit feed_tones = 0;
  int feed_hold = 0;
  int feed_index = 0;
  int feed_last = 0;
  longint feed_next = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      #0.05;
      if (feed_active) begin
        if (feed_index < feed_last && core_cycle >= feed_next && core_cycle >= core_ready + feed_hold) begin
          smp_in_valid = 1;
          if (feed_tones) smp_in_data = tone_word(feed_index);
          else if (feed_index < case_input.size()) smp_in_data = case_input[feed_index];
          else smp_in_data = {$urandom, $urandom};
          feed_index++;
          feed_next = core_cycle + WORD_GAP;
        end else begin
          smp_in_valid = 0;
          smp_in_data = {$urandom, $urandom};
          if (feed_index >= feed_last) feed_active = 0;
        end
      end
    end
  end

  // hold delays the first word after a core reset
  task automatic start_feed(int first, int last, int hold = 0);
    feed_hold = hold;
    feed_index = first;
    feed_last = last;
    feed_next = 0;
    feed_active = 1;
  endtask

  // DFE pass-through
  int dfe_density = 50;
  bit dfe_history_valid [4];
  logic [255:0] dfe_history_data [4];
  logic [255:0] dfe_last = '0;
  bit dfe_have_last = 0;

  initial begin
    foreach (dfe_history_valid[i]) dfe_history_valid[i] = 0;
    foreach (dfe_history_data[i]) dfe_history_data[i] = '0;
    forever begin
      @(posedge clk_core);
      #0.05;
      dfe_in_valid = $urandom_range(99) < dfe_density;
      for (int i = 0; i < 8; i++) dfe_in_data[32 * i +: 32] = $urandom;
    end
  end

  always @(posedge clk_core) begin
    dfe_history_valid[core_cycle % 4] = dfe_in_valid;
    dfe_history_data[core_cycle % 4] = dfe_in_data;
  end

  always @(negedge clk_core) begin
    int source;

    source = (core_cycle + 2) % 4;
    if (core_cycle >= 3) begin
      if (dfe_out_valid !== dfe_history_valid[source]) begin
        mismatch($sformatf("dfe_out_valid %b, expected %b", dfe_out_valid, dfe_history_valid[source]));
      end else if (dfe_history_valid[source]) begin
        if (dfe_out_data !== dfe_history_data[source])
          mismatch($sformatf("dfe_out_data %h, expected %h", dfe_out_data, dfe_history_data[source]));
        dfe_last = dfe_history_data[source];
        dfe_have_last = 1;
      end else if (dfe_have_last && dfe_out_data !== dfe_last) begin
        mismatch($sformatf("dfe_out_data %h not held at %h", dfe_out_data, dfe_last));
      end
    end
  end

  // ring node model
  bit ring_held = 1;
  longint ring_ready = NEVER;
  longint ring_assert_cycle = 0;
  logic [15:0] settings [9];

  int ring_index = 0;
  bit ring_dropping = 0;
  bit ring_taken = 0;
  logic [7:0] ring_command = '0;
  logic [7:0] ring_high = '0;
  logic [15:0] ring_value = '0;
  bit ring_value_known = 0;
  bit ring_zero_allowed = 0;
  bit status_zero = 0;
  logic [15:0] status_expect [$];
  bit status_zero_allowed [$];
  string status_note [$];
  string ring_note = "";

  string ring_expect_note [16];
  bit ring_expect_frame [16];
  logic [7:0] ring_expect_data [16];
  bit ring_expect_check [16];
  bit ring_expect_zero [16];
  int ring_expect_capture [16];
  logic [15:0] ring_captured = '0;
  int ring_capture_count = 0;
  logic [15:0] ring_answers [$];

  initial begin
    foreach (settings[i]) settings[i] = SETTINGS_RESET[i];
    for (int i = 0; i < 16; i++) begin
      ring_expect_frame[i] = 0;
      ring_expect_data[i] = '0;
      ring_expect_check[i] = 1;
      ring_expect_zero[i] = 0;
      ring_expect_capture[i] = 0;
      ring_expect_note[i] = "";
    end
  end

  function automatic void expect_status(logic [15:0] value, string note, bit zero_allowed = 0);
    status_expect.push_back(value);
    status_zero_allowed.push_back(zero_allowed);
    status_note.push_back(note);
  endfunction

  function automatic bit status_address(logic [6:0] address);
    return (address >= 7'h10 && address <= ENGINE) || address >= 7'h40;
  endfunction

  function automatic void expect_idle(longint cycle);
    int slot = cycle % 16;
    ring_expect_frame[slot] = 0;
    ring_expect_data[slot] = '0;
    ring_expect_check[slot] = 1;
    ring_expect_zero[slot] = 0;
    ring_expect_capture[slot] = 0;
    ring_expect_note[slot] = "";
  endfunction

  function automatic void node_byte(longint out_cycle, logic [7:0] value);
    int slot = out_cycle % 16;
    logic [6:0] address;
    ring_expect_frame[slot] = 1;
    ring_expect_data[slot] = value;
    case (ring_index)
      0: begin
        ring_taken = value == 8'h00;
        ring_expect_data[slot] = value - 8'd1;
      end
      1: ring_command = value;
      2: begin
        ring_high = value;
        if (ring_taken && !ring_command[7]) begin
          address = ring_command[6:0];
          ring_value_known = 1;
          ring_zero_allowed = 0;
          ring_note = "";
          if (address <= 7'h08) ring_value = settings[address];
          else if (!status_address(address) || status_zero) ring_value = '0;
          else if (status_expect.size() > 0) begin
            ring_value = status_expect.pop_front();
            ring_zero_allowed = status_zero_allowed.pop_front();
            ring_note = status_note.pop_front();
          end else ring_value_known = 0;
          ring_expect_note[slot] = ring_note;
          ring_expect_data[slot] = ring_value[15:8];
          ring_expect_check[slot] = ring_value_known;
          ring_expect_zero[slot] = ring_zero_allowed;
          ring_expect_capture[slot] = 1;
        end
      end
      3: begin
        address = ring_command[6:0];
        if (ring_taken && !ring_command[7]) begin
          ring_expect_data[slot] = ring_value[7:0];
          ring_expect_check[slot] = ring_value_known;
          ring_expect_zero[slot] = ring_zero_allowed;
          ring_expect_note[slot] = ring_note;
          ring_expect_capture[slot] = 2;
        end
        if (ring_taken && ring_command[7] && address <= 7'h08)
          settings[address] = {ring_high, value} & SETTINGS_MASK[address];
      end
      default: ;
    endcase
    if (ring_index < 4) ring_index++;
  endfunction

  always @(negedge rst_ring_n) begin
    ring_assert_cycle = ring_cycle;
    ring_held = 1;
    ring_ready = NEVER;
    for (int i = 1; i <= 6; i++) expect_idle(ring_cycle + i);
    foreach (settings[i]) settings[i] = SETTINGS_RESET[i];
    ring_dropping = ring_in_frame;
    ring_index = 0;
  end

  always @(posedge clk_ring) begin
    longint cycle;
    bit in_reset;

    cycle = ring_cycle;
    if (!rst_ring_n) begin
      ring_held = 1;
      ring_ready = NEVER;
      foreach (settings[i]) settings[i] = SETTINGS_RESET[i];
    end else if (ring_held) begin
      ring_held = 0;
      ring_ready = cycle + (test_mode ? 0 : RING_RELEASE_EDGES);
    end
    in_reset = !rst_ring_n || cycle < ring_ready;

    expect_idle(cycle + 6);
    if (in_reset) begin
      ring_dropping = ring_in_frame;
      ring_index = 0;
    end else if (!ring_in_frame) begin
      ring_dropping = 0;
      ring_index = 0;
    end else if (!ring_dropping) begin
      node_byte(cycle + 6, ring_in_data);
    end
  end

  always @(negedge clk_ring) begin
    longint cycle;
    int slot;

    cycle = ring_cycle;
    slot = cycle % 16;
    if (cycle >= 2 && cycle != ring_assert_cycle) begin
      if (ring_out_frame !== ring_expect_frame[slot])
        mismatch($sformatf("ring_out_frame %b, expected %b", ring_out_frame, ring_expect_frame[slot]));
      else if (ring_expect_check[slot] && ring_out_data !== ring_expect_data[slot]
               && !(ring_expect_zero[slot] && ring_out_data === 8'h00))
        mismatch($sformatf("ring_out_data %h, expected %h %s", ring_out_data, ring_expect_data[slot],
                           ring_expect_note[slot]));
      if (ring_expect_capture[slot] == 1) ring_captured[15:8] = ring_out_data;
      if (ring_expect_capture[slot] == 2) begin
        ring_captured[7:0] = ring_out_data;
        ring_capture_count++;
        ring_answers.push_back(ring_captured);
      end
    end
  end

  // ring driver
  logic [7:0] ring_bytes [$];
  longint ring_last_byte = 0;

  task automatic ring_send();
    foreach (ring_bytes[i]) begin
      tick_ring();
      ring_in_frame = 1;
      ring_in_data = ring_bytes[i];
      ring_last_byte = ring_cycle;
    end
    tick_ring();
    ring_in_frame = 0;
    ring_in_data = $urandom;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) tick_ring();
  endtask

  task automatic ring_write(logic [6:0] address, logic [15:0] value, logic [7:0] hop = 8'h00);
    ring_bytes = '{hop, {1'b1, address}, value[15:8], value[7:0]};
    ring_send();
  endtask

  task automatic ring_read(logic [6:0] address, output logic [15:0] value);
    int previous = ring_capture_count;
    ring_idle(1);
    ring_bytes = '{8'h00, {1'b0, address}, 8'($urandom), 8'($urandom)};
    ring_send();
    while (ring_cycle < ring_last_byte + 7) tick_ring();
    if (ring_capture_count == previous) mismatch($sformatf("read of %h never came back", address));
    value = ring_captured;
  endtask

  task automatic expect_read(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      mismatch($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  // settings and status of a case
  longint write_done [MAX_FRAMES];

  // A case can be replayed on other slots by enabling only those. Slots are taken
  // lowest first and worked in slot order, so the case's slot k runs on the k-th
  // enabled slot with the same output, and only the status addresses move. Slots
  // that the case leaves unused map to disabled slots, whose POS stays zero.
  bit remap = 0;
  logic [31:0] slot_enable [2];
  int slot_map [2][32];
  int slot_count [2];

  function automatic void map_slots(logic [31:0] enable_a, logic [31:0] enable_b);
    remap = 1;
    slot_enable[0] = enable_a;
    slot_enable[1] = enable_b;
    for (int antenna = 0; antenna < 2; antenna++) begin
      int next = 0;
      for (int slot = 0; slot < 32; slot++)
        if (slot_enable[antenna][slot]) slot_map[antenna][next++] = slot;
      slot_count[antenna] = next;
      for (int slot = 0; slot < 32; slot++)
        if (!slot_enable[antenna][slot]) slot_map[antenna][next++] = slot;
    end
  endfunction

  function automatic logic [31:0] moved_flags(int antenna, logic [31:0] flags);
    logic [31:0] moved = '0;
    for (int slot = 0; slot < 32; slot++) begin
      if (!flags[slot]) continue;
      if (slot >= slot_count[antenna]) begin
        mismatch($sformatf("case %s uses slot %0d of antenna %0d, beyond the %0d enabled", case_name, slot,
                           antenna, slot_count[antenna]));
        continue;
      end
      moved[slot_map[antenna][slot]] = 1;
    end
    return moved;
  endfunction

  function automatic logic [15:0] case_status(int frame, logic [6:0] address);
    for (int i = 0; i < entry_frame[1].size(); i++)
      if (entry_frame[1][i] == frame && entry_address[1][i] == address) return entry_value[1][i];
    mismatch($sformatf("case %s has no status %h for frame %0d", case_name, address, frame));
    return '0;
  endfunction

  // address and value that the block must show for a status entry of the case
  task automatic mapped_status(int frame, logic [6:0] address, logic [15:0] value, output logic [6:0] seen_address,
                               output logic [15:0] seen_value);
    int antenna;
    logic [6:0] low;
    logic [31:0] flags;
    seen_address = address;
    seen_value = value;
    if (!remap) return;
    if (address >= 7'h10 && address <= 7'h17) begin
      antenna = address[1];
      low = {address[6:1], 1'b0};
      flags = moved_flags(antenna, {case_status(frame, low + 7'd1), case_status(frame, low)});
      seen_value = address[0] ? flags[31:16] : flags[15:0];
    end else if (address >= POS_A) begin
      antenna = address >= POS_B;
      seen_address = (antenna ? POS_B : POS_A) + 7'(slot_map[antenna][address[4:0]]);
    end
  endtask

  task automatic write_frame_settings(int frame);
    for (int i = 0; i < entry_frame[0].size(); i++)
      if (entry_frame[0][i] == frame) ring_write(entry_address[0][i], entry_value[0][i]);
    if (frame < MAX_FRAMES) write_done[frame] = core_cycle;
  endtask

  // Settings named for frame 0 are written, and the others go back to reset values
  // if an earlier case left them changed.
  task automatic write_case_settings();
    logic [15:0] wanted [9];
    bit named [9];
    foreach (wanted[i]) begin
      wanted[i] = SETTINGS_RESET[i];
      named[i] = 0;
    end
    for (int i = 0; i < entry_frame[0].size(); i++)
      if (entry_frame[0][i] == 0 && entry_address[0][i] <= 7'h08) begin
        wanted[entry_address[0][i]] = entry_value[0][i] & SETTINGS_MASK[entry_address[0][i]];
        named[entry_address[0][i]] = 1;
      end
    if (remap) begin
      for (int i = 0; i < entry_frame[0].size(); i++)
        if (entry_address[0][i] >= ENABLE_A_LO && entry_address[0][i] <= ENABLE_B_HI)
          mismatch($sformatf("case %s writes slot enables and cannot be moved to other slots", case_name));
      for (int i = 0; i < 4; i++) begin
        wanted[ENABLE_A_LO + i] = slot_enable[i / 2][16 * (i % 2) +: 16];
        named[ENABLE_A_LO + i] = 1;
      end
    end
    for (int i = 0; i < 9; i++)
      if (settings[i] !== wanted[i] || named[i]) begin
        ring_write(7'(i), wanted[i]);
        ring_idle(12);
      end
  endtask

  // ENGINE of a steady stream
  bit engine_check = 0;
  int engine_max = 0;

  // The read comes first in the status window, which keeps its answer clear of the
  // update at t(frame + 1), where either the old or the new count may be returned.
  task automatic engine_read(int frame);
    logic [15:0] value;
    logic [15:0] expected;
    expected = frame == 0 ? 16'h0000 : 16'(ENGINE_POINTS);
    ring_read(ENGINE, value);
    if (frames_complete > frame + 1)
      mismatch($sformatf("ENGINE read of frame %0d answered after t(%0d)", frame, frame + 1));
    if (value !== expected)
      mismatch($sformatf("ENGINE in frame %0d of case %s: read %h, expected %h", frame, case_name, value,
                         expected));
    if (int'(value) > engine_max) engine_max = value;
  endtask

  task automatic status_reads(int frame, bit zero);
    longint deadline;
    logic [6:0] address;
    logic [15:0] value;
    wait (frames_complete > frame);
    deadline = frame_end[frame] + STATUS_UNTIL - 40;
    wait_core(frame_end[frame] + STATUS_FROM + 10);
    if (engine_check) engine_read(frame);
    for (int i = 0; i < entry_frame[1].size(); i++) begin
      if (entry_frame[1][i] != frame) continue;
      mapped_status(frame, entry_address[1][i], entry_value[1][i], address, value);
      expect_status(zero ? 16'h0000 : value, $sformatf("(case %s, register %h after frame %0d)", case_name,
                                                       address, frame));
      ring_bytes = '{8'h00, {1'b0, address}, 8'($urandom), 8'($urandom)};
      ring_idle(1);
      ring_send();
    end
    if (core_cycle > deadline) mismatch($sformatf("status reads of frame %0d ended late", frame));
    while (ring_cycle < ring_last_byte + 7) tick_ring();
  endtask

  function automatic bit has_entries(int list, int frame);
    for (int i = 0; i < entry_frame[list].size(); i++)
      if (entry_frame[list][i] == frame) return 1;
    return 0;
  endfunction

  // Writes for frame f + 1 go out early in frame f and status is read late in it.
  task automatic case_ring(int frames, int status_frames, bit zero);
    foreach (write_done[i]) write_done[i] = 0;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame + 1 < frames && has_entries(0, frame + 1)) begin
        wait (frames_complete > frame);
        wait_core(frame_end[frame] + 3 + 20);
        write_frame_settings(frame + 1);
      end
      if (frame < status_frames && has_entries(1, frame)) begin
        wait (frames_complete > frame);
        status_reads(frame, zero);
      end
    end
  endtask

  task automatic check_write_timing(int frames);
    for (int frame = 1; frame < frames; frame++)
      if (write_done[frame] != 0 && (frame_end[frame] - write_done[frame]) * period_ns < 200.0)
        mismatch($sformatf("settings for frame %0d written only %0d cycles before t(%0d)", frame,
                           frame_end[frame] - write_done[frame], frame));
  endtask

  task automatic wait_outputs(int frames);
    wait (frames_complete >= frames);
    wait_core(frame_end[frames - 1] + LATENCY + 4);
  endtask

  task automatic run_case(string name);
    int frames;
    int checked;
    load_case(name);
    frames = case_frames();
    write_case_settings();
    checked = outputs_checked;
    start_feed(0, frames * FRAME_WORDS);
    case_ring(frames, frames, 0);
    wait_outputs(frames);
    check_write_timing(frames);
    if (outputs_checked - checked != frames * FRAME_WORDS)
      mismatch($sformatf("case %s: %0d output words checked, expected %0d", name,
                         outputs_checked - checked, frames * FRAME_WORDS));
  endtask

  // resets
  task automatic power_up();
    rst_core_n = 0;
    rst_ring_n = 0;
    repeat (5) tick_ring();
    rst_ring_n = 1;
    tick_core();
    rst_core_n = 1;
    wait_core_ready();
    while (ring_cycle < ring_ready) tick_ring();
  endtask

  // Words keep coming on their cadence while the reset is held, and are dropped.
  task automatic core_reset(int cycles);
    tick_core();
    rst_core_n = 0;
    feed_active = 0;
    for (int i = 1; i < cycles; i++) begin
      tick_core();
      smp_in_valid = i % WORD_GAP == 0;
      smp_in_data = {$urandom, $urandom};
    end
    tick_core();
    rst_core_n = 1;
    smp_in_valid = 0;
  endtask

  // Asserts in the current cycle and leaves the caller one cycle after the release,
  // so that the next ring_send puts its first byte in the first cycle after the reset.
  task automatic ring_reset(int cycles);
    rst_ring_n = 0;
    repeat (cycles) tick_ring();
    rst_ring_n = 1;
    tick_ring();
  endtask

  // runs
  task automatic test_workload();
    int frames;
    dfe_density = 75;
    watchdog_cycles = 70000;
    engine_check = 1;
    run_case("workload");
    frames = case_frames();
    $display("FIGURE latency_cycles %0d", latency_max);
    if (frames > 2)
      $display("FIGURE frame_cycles %0d", (first_output[frames - 1] - first_output[1]) / (frames - 2));
    $display("FIGURE engine_cycles %0d", engine_max);
  endtask

  // The acquire case moves its first slot between bins 100 and 101 in every frame and
  // the shared case its second slot from bin 103 to 102, so a moving slot is worked
  // before a steady one and after it. The shared case keeps its slots adjacent, because
  // the canceller's handling of one spectrum word in consecutive cycles depends on it.
  task automatic test_acquire();
    watchdog_cycles = 80000;
    map_slots(32'h0420_0000, 32'h5555_AAAA);
    run_case("acquire");
    core_reset(16);
    map_slots(32'h6000_0000, 32'h0300_0000);
    run_case("shared");
  endtask

  task automatic test_case(string name);
    int frames;
    load_case(name);
    frames = case_frames();
    watchdog_cycles = frames * 3456 + 20000;
    run_case(name);
  endtask

  // The core reset restarts the frame count, which selects the scan pairs of lowbins.
  task automatic test_leakage();
    watchdog_cycles = 100000;
    run_case("leakage");
    core_reset(16);
    run_case("lowbins");
  endtask

  task automatic test_overflow();
    watchdog_cycles = 120000;
    run_case("fullscale");
    core_reset(16);
    run_case("phaseflip");
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [8:0] cycles [$];
    logic [7:0] hops [4] = '{8'd1, 8'd2, 8'd255, 8'd128};
    logic [6:0] ignored [11] = '{7'h10, 7'h13, 7'h17, ENGINE, 7'h40, 7'h5F, 7'h60, 7'h7F, 7'h09, 7'h0F, 7'h3F};
    watchdog_cycles = 40000;
    status_zero = 1;

    // every address at reset
    for (int address = 0; address < 128; address++) begin
      ring_bytes = '{8'h00, {1'b0, 7'(address)}, 8'($urandom), 8'($urandom)};
      ring_send();
    end

    // hop counts
    foreach (hops[i]) begin
      ring_write(CTRL, 16'h0000, hops[i]);
      ring_bytes = '{hops[i], {1'b0, CTRL}, 8'h5A, 8'hC3};
      ring_send();
      expect_read(CTRL, 16'h0003, $sformatf("CTRL after a write with hop count %0d", hops[i]));
    end
    ring_write(CTRL, 16'h0002);
    expect_read(CTRL, 16'h0002, "CTRL after a write with hop count 0");

    // settings registers
    for (int pass = 0; pass < 3; pass++)
      for (int address = 0; address <= 8; address++) begin
        value = pass == 0 ? 16'hFFFF : pass == 1 ? 16'h0000 : 16'($urandom);
        ring_write(7'(address), value);
        expect_read(7'(address), value & SETTINGS_MASK[address], "settings read back");
      end

    // read-only and unused addresses
    foreach (ignored[i]) ring_write(ignored[i], 16'hFFFF);
    for (int address = 9; address < 128; address += 3) expect_read(7'(address), 16'h0000, "after writes");

    // short and long frames
    for (int length = 1; length <= 9; length++) begin
      ring_bytes.delete();
      for (int i = 0; i < length; i++) ring_bytes.push_back(i == 0 ? 8'h00 : i == 1 ? {1'b1, STEP} : 8'($urandom));
      ring_send();
      ring_bytes.delete();
      for (int i = 0; i < length; i++) ring_bytes.push_back(i == 0 ? 8'h00 : i == 1 ? {1'b0, STEP} : 8'($urandom));
      ring_send();
      ring_bytes.delete();
      for (int i = 0; i < length; i++) ring_bytes.push_back(i == 0 ? 8'h03 : 8'($urandom));
      ring_send();
    end
    ring_bytes = '{8'h00, {1'b1, LEAK}, 8'h12};
    ring_send();
    expect_read(LEAK, settings[LEAK], "LEAK after a three-byte write");

    // read and write in consecutive frames
    ring_write(THRESH_A, 16'h1234);
    expect_read(THRESH_A, 16'h1234, "read right after write");
    ring_bytes = '{8'h00, {1'b0, THRESH_A}, 8'h00, 8'h00};
    ring_send();
    ring_write(THRESH_A, 16'h4321);
    expect_read(THRESH_A, 16'h4321, "read, write and read in consecutive frames");

    // random traffic
    repeat (120) begin
      int length = $urandom_range(8, 1);
      int pick = $urandom_range(9);
      ring_bytes.delete();
      ring_bytes.push_back(pick < 5 ? 8'h00 : pick == 5 ? 8'h01 : pick == 6 ? 8'hFF : 8'($urandom));
      for (int i = 1; i < length; i++) ring_bytes.push_back(8'($urandom));
      ring_send();
      ring_idle($urandom_range(2));
    end

    // status reads while the core is in reset
    tick_core();
    rst_core_n = 0;
    for (int address = 8'h10; address <= 8'h18; address++) expect_read(7'(address), 16'h0000, "core in reset");
    expect_read(POS_A, 16'h0000, "core in reset");
    expect_read(THRESH_A, 16'h4321, "settings while the core is in reset");
    tick_core();
    rst_core_n = 1;
    wait_core_ready();
    expect_read(ACTIVE_A_LO, 16'h0000, "core just out of reset");

    // test mode, where rst_ring_n acts directly and a frame in its release cycle is taken
    test_mode = 1;
    cycles = '{9'h000, 9'h000, 9'h000, 9'h000, 9'h000, {1'b1, 8'h00}, {2'b11, THRESH_B}, {1'b1, 8'h0F}, {1'b1, 8'hF0}};
    ring_drive(cycles, 1, 5);
    ring_idle(1);
    expect_read(THRESH_B, 16'h0FF0, "write in the cycle that rst_ring_n rises in test mode");
    expect_read(THRESH_A, 16'h0200, "after a ring reset in test mode");
    test_mode = 0;
  endtask

  // The DFE bus streams through core and ring resets.
  task automatic dfe_densities();
    int densities [6] = '{100, 0, 50, 5, 95, 30};
    foreach (densities[i]) begin
      dfe_density = densities[i];
      repeat ($urandom_range(400, 200)) tick_core();
      core_reset(i == 2 ? 200 : 16);
      repeat ($urandom_range(60, 10)) tick_core();
    end
    tick_ring();
    ring_reset(4);
    repeat (100) tick_core();
  endtask

  // Core resets alone, in mid-traffic. Between the two resets the core makes one move
  // and the bench two more, so they follow move counts of different parity. CTRL is 0
  // in this case, so a core that kept reset values would acquire its spurs.
  task automatic test_reset_core();
    int frames;
    int checked;
    watchdog_cycles = 130000;
    dfe_densities();
    load_case(RESET_CASE);
    frames = case_frames();
    write_case_settings();
    start_feed(0, frames * FRAME_WORDS);
    case_ring(2, 1, 0);
    wait (frames_complete > 1);
    wait_core(frame_end[1] + 1500);
    core_reset(16);

    // restart from sample 0 in the first cycle after the reset
    start_feed(0, frames * FRAME_WORDS);
    expect_read(ACTIVE_A_LO, 16'h0000, "slots after a core reset");
    expect_read(POS_A, 16'h0000, "slots after a core reset");
    ring_write(STEP, settings[STEP]);
    ring_idle(12);
    ring_write(STEP, settings[STEP]);
    case_ring(3, 2, 0);
    wait (frames_complete > 2);
    wait_core(frame_end[2] + 1000);

    // long reset with ring traffic inside it
    fork
      core_reset(300);
      begin
        ring_idle(3);
        expect_read(ACTIVE_A_LO, 16'h0000, "core in reset");
        expect_read(LOCK_A_LO, 16'h0000, "core in reset");
        expect_read(POS_A, 16'h0000, "core in reset");
        expect_read(THRESH_A, settings[THRESH_A], "settings while the core is in reset");
      end
    join

    checked = outputs_checked;
    start_feed(0, frames * FRAME_WORDS);
    case_ring(frames, frames, 0);
    wait_outputs(frames);
    if (outputs_checked - checked != frames * FRAME_WORDS)
      mismatch($sformatf("%0d output words after the last reset, expected %0d", outputs_checked - checked,
                         frames * FRAME_WORDS));

    // test mode, where the core leaves reset one edge after rst_core_n rises
    test_mode = 1;
    core_reset(16);
    checked = outputs_checked;
    start_feed(0, 2 * FRAME_WORDS);
    wait_outputs(2);
    if (outputs_checked - checked != 2 * FRAME_WORDS)
      mismatch($sformatf("%0d output words after a core reset in test mode, expected %0d", outputs_checked - checked,
                         2 * FRAME_WORDS));
    test_mode = 0;

    core_with_ring_held();
  endtask

  // With the ring held in reset no move can land, so after a core reset the core
  // must run on the reset values, although the ring had moved other settings before.
  // It is done twice, with the first word one cycle later the second time, so that
  // frame starts fall on both cycle parities after the reset.
  task automatic core_with_ring_held();
    for (int hold = 0; hold < 2; hold++) begin
      ring_moved_then_held();
      core_on_reset_values(hold);
    end
  endtask

  task automatic ring_moved_then_held();
    ring_write(CTRL, 16'h0000);
    ring_idle(12);
    ring_write(STEP, 16'h0010);
    ring_idle(12);
    ring_write(THRESH_A, 16'h7FFF);
    ring_idle(12);
    ring_write(THRESH_B, 16'h0040);
    ring_idle(12);
    tick_ring();
    rst_ring_n = 0;
    ring_idle(2);
  endtask

  task automatic core_on_reset_values(int hold);
    int frames;
    int checked;
    core_reset(16);
    load_case("workload");
    frames = case_frames() < 3 ? case_frames() : 3;
    checked = outputs_checked;
    start_feed(0, frames * FRAME_WORDS, hold);
    wait_outputs(frames);
    if (outputs_checked - checked != frames * FRAME_WORDS)
      mismatch($sformatf("%0d output words with the ring held in reset, expected %0d", outputs_checked - checked,
                         frames * FRAME_WORDS));
    tick_ring();
    rst_ring_n = 1;
    ring_idle(4);
    expect_reset_settings("after a ring reset held over three frames");
  endtask

  task automatic expect_reset_settings(string what);
    for (int address = 0; address <= 8; address++) expect_read(7'(address), SETTINGS_RESET[address], what);
  endtask

  // Ring resets alone while the core runs a case with default settings. Whatever was
  // written before a ring reset, the next frame must run on reset values.
  task automatic test_reset_ring();
    int frames;
    int checked;
    longint landed;
    watchdog_cycles = 60000;
    load_case("workload");
    frames = case_frames() < 10 ? case_frames() : 10;
    ring_write(CTRL, 16'h0000);
    ring_idle(12);
    ring_write(STEP, 16'h0055);
    ring_idle(12);
    ring_write(THRESH_A, 16'h7FFF);
    ring_idle(12);
    checked = outputs_checked;
    start_feed(0, frames * FRAME_WORDS);

    for (int frame = 0; frame + 1 < frames; frame++) begin
      wait (frames_complete > frame);
      wait_core(frame_end[frame] + 3 + 40);
      case (frame)
        0: begin
          // reset in the middle of a write, whose frame goes on after the reset ends
          ring_bytes = '{8'h00, {1'b1, CTRL}, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, {1'b1, CTRL}, 8'h00};
          foreach (ring_bytes[i]) begin
            tick_ring();
            ring_in_frame = 1;
            ring_in_data = ring_bytes[i];
            if (i == 2) rst_ring_n = 0;
            if (i == 6) rst_ring_n = 1;
          end
          tick_ring();
          ring_in_frame = 0;
          expect_read(CTRL, 16'h0003, "CTRL after a ring reset cut its write");
          expect_reset_settings("after a ring reset");
        end
        1: begin
          ring_write(CTRL, 16'h0000);
          ring_idle(12);
          ring_write(THRESH_B, 16'h7FFF);
          ring_idle(12);
          tick_ring();
          ring_reset(4);
          ring_write(ENABLE_B_HI, 16'h00FF);
          expect_read(ENABLE_B_HI, 16'h00FF, "write in the first cycle after a ring reset");
          ring_write(ENABLE_B_HI, 16'hFFFF);
          expect_reset_settings("after a ring reset");
        end
        frames - 2: begin
          // second move while the first is pending
          ring_write(CTRL, 16'h0000);
          ring_write(CTRL, 16'h0003);
          ring_write(THRESH_A, 16'hFFFF);
          ring_write(THRESH_A, 16'h0200);
          ring_write(STEP, 16'h0000);
          ring_write(STEP, 16'h0080);
          expect_reset_settings("after writes in consecutive frames");
        end
        default: begin
          // reset k ring cycles after the write lands, across its move
          ring_write(CTRL, 16'h0000);
          landed = ring_last_byte;
          while (ring_cycle < landed + frame - 1) tick_ring();
          ring_reset(4);
          expect_reset_settings("after a ring reset during a move");
        end
      endcase
      if (has_entries(1, frame)) status_reads(frame, 0);
    end
    if (has_entries(1, frames - 1)) status_reads(frames - 1, 0);
    wait_outputs(frames);
    if (outputs_checked - checked != frames * FRAME_WORDS)
      mismatch($sformatf("%0d output words checked, expected %0d", outputs_checked - checked, frames * FRAME_WORDS));

    ring_tails();
  endtask

  // one {frame, data} a ring cycle, with rst_ring_n low from one index to another
  task automatic ring_drive(logic [8:0] cycles [$], int reset_from, int reset_until);
    foreach (cycles[i]) begin
      tick_ring();
      if (i == reset_from) rst_ring_n = 0;
      if (i == reset_until) rst_ring_n = 1;
      ring_in_frame = cycles[i][8];
      ring_in_data = cycles[i][7:0];
    end
    tick_ring();
    ring_in_frame = 0;
    ring_in_data = $urandom;
  endtask

  // A write to another node is cut by a ring reset, and its tail still passes when
  // the reset ends. The tail must be dropped and not forwarded, whatever its bytes.
  // A first tail byte of 00 would be taken as a frame for this node, one of 01 as a
  // frame to forward. A frame that starts in the first cycle after the reset is
  // taken, and one that starts in the last cycle of the reset is dropped.
  task automatic ring_tails();
    logic [8:0] cycles [$];
    logic [7:0] tails [2] = '{8'h00, 8'h01};
    int release_index = 5;
    int first = release_index + RING_RELEASE_EDGES;

    // tail passing when the reset ends
    foreach (tails[t]) begin
      cycles.delete();
      for (int i = 0; i < first + 9; i++) cycles.push_back({1'b1, 8'($urandom)});
      cycles[0] = {1'b1, 8'h02};
      cycles[1] = {2'b11, STEP};
      cycles[first] = {1'b1, tails[t]};
      cycles[first + 1] = {2'b11, THRESH_A};
      cycles[first + 2] = {1'b1, 8'h12};
      cycles[first + 3] = {1'b1, 8'h34};
      cycles[first + 4] = {1'b1, 8'h00};
      cycles[first + 5] = {2'b11, CTRL};
      cycles[first + 6] = {1'b1, 8'h00};
      cycles[first + 7] = {1'b1, 8'h00};
      ring_drive(cycles, 1, release_index);
      ring_idle(1);
      expect_reset_settings($sformatf("after a frame tail starting with %h", tails[t]));
      ring_bytes = '{8'h01, {1'b1, CTRL}, 8'h00, 8'h00, 8'h5A};
      ring_send();
      expect_read(CTRL, 16'h0003, "after a write for the next node");
    end

    // frame in the first cycle after the reset, the cut frame having ended in the last
    cycles.delete();
    for (int i = 0; i < first; i++) cycles.push_back({1'b1, 8'($urandom)});
    cycles[0] = {1'b1, 8'h02};
    cycles[first - 1] = {1'b0, 8'h00};
    cycles.push_back({1'b1, 8'h00});
    cycles.push_back({2'b11, THRESH_B});
    cycles.push_back({1'b1, 8'h0A});
    cycles.push_back({1'b1, 8'hBC});
    ring_drive(cycles, 1, release_index);
    ring_idle(1);
    expect_read(THRESH_B, 16'h0ABC, "write in the first cycle after a ring reset that cut a frame");

    // frame that starts in the last cycle of the reset
    cycles.delete();
    for (int i = 0; i < first - 1; i++) cycles.push_back({1'b0, 8'($urandom)});
    cycles.push_back({1'b1, 8'h00});
    cycles.push_back({2'b11, THRESH_B});
    cycles.push_back({1'b1, 8'h0D});
    cycles.push_back({1'b1, 8'hEF});
    ring_drive(cycles, 1, release_index);
    ring_idle(1);
    expect_read(THRESH_B, 16'h0200, "write that began in the last cycle of a ring reset");
  endtask

  // A core reset k ring cycles after a settings write lands. CTRL alternates between 0,
  // which leaves every status register at zero, and its reset value.
  task automatic test_reset_sweep();
    logic [15:0] control;
    longint landed;
    watchdog_cycles = 110000;
    load_case("workload");
    start_feed(0, 4 * FRAME_WORDS);
    wait (frames_complete > 0);

    for (int offset = 1; offset <= 6; offset++) begin
      control = offset % 2 ? 16'h0000 : 16'h0003;
      ring_write(CTRL, control);
      landed = ring_last_byte;
      while (ring_cycle < landed + offset) tick_ring();
      core_reset(16);
      start_feed(0, 4 * FRAME_WORDS);
      expect_read(ACTIVE_A_LO, 16'h0000, "slots after a core reset");
      expect_read(ACTIVE_B_LO, 16'h0000, "slots after a core reset");
      wait (frames_complete > 1);
      status_reads(1, control == 16'h0000);
      wait_core(frame_end[0] + LATENCY + 4);
    end

    // both resets together, then a transfer in the first cycle after each
    ring_write(CTRL, 16'h0000);
    ring_idle(5);
    rst_ring_n = 0;
    rst_core_n = 0;
    feed_active = 0;
    fork
      begin
        repeat (17) tick_core();
        rst_core_n = 1;
        start_feed(0, 3 * FRAME_WORDS);
      end
      begin
        ring_reset(4);
        ring_write(ENABLE_B_HI, 16'h00FF);
        expect_read(CTRL, 16'h0003, "CTRL after both resets");
        expect_read(ENABLE_B_HI, 16'h00FF, "write in the first cycle after both resets");
      end
    join
    case_ring(3, 3, 0);
    wait_outputs(3);
  endtask

  // status reads at the minimum spacing
  logic [8:0] stream_cycles [$];
  int stream_reset = -1;
  int stream_reads = 0;
  string stream_name = "";

  // A read of ENGINE must return 2,048. A read whose byte 2 meets the ring reset at
  // stream_reset is dropped and gets no expectation.
  function automatic void stream_read(int idle, int length, logic [6:0] address = ENGINE);
    int first;
    repeat (idle) stream_cycles.push_back({1'b0, 8'($urandom)});
    first = stream_cycles.size();
    stream_cycles.push_back({1'b1, 8'h00});
    stream_cycles.push_back({2'b10, address});
    for (int i = 2; i < length; i++) stream_cycles.push_back({1'b1, 8'($urandom)});
    stream_reads++;
    if (length < 3) return;
    if (stream_reset >= 0 && first + 2 >= stream_reset && first < stream_reset + 4 + RING_RELEASE_EDGES) return;
    expect_status(16'(ENGINE_POINTS), $sformatf("(%s, read %0d)", stream_name, stream_reads));
  endfunction

  function automatic void stream_start(string name);
    stream_name = name;
    stream_reads = 0;
    stream_cycles.delete();
    stream_reset = -1;
  endfunction

  task automatic stream_drive();
    int errors_before = errors;
    ring_drive(stream_cycles, stream_reset, stream_reset < 0 ? -1 : stream_reset + 4);
    ring_idle(8);
    if (status_expect.size() != 0) begin
      mismatch($sformatf("%s: %0d reads never reached byte 2", stream_name, status_expect.size()));
      status_expect.delete();
      status_zero_allowed.delete();
      status_note.delete();
    end
    $display("%s: %0d reads, %0d mismatches", stream_name, stream_reads, errors - errors_before);
  endtask

  // A ring reset of four cycles starts offset cycles after the command byte of the
  // last read of the opening. Stream frames that end before the reset does are kept,
  // and a full read of ENGINE follows in the first cycle after the reset.
  task automatic stream_ring_reset(string name, int opening, int offset);
    int length = opening == 1 ? 3 : 4;
    int command;
    stream_start($sformatf("%s, ring reset %0d cycles after a command", name, offset));
    case (opening)
      0: begin
        stream_read(10, 4);
        stream_read(2, 2, ACTIVE_A_LO);
        command = stream_cycles.size() + 3;
        stream_reset = command + offset;
        stream_read(2, 2, ACTIVE_A_LO);
      end
      1: begin
        stream_read(10, 3);
        stream_read(2, 3);
        command = stream_cycles.size() + 3;
        stream_reset = command + offset;
        stream_read(2, 3);
      end
      default: begin
        stream_read(10, 4);
        stream_read(1, 4);
        command = stream_cycles.size() + 2;
        stream_reset = command + offset;
        stream_read(1, 4);
      end
    endcase
    while (stream_cycles.size() + 2 + length <= stream_reset + 4) stream_read(2, length);
    stream_read(stream_reset + 4 + RING_RELEASE_EDGES - stream_cycles.size(), 4);
    repeat (8) stream_read(2, length);
    stream_drive();
  endtask

  // A core reset starts offset ring cycles after the command byte of a read. That read
  // must return 0 when the reset falls before the third edge after its command byte,
  // and later reads may return 0 until ENGINE takes the count of frame 0 after the reset.
  bit engine_settled = 0;

  task automatic stream_core_reset(int offset);
    int errors_before = errors;
    int reads = 0;
    int settled = 0;
    longint command = ring_cycle + 3;
    engine_settled = 0;
    fork
      begin
        while (ring_cycle < command + offset) tick_ring();
        core_reset(16);
        start_feed(0, MAX_WORDS);
        wait (frames_complete > 1);
        wait_core(frame_end[1] + 8);
        engine_settled = 1;
      end
    join_none
    while (settled < 40) begin
      ring_idle(1);
      reads++;
      if (engine_settled) settled++;
      if (reads == 1 && offset < 3)
        expect_status(16'h0000, $sformatf("(core reset %0d cycles after a command, read %0d)", offset, reads));
      else
        expect_status(16'(ENGINE_POINTS), $sformatf("(core reset %0d cycles after a command, read %0d)", offset,
                                                    reads), !engine_settled);
      ring_bytes = '{8'h00, {1'b0, ENGINE}, 8'($urandom), 8'($urandom)};
      ring_send();
    end
    ring_idle(8);
    $display("core reset %0d cycles after a command: %0d reads, %0d mismatches", offset, reads, errors - errors_before);
  endtask

  task automatic test_status_spacing();
    watchdog_cycles = core_cycle + 200000;
    load_case("workload");
    start_feed(0, MAX_WORDS);
    wait (frames_complete > 1);
    wait_core(frame_end[1] + 8);

    // case A: status reads that return no data, then a stream
    stream_start("case A");
    stream_read(10, 4);
    repeat (2) stream_read(2, 2, ACTIVE_A_LO);
    repeat (40) stream_read(2, 4);
    stream_drive();

    stream_start("case A, 3-byte reads");
    stream_read(10, 4);
    repeat (4) stream_read(2, 3);
    repeat (40) stream_read(2, 4);
    stream_drive();

    stream_start("case A, reads at one idle cycle");
    stream_read(10, 4);
    repeat (3) stream_read(1, 4);
    repeat (40) stream_read(2, 4);
    stream_drive();

    for (int idle = 2; idle <= 3; idle++) begin
      stream_start($sformatf("case A, full read %0d idle cycles after two short ones", idle));
      stream_read(10, 4);
      repeat (2) stream_read(2, 2, ACTIVE_A_LO);
      stream_read(idle, 4);
      repeat (40) stream_read(2, 4);
      stream_drive();
    end

    for (int idle = 2; idle <= 5; idle++) begin
      stream_start($sformatf("case A, full read %0d idle cycles after three short ones", idle));
      stream_read(10, 4);
      repeat (3) stream_read(2, 2, ACTIVE_A_LO);
      stream_read(idle, 4);
      repeat (40) stream_read(2, 4);
      stream_drive();
    end

    // case B: 3-byte reads
    stream_start("case B");
    stream_read(10, 3);
    repeat (39) stream_read(2, 3);
    stream_drive();

    // case C: a stream after reads at one idle cycle
    for (int count = 3; count <= 4; count++) begin
      stream_start($sformatf("case C, %0d reads at one idle cycle", count));
      stream_read(10, 4);
      repeat (count - 1) stream_read(1, 4);
      repeat (40) stream_read(2, 4);
      stream_drive();
    end

    // ring resets
    for (int offset = 1; offset <= 6; offset++) begin
      stream_ring_reset("case A", 0, offset);
      stream_ring_reset("case B", 1, offset);
      stream_ring_reset("case C", 2, offset);
    end

    // core resets
    for (int offset = 1; offset <= 6; offset++) stream_core_reset(offset);

    feed_last = feed_index;
    wait (!feed_active);
    wait_outputs(frames_complete);
  endtask

  // tones of the slots run, the same on both antennas
  localparam int TONES = 32;
  localparam int TONE_WEAK = 24;
  localparam logic [15:0] TONE_THRESH = 16'h0100;
  localparam logic [31:0] ALL_SLOTS = '1;

  // A slot that keeps a wrong prev_above can copy it from the slot tracked just
  // before, so the two-frame gap takes only a few tones, with every other tone present.
  localparam logic [TONES-1:0] GAP_TONES = (1 << 0) | (1 << 9) | (1 << 18) | (1 << 27);

  // Quarter-turn start phases keep every tone bin on an axis in every frame, so its
  // magnitude does not depend on the frame. This set was picked for a crest factor
  // that keeps the sum below 26,000.
  localparam int TONE_QUADRANT [TONES] = '{3, 2, 2, 1, 0, 2, 3, 0, 1, 3, 1, 3, 0, 2, 1, 1,
                                           1, 2, 2, 2, 1, 1, 0, 2, 0, 1, 0, 2, 1, 3, 3, 0};

  real tone_cos [512];
  real tone_sin [512];
  int tone_gap_from [$];
  int tone_gap_until [$];
  logic [TONES-1:0] tone_gap_mask [$];

  initial begin
    for (int i = 0; i < 512; i++) begin
      tone_cos[i] = $cos(2.0 * 3.14159265358979 * i / 512.0);
      tone_sin[i] = $sin(2.0 * 3.14159265358979 * i / 512.0);
    end
  end

  function automatic int tone_bin(int tone);
    return 16 * tone + 5;
  endfunction

  // The weak tones sit one magnitude unit apart, so a threshold sweep meets one of
  // them exactly at an even threshold.
  function automatic int tone_amplitude(int tone);
    return tone < TONE_WEAK ? 4800 - 110 * tone : 2000 - 4 * (tone - TONE_WEAK);
  endfunction

  function automatic logic [15:0] tone_part(real value);
    int rounded = int'($floor(value + 0.5));
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic logic [63:0] tone_word(int sample);
    real re = 0.0;
    real im = 0.0;
    int phase;
    logic [TONES-1:0] off = '0;
    foreach (tone_gap_from[i])
      if (sample >= tone_gap_from[i] && sample < tone_gap_until[i]) off |= tone_gap_mask[i];
    for (int tone = 0; tone < TONES; tone++) begin
      if (off[tone]) continue;
      phase = (tone_bin(tone) * sample + 128 * TONE_QUADRANT[tone]) % 512;
      re += tone_amplitude(tone) * tone_cos[phase];
      im += tone_amplitude(tone) * tone_sin[phase];
    end
    return {tone_part(im), tone_part(re), tone_part(im), tone_part(re)};
  endfunction

  // tones off for the whole blocks of frames first to last
  function automatic void tone_gap(int first, int last, logic [TONES-1:0] tones);
    tone_gap_from.push_back(FRAME_WORDS * first - 128);
    tone_gap_until.push_back(FRAME_WORDS * (last + 1));
    tone_gap_mask.push_back(tones);
  endfunction

  function automatic int centre_of(logic [15:0] position);
    return ((position[14:0] + 32) >> 6) % 512;
  endfunction

  // flags of both antennas and POS of both antennas for eight slots, read late in a frame
  task automatic tone_status(int frame, int first_slot, output logic [31:0] active [2],
                             output logic [31:0] lock [2], output logic [15:0] position [2][8]);
    logic [6:0] addresses [$];
    longint deadline;
    wait (frames_complete > frame);
    deadline = frame_end[frame] + STATUS_UNTIL - 40;
    wait_core(frame_end[frame] + STATUS_FROM + 10);
    for (int i = 0; i < 8; i++) addresses.push_back(LOCK_A_LO + 7'(i));
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(POS_A + 7'(first_slot + i));
      addresses.push_back(POS_B + 7'(first_slot + i));
    end
    ring_answers.delete();
    foreach (addresses[i]) begin
      ring_idle(1);
      ring_bytes = '{8'h00, {1'b0, addresses[i]}, 8'($urandom), 8'($urandom)};
      ring_send();
    end
    if (core_cycle > deadline) mismatch($sformatf("status reads of frame %0d ended late", frame));
    while (ring_cycle < ring_last_byte + 7) tick_ring();
    if (ring_answers.size() != addresses.size()) begin
      mismatch($sformatf("%0d of %0d status reads came back", ring_answers.size(), addresses.size()));
      while (ring_answers.size() < addresses.size()) ring_answers.push_back('0);
    end
    for (int antenna = 0; antenna < 2; antenna++) begin
      lock[antenna] = {ring_answers[2 * antenna + 1], ring_answers[2 * antenna]};
      active[antenna] = {ring_answers[2 * antenna + 5], ring_answers[2 * antenna + 4]};
    end
    for (int i = 0; i < 8; i++) begin
      position[0][i] = ring_answers[8 + 2 * i];
      position[1][i] = ring_answers[9 + 2 * i];
    end
  endtask

  task automatic write_thresh(logic [15:0] value);
    ring_write(THRESH_A, value);
    ring_write(THRESH_B, value);
  endtask

  // 32 tones on both antennas fill every slot. Each antenna must show the other's
  // status and output, because both get the same words and settings. On top of that
  // the run checks the rules that clean, steady tones make simple: slots are taken
  // lowest first and never given up while filling, every slot locks seven frames
  // after its last acquisition, a one-frame gap keeps every slot and clears every
  // lock for eight frames, and a two-frame gap releases every slot. Between the gaps
  // the threshold climbs in steps of two through the weak tones.
  task automatic test_slots();
    logic [31:0] active [2];
    logic [31:0] lock [2];
    logic [15:0] position [2][8];
    logic [31:0] active_before = '0;
    logic [15:0] position_before [8];
    logic [31:0] gapped = '0;
    int slot_tone [32];
    bit steady [32];
    int group;
    int full = -1;
    int gap_one = -1;
    int refill = -1;
    int gap_two = -1;
    int centre;
    int tone;
    int sweep;
    int checked;

    watchdog_cycles = MAX_FRAMES * 3456 + 20000;
    case_name = "slots";
    case_input.delete();
    case_output.delete();
    tone_gap_from.delete();
    tone_gap_until.delete();
    tone_gap_mask.delete();
    foreach (slot_tone[i]) slot_tone[i] = -1;
    check_symmetry = 1;
    write_thresh(TONE_THRESH);
    ring_idle(12);
    feed_tones = 1;
    checked = outputs_checked;
    start_feed(0, MAX_FRAMES * FRAME_WORDS);

    for (int frame = 0; frame < MAX_FRAMES - 1; frame++) begin
      group = gap_two >= 0 && frame == gap_two + 1 ? gap_two % 4 : frame % 4;
      tone_status(frame, 8 * group, active, lock, position);

      // antennas against each other
      if (active[0] !== active[1] || lock[0] !== lock[1])
        mismatch($sformatf("frame %0d: ACTIVE %h and %h, LOCK %h and %h on antennas A and B", frame, active[0],
                           active[1], lock[0], lock[1]));
      for (int i = 0; i < 8; i++)
        if (position[0][i] !== position[1][i])
          mismatch($sformatf("frame %0d: POS of slot %0d is %h on A and %h on B", frame, 8 * group + i,
                             position[0][i], position[1][i]));

      // which tone each slot holds
      for (int slot = 0; slot < 32; slot++)
        if (!active[0][slot]) slot_tone[slot] = -1;
      for (int i = 0; i < 8; i++) begin
        if (!active[0][8 * group + i]) continue;
        centre = centre_of(position[0][i]);
        tone = (centre - 5) / 16;
        if (centre % 16 != 5 || tone >= TONES) begin
          mismatch($sformatf("frame %0d: slot %0d at %h, centre %0d, is on no tone", frame, 8 * group + i,
                             position[0][i], centre));
          continue;
        end
        slot_tone[8 * group + i] = tone;
        for (int slot = 0; slot < 32; slot++)
          if (slot != 8 * group + i && slot_tone[slot] == tone)
            mismatch($sformatf("frame %0d: slots %0d and %0d hold the tone at bin %0d", frame, slot,
                               8 * group + i, centre));
      end
      if ((lock[0] & ~active[0]) != 0) mismatch($sformatf("frame %0d: lock %h without active %h", frame, lock[0],
                                                          active[0]));

      // filling
      if (frame == 0 && (active[0] != 0 || lock[0] != 0))
        mismatch($sformatf("frame 0: ACTIVE %h, LOCK %h", active[0], lock[0]));
      if (full < 0) begin
        if ((active[0] & (active[0] + 1)) != 0 || (active[0] & active_before) != active_before)
          mismatch($sformatf("frame %0d: ACTIVE %h after %h while filling", frame, active[0], active_before));
        if (active[0] == ALL_SLOTS) begin
          full = frame;
          gap_one = full + 8;
          tone_gap(gap_one, gap_one, '1);
          $display("slots: every slot taken in frame %0d", full);
        end else if (frame >= 34) begin
          mismatch($sformatf("ACTIVE %h: slots still free after frame %0d", active[0], frame));
          break;
        end
      end else if (frame < gap_one) begin
        if (active[0] != ALL_SLOTS) mismatch($sformatf("frame %0d: ACTIVE %h, all slots were taken", frame,
                                                       active[0]));
        if (frame >= full + 7 && lock[0] != ALL_SLOTS)
          mismatch($sformatf("frame %0d: LOCK %h, seven frames after the last acquisition", frame, lock[0]));
        if (frame == gap_one - 1)
          foreach (steady[slot]) begin
            if (slot_tone[slot] < 0) mismatch($sformatf("slot %0d was never read", slot));
            steady[slot] = slot_tone[slot] >= 0 && slot_tone[slot] < TONE_WEAK;
          end
      end

      // one-frame gap, threshold sweep, and the strong slots through both
      if (gap_one >= 0 && frame >= gap_one && (gap_two < 0 || frame < gap_two)) begin
        if (frame <= gap_one + 1 && active[0] != ALL_SLOTS)
          mismatch($sformatf("frame %0d: ACTIVE %h around a one-frame gap", frame, active[0]));
        if (frame <= gap_one + 7 && lock[0] != 0)
          mismatch($sformatf("frame %0d: LOCK %h within eight frames of a gap", frame, lock[0]));
        foreach (steady[slot]) begin
          if (!steady[slot]) continue;
          if (!active[0][slot]) mismatch($sformatf("frame %0d: slot %0d of a strong tone released", frame, slot));
          if (frame >= gap_one + 8 && !lock[0][slot])
            mismatch($sformatf("frame %0d: slot %0d of a strong tone not locked again", frame, slot));
        end
      end
      sweep = frame - gap_one;
      if (gap_one >= 0 && sweep >= 0 && sweep <= 4) write_thresh(16'd492 + 16'(2 * sweep));
      if (gap_one >= 0 && sweep == 5) write_thresh(TONE_THRESH);

      // refill, then a two-frame gap
      if (gap_one >= 0 && frame >= gap_one + 7 && refill < 0) begin
        if (active[0] == ALL_SLOTS) begin
          refill = frame;
          gap_two = refill + 4;
          tone_gap(gap_two, gap_two + 1, GAP_TONES);
        end else if (frame >= gap_one + 16) begin
          mismatch($sformatf("ACTIVE %h: weak tones not taken again by frame %0d", active[0], frame));
          break;
        end
      end
      if (gap_two >= 0 && frame == gap_two) begin
        gapped = '0;
        foreach (slot_tone[slot])
          if (slot_tone[slot] >= 0 && GAP_TONES[slot_tone[slot]]) gapped[slot] = 1;
        if ($countones(gapped) != $countones(GAP_TONES))
          mismatch($sformatf("frame %0d: gapped tones found in slots %h only", frame, gapped));
        if (active[0] != ALL_SLOTS || (lock[0] & gapped) != 0)
          mismatch($sformatf("frame %0d: ACTIVE %h, LOCK %h in the first frame of a gap of slots %h", frame,
                             active[0], lock[0], gapped));
      end
      if (gap_two >= 0 && frame == gap_two + 1) begin
        if (active[0] != ~gapped || (lock[0] & gapped) != 0)
          mismatch($sformatf("frame %0d: ACTIVE %h, LOCK %h in the second frame of a gap of slots %h", frame,
                             active[0], lock[0], gapped));
        for (int i = 0; i < 8; i++)
          if (position[0][i] !== position_before[i])
            mismatch($sformatf("slot %0d: POS %h after release, %h before", 8 * group + i, position[0][i],
                               position_before[i]));
        break;
      end
      active_before = active[0];
      position_before = position[0];
    end

    feed_last = feed_index;
    wait (!feed_active);
    wait_outputs(frames_complete);
    if (outputs_checked - checked != frames_complete * FRAME_WORDS)
      mismatch($sformatf("%0d output words checked, expected %0d", outputs_checked - checked,
                         frames_complete * FRAME_WORDS));
  endtask

  // Words closer than nine cycles are dropped, and late words move their frame.
  task automatic test_cadence();
    int frames;
    int checked;
    watchdog_cycles = 40000;
    check_latency = 0;
    load_case("workload");
    frames = case_frames() < 4 ? case_frames() : 4;
    write_case_settings();
    checked = outputs_checked;
    fork
      case_ring(frames, frames, 0);
      begin
        for (int word = 0; word < frames * FRAME_WORDS; word++) begin
          int gap = WORD_GAP;
          bit [8:1] extra = '0;
          if (word >= 40 && word < 60) extra = '1;
          if (word == 5) extra = 8'b0100_0100;
          if (word == 10) extra = 8'b0001_0000;
          if (word == 20) extra = 8'b1000_0000;
          if (word == 100) gap = 10;
          if (word == 200) gap = 17;
          if (word == 383) gap = 30;
          if (word == FRAME_WORDS) gap = 2000;
          if (word == 500) begin
            gap = 100;
            extra = 8'b0000_0011;
          end
          if (word >= 900 && word < 906) gap = 11;
          if (word == 2 * FRAME_WORDS - 1) gap = 12;
          if (word == 0) gap = 1;
          for (int offset = 1; offset <= gap; offset++) begin
            tick_core();
            smp_in_valid = offset == gap || (offset < WORD_GAP && extra[offset]);
            smp_in_data = offset == gap ? case_input[word] : {$urandom, $urandom};
          end
        end
        tick_core();
        smp_in_valid = 0;
        if (accept_count != frames * FRAME_WORDS)
          mismatch($sformatf("bench schedule: %0d words accepted", accept_count));
      end
    join
    wait_outputs(frames);
    if (outputs_checked - checked != frames * FRAME_WORDS)
      mismatch($sformatf("%0d output words checked, expected %0d", outputs_checked - checked, frames * FRAME_WORDS));
    $display("largest latency %0d cycles", latency_max);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();
    case (test_name)
      "workload": test_workload();
      "overflow": test_overflow();
      "acquire": test_acquire();
      "settings": run_case("settings");
      "drift": test_case("drift");
      "leakage": test_leakage();
      "slots": test_slots();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": begin
        test_reset_ring();
        core_reset(16);
        test_status_spacing();
      end
      "reset_sweep": test_reset_sweep();
      "cadence": test_cadence();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) tick_ring();
    end_run();
  end

endmodule
