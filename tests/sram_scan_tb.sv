`timescale 1ns/1ps

module sram_scan_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CORE_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int QUERY_ROWS = 2;
  localparam int HANDSHAKE_LIMIT = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;

  wire vec_ready;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_last;
  wire res_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;

  // scan_en alone, with test_mode low, so that only the clock gates see it
  levanzo_tkf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vec_data       (256'd0),
    .vec_valid      (1'b0),
    .vec_ready      (vec_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_node_id   (6'd0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // edges at every macro's own pins
  sram_scan_monitor query_monitor (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (dut.u_query.u_sram.u_ram.ce_in),
    .ram_clk(dut.u_query.u_sram.u_ram.clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : bank_monitor
    sram_scan_monitor monitor (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (dut.u_bank[bank].u_heap_bank.u_heap.u_ram.ce_in),
      .ram_clk(dut.u_bank[bank].u_heap_bank.u_heap.u_ram.clk)
    );
  end

  int seed;
  int failed;

  // valid and data change at the falling edge, and cmd_ready read there is the value that the next rising edge
  // samples
  task automatic send_command(input logic [127:0] beat);
    bit taken;
    cmd_data = beat;
    cmd_valid = 1'b1;
    taken = 1'b0;
    for (int cycle = 0; cycle < HANDSHAKE_LIMIT && !taken; cycle++) begin
      taken = cmd_ready === 1'b1;
      @(negedge clk);
    end
    cmd_valid = 1'b0;
    if (!taken) begin
      $display("SRAM SCAN FAIL: a command beat was not taken in %0d cycles", HANDSHAKE_LIMIT);
      $finish;
    end
  endtask

  task automatic load_query();
    logic [127:0] beat;
    send_command({4'h1, 117'd0, 7'(QUERY_ROWS)});
    for (int half = 0; half < 2 * QUERY_ROWS; half++) begin
      for (int part = 0; part < 4; part++)
        beat[32 * part +: 32] = $random(seed);
      send_command(beat);
    end
  endtask

  task automatic hold_core_reset();
    rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CORE_RESET_RING_CYCLES) @(posedge clk_ring);
    join
    @(negedge clk);
  endtask

  initial begin
    seed = 1;
    failed = 0;

    // both resets at their minimum length
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      begin
        hold_core_reset();
        rst_n = 1'b1;
      end
    join

    // scan_en rises in the post-reset clear, so the heap macros see it with ce set and then clear, and the query
    // macro with ce clear and then set by a query load. scan_en opens every register gate and the RTL has no scan
    // muxes, so gated registers load their D inputs in every cycle and the design's own assertions (queue room,
    // heap nodes above k) fail. they are switched off until the core reset that follows. the wrapper check is a
    // plain $error, which $assertoff leaves active.
    repeat (CLEAR_CYCLES / 4) @(negedge clk);
    $assertoff;
    scan_en = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);
    load_query();
    repeat (32) @(negedge clk);
    scan_en = 1'b0;
    repeat (32) @(negedge clk);

    // ce alone after a core reset
    hold_core_reset();
    $asserton;
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 8) @(negedge clk);
    load_query();
    repeat (32) @(negedge clk);

    failed += query_monitor.report("u_query.u_sram");
    failed += bank_monitor[0].monitor.report("u_bank[0].u_heap_bank.u_heap");
    failed += bank_monitor[1].monitor.report("u_bank[1].u_heap_bank.u_heap");
    failed += bank_monitor[2].monitor.report("u_bank[2].u_heap_bank.u_heap");
    failed += bank_monitor[3].monitor.report("u_bank[3].u_heap_bank.u_heap");
    if (failed != 0)
      $display("SRAM SCAN FAIL: %0d of 5 wrappers lack a kind of cycle or saw a wrong edge", failed);
    else
      $display("SRAM SCAN PASS: every wrapper clocked its macro in every scan_en cycle, ce set or clear");
    $finish;
  end

endmodule
