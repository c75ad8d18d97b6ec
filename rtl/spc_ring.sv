module spc_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data,
  output logic         settings_req,
  output logic [121:0] settings_data,
  input  logic         settings_ack,
  input  logic         core_need,
  output logic         status_req,
  output logic [6:0]   status_addr,
  input  logic         status_ack,
  input  logic [15:0]  status_data
);

  localparam logic [1:0] ROLE_NONE = 2'd0;
  localparam logic [1:0] ROLE_COMMAND = 2'd1;
  localparam logic [1:0] ROLE_HIGH = 2'd2;
  localparam logic [1:0] ROLE_LOW = 2'd3;

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_STEP = 7'h01;
  localparam logic [6:0] ADDR_LEAK = 7'h02;
  localparam logic [6:0] ADDR_THRESH_A = 7'h03;
  localparam logic [6:0] ADDR_THRESH_B = 7'h04;
  localparam logic [6:0] ADDR_ENABLE_A_LO = 7'h05;
  localparam logic [6:0] ADDR_ENABLE_A_HI = 7'h06;
  localparam logic [6:0] ADDR_ENABLE_B_LO = 7'h07;
  localparam logic [6:0] ADDR_ENABLE_B_HI = 7'h08;
  localparam logic [6:0] ADDR_ENGINE = 7'h18;

  // status of the core: 0x10 to 0x18 and 0x40 to 0x7f
  function automatic logic core_status(input logic [6:0] address);
    return address[6] || address[6:3] == 4'b0010 || address == ADDR_ENGINE;
  endfunction

  // acknowledges from the core
  logic settings_ack_sync;
  logic core_need_sync;
  logic status_ack_sync;

  spc_sync u_sync_settings_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_ack),
    .q     (settings_ack_sync)
  );

  spc_sync u_sync_core_need (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_need),
    .q     (core_need_sync)
  );

  spc_sync u_sync_status_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // frame tracking
  logic       frame_last;
  logic       discard;
  logic [2:0] byte_count;
  logic       frame_taken;
  logic       command_write;
  logic [6:0] command_address;
  logic [7:0] write_high;

  logic frame_begin;
  logic byte_accept;
  logic first_byte;
  logic command_byte;
  logic write_byte;
  logic settings_write;
  logic status_command;
  logic [1:0] byte_role;

  assign frame_begin = ring_in_frame && !frame_last;
  assign byte_accept = ring_in_frame && (frame_begin || !discard);
  assign first_byte = byte_accept && byte_count == 3'd0;
  assign command_byte = byte_accept && byte_count == 3'd1 && frame_taken;
  assign write_byte = byte_accept && byte_count == 3'd3 && frame_taken && command_write;
  assign settings_write = write_byte && command_address <= ADDR_ENABLE_B_HI;
  assign status_command = command_byte && !ring_in_data[7] && core_status(ring_in_data[6:0]);

  always_comb begin
    byte_role = ROLE_NONE;
    if (command_byte && !ring_in_data[7]) begin
      byte_role = ROLE_COMMAND;
    end
    if (frame_taken && !command_write && byte_count == 3'd2) begin
      byte_role = ROLE_HIGH;
    end
    if (frame_taken && !command_write && byte_count == 3'd3) begin
      byte_role = ROLE_LOW;
    end
  end

  // frame_last is left without reset because it must see a frame that began during the reset
  always_ff @(posedge clk) begin
    frame_last <= ring_in_frame;
  end

  // the reset sets discard to drop the rest of a frame it cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      byte_count <= '0;
      frame_taken <= 1'b0;
    end else begin
      if (!ring_in_frame || frame_begin) begin
        discard <= 1'b0;
      end
      if (!ring_in_frame) begin
        byte_count <= '0;
      end else if (byte_accept && byte_count != 3'd4) begin
        byte_count <= byte_count + 3'd1;
      end
      if (first_byte) begin
        frame_taken <= ring_in_data == 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_byte) begin
      command_write <= ring_in_data[7];
      command_address <= ring_in_data[6:0];
    end
    if (byte_accept && byte_count == 3'd2) begin
      write_high <= ring_in_data;
    end
  end

  // settings registers
  logic [1:0]  ctrl;
  logic [7:0]  step;
  logic [15:0] leak;
  logic [15:0] thresh_a;
  logic [15:0] thresh_b;
  logic [15:0] enable_a_lo;
  logic [15:0] enable_a_hi;
  logic [15:0] enable_b_lo;
  logic [15:0] enable_b_hi;

  logic [15:0] write_value;

  assign write_value = {write_high, ring_in_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      step <= 8'h80;
      leak <= 16'h0000;
      thresh_a <= 16'h0200;
      thresh_b <= 16'h0200;
      enable_a_lo <= 16'hffff;
      enable_a_hi <= 16'hffff;
      enable_b_lo <= 16'hffff;
      enable_b_hi <= 16'hffff;
    end else if (write_byte) begin
      case (command_address)
        ADDR_CTRL: ctrl <= write_value[1:0];
        ADDR_STEP: step <= write_value[7:0];
        ADDR_LEAK: leak <= write_value;
        ADDR_THRESH_A: thresh_a <= write_value;
        ADDR_THRESH_B: thresh_b <= write_value;
        ADDR_ENABLE_A_LO: enable_a_lo <= write_value;
        ADDR_ENABLE_A_HI: enable_a_hi <= write_value;
        ADDR_ENABLE_B_LO: enable_b_lo <= write_value;
        ADDR_ENABLE_B_HI: enable_b_hi <= write_value;
        default: ;
      endcase
    end
  end

  // settings moves
  logic settings_dirty;
  logic move_start;

  assign move_start = (settings_dirty || core_need_sync) && !settings_req && !settings_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_dirty <= 1'b1;
      settings_req <= 1'b0;
    end else begin
      if (settings_write) begin
        settings_dirty <= 1'b1;
      end else if (move_start) begin
        settings_dirty <= 1'b0;
      end
      if (move_start) begin
        settings_req <= 1'b1;
      end else if (settings_ack_sync) begin
        settings_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_start) begin
      settings_data <= {enable_b_hi, enable_b_lo, enable_a_hi, enable_a_lo, thresh_b, thresh_a, leak, step, ctrl};
    end
  end

  // status requests
  // a request toggles status_req and is answered once status_ack has followed
  // it, so the next request can start three cycles after the last one. reads
  // carry a toggling tag, and an answer fills only the read that asked for it.
  // a read that finds a request still open, which happens only after a core
  // reset, gets no request and returns zero.
  logic        read_tag;
  logic        status_waiting;
  logic        request_tag;
  logic        request_live;
  logic        answer_ready;
  logic        answer_tag;
  logic [15:0] answer_value;

  logic status_idle;
  logic issue_command;
  logic status_answer;
  logic request_superseded;
  logic answer_superseded;

  assign status_idle = status_req == status_ack_sync;
  assign issue_command = status_command && status_idle;
  assign status_answer = status_waiting && status_idle;
  assign request_superseded = status_command && request_tag != read_tag;
  assign answer_superseded = status_command && answer_tag != read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag <= 1'b0;
      status_req <= 1'b0;
      status_waiting <= 1'b0;
      request_live <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (status_command) begin
        read_tag <= !read_tag;
      end
      if (issue_command) begin
        status_req <= !status_req;
      end
      if (issue_command) begin
        status_waiting <= 1'b1;
      end else if (status_answer) begin
        status_waiting <= 1'b0;
      end
      if (issue_command) begin
        request_live <= 1'b1;
      end else if (request_superseded) begin
        request_live <= 1'b0;
      end
      if (core_need_sync) begin
        answer_ready <= 1'b0;
      end else if (status_answer) begin
        answer_ready <= request_live && !request_superseded;
      end else if (answer_superseded) begin
        answer_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_command) begin
      status_addr <= ring_in_data[6:0];
      request_tag <= !read_tag;
    end
    if (status_answer) begin
      answer_value <= status_data;
      answer_tag <= request_tag;
    end
  end

  // byte pipeline, stage 1 at index 0
  logic [4:0]       frame_pipe;
  logic [4:0][7:0]  data_pipe;
  logic [4:0][1:0]  role_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pipe <= '0;
    end else begin
      frame_pipe <= {frame_pipe[3:0], byte_accept};
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[0] <= first_byte ? ring_in_data - 8'd1 : ring_in_data;
    role_pipe[0] <= byte_role;
    for (int stage = 1; stage < 5; stage++) begin
      data_pipe[stage] <= data_pipe[stage - 1];
      role_pipe[stage] <= role_pipe[stage - 1];
    end
  end

  // the read context moves over in stage 3 because the next frame's command
  // can arrive before this read is filled
  logic [6:0] read_address;
  logic       read_tag_out;
  logic [7:0] read_low;

  always_ff @(posedge clk) begin
    if (frame_pipe[2] && role_pipe[2] == ROLE_COMMAND) begin
      read_address <= data_pipe[2][6:0];
      read_tag_out <= read_tag;
    end
  end

  logic [15:0] settings_value;
  logic        read_status;
  logic [15:0] read_value;

  always_comb begin
    case (read_address)
      ADDR_CTRL: settings_value = {14'd0, ctrl};
      ADDR_STEP: settings_value = {8'd0, step};
      ADDR_LEAK: settings_value = leak;
      ADDR_THRESH_A: settings_value = thresh_a;
      ADDR_THRESH_B: settings_value = thresh_b;
      ADDR_ENABLE_A_LO: settings_value = enable_a_lo;
      ADDR_ENABLE_A_HI: settings_value = enable_a_hi;
      ADDR_ENABLE_B_LO: settings_value = enable_b_lo;
      ADDR_ENABLE_B_HI: settings_value = enable_b_hi;
      default: settings_value = 16'd0;
    endcase
  end

  assign read_status = core_status(read_address);

  // a core reset can clear status_ack while an answer is taken, so an answer
  // taken or held while the synchronized core_need shows a core reset is dropped
  always_comb begin
    read_value = settings_value;
    if (read_status) begin
      read_value = answer_ready && answer_tag == read_tag_out && !core_need_sync ? answer_value : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pipe[4] && role_pipe[4] == ROLE_HIGH) begin
      read_low <= read_value[7:0];
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_frame <= frame_pipe[4];
      if (!frame_pipe[4]) begin
        ring_out_data <= 8'd0;
      end else if (role_pipe[4] == ROLE_HIGH) begin
        ring_out_data <= read_value[15:8];
      end else if (role_pipe[4] == ROLE_LOW) begin
        ring_out_data <= read_low;
      end else begin
        ring_out_data <= data_pipe[4];
      end
    end
  end

endmodule
