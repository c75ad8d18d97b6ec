`timescale 1ns/1ps
module reset_xsim_tb;
  localparam real CORE_HALF = 0.452;
  localparam real RING_HALF = 5.0;
  localparam real RING_OFFSET = 1.3;

  reg clk_core;
  reg clk_ring;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg smp_in_valid = 1'b0;
  reg [63:0] smp_in_data = 64'd0;
  reg dfe_in_valid = 1'b0;
  reg [255:0] dfe_in_data = 256'd0;
  reg ring_in_frame = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  wire smp_out_valid;
  wire [63:0] smp_out_data;
  wire dfe_out_valid;
  wire [255:0] dfe_out_data;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  spc dut (
    .clk_core(clk_core), .clk_ring(clk_ring), .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .smp_in_valid(smp_in_valid), .smp_in_data(smp_in_data), .smp_out_valid(smp_out_valid), .smp_out_data(smp_out_data),
    .dfe_in_valid(dfe_in_valid), .dfe_in_data(dfe_in_data), .dfe_out_valid(dfe_out_valid), .dfe_out_data(dfe_out_data),
    .ring_in_frame(ring_in_frame), .ring_in_data(ring_in_data), .ring_out_frame(ring_out_frame), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  integer core_reset_cycles;
  integer core_release_edges;
  integer ring_reset_cycles;
  integer core_cycles;
  integer core_cycle = 0;
  integer ring_cycle = 0;
  integer ring_release = 0;
  integer errors = 0;
  integer words = 0;
  reg valid_checked = 1'b0;
  reg data_checked = 1'b0;
  reg ring_checked = 1'b0;
  reg dfe_checked = 1'b0;

  // clocks start unknown and fall shortly after time zero, so that every cell model sees their first edge
  initial begin
    #0.05 clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #0.05 clk_ring = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  task report(input [8*16-1:0] name);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("reset_xsim: %0s unknown at %0.3f ns, core cycle %0d, ring cycle %0d", name, $realtime, core_cycle, ring_cycle);
    end
  endtask

  // every change and every edge after the windows open
  always @(smp_out_valid or smp_out_data or posedge clk_core) begin
    if (valid_checked && ^smp_out_valid === 1'bx) report("smp_out_valid");
    if (data_checked && ^smp_out_data === 1'bx) report("smp_out_data");
  end
  always @(dfe_out_valid or posedge clk_core)
    if (dfe_checked && ^dfe_out_valid === 1'bx) report("dfe_out_valid");
  always @(ring_out_frame or ring_out_data or posedge clk_ring)
    if (ring_checked) begin
      if (^ring_out_frame === 1'bx) report("ring_out_frame");
      if (^ring_out_data === 1'bx) report("ring_out_data");
    end

  // dfe_out_valid is known two cycles after dfe_in_valid is driven
  initial begin
    repeat (2) @(posedge clk_core);
    #0.01 dfe_checked = 1'b1;
  end

  // a reset acts at the first edge of its clock, so smp_out_valid, ring_out_frame and ring_out_data are 0 from then on
  initial begin
    @(posedge clk_core);
    #0.01 valid_checked = 1'b1;
  end

  initial begin
    @(posedge clk_ring);
    #0.01 ring_checked = 1'b1;
  end

  // core reset, released in the low phase to keep clear of the next edge
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles) || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("core_release_edges=%d", core_release_edges))
      $fatal(1, "reset_xsim: +core_reset_cycles, +core_release_edges and +core_cycles are required");
    repeat (core_reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("reset_xsim: rst_core_n released at %0.3f ns after %0d edges", $realtime, core_reset_cycles);

    // smp_out_data is known once the core domain has left reset
    repeat (core_release_edges) @(posedge clk_core);
    #0.01 data_checked = 1'b1;

    // idle, then a few words on the nine-cycle cadence and a few DFE words
    repeat (200 - core_release_edges) @(posedge clk_core);
    repeat (12) begin
      #0.1;
      smp_in_valid = 1'b1;
      smp_in_data = {16'h0123 + words, 16'hfedc - words, 16'h0400 + words, 16'h7f00 - words};
      dfe_in_valid = (words % 3) == 0;
      dfe_in_data = {8{32'h5a5a0000 + words}};
      words = words + 1;
      @(posedge clk_core);
      #0.1;
      smp_in_valid = 1'b0;
      dfe_in_valid = 1'b0;
      repeat (8) @(posedge clk_core);
    end

    repeat (core_cycles - 200 - 12 * 9) @(posedge clk_core);
    $display("reset_xsim: %0d core cycles and %0d ring cycles after release, %0d unknown samples", core_cycles,
             ring_cycle - ring_release, errors);
    if (errors == 0)
      $display("reset_xsim: PASS");
    else
      $display("reset_xsim: FAIL");
    $finish;
  end

  task ring_frame(input [7:0] command, input [15:0] data);
    begin
      @(posedge clk_ring);
      #1 ring_in_frame = 1'b1;
      ring_in_data = 8'd0;
      @(posedge clk_ring);
      #1 ring_in_data = command;
      @(posedge clk_ring);
      #1 ring_in_data = data[15:8];
      @(posedge clk_ring);
      #1 ring_in_data = data[7:0];
      @(posedge clk_ring);
      #1 ring_in_frame = 1'b0;
      ring_in_data = 8'd0;
      repeat (3) @(posedge clk_ring);
    end
  endtask

  // ring reset, then a write of STEP and a status read that crosses into the core
  initial begin
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles))
      $fatal(1, "reset_xsim: +ring_reset_cycles is required");
    repeat (ring_reset_cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_release = ring_cycle;
    $display("reset_xsim: rst_ring_n released at %0.3f ns after %0d edges", $realtime, ring_reset_cycles);
    repeat (2) @(posedge clk_ring);
    ring_frame(8'h81, 16'h0040);
    ring_frame(8'h10, 16'h0000);
    ring_frame(8'h01, 16'h0000);
  end
endmodule
