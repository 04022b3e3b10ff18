`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int FLUSH = 64;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic [7:0] scan_in = '0;

  wire vec_ready;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_last;
  wire res_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;

  // shift mode with the functional inputs held still
  levanzo_tkf dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .vec_data       (256'd0),
    .vec_valid      (1'b0),
    .vec_ready      (vec_ready),
    .cmd_data       (128'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_node_id   (6'd0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at the shift period
  always #5 clk = ~clk;
  always #5 clk_ring = ~clk_ring;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [7:0] shifted [MAX_CYCLES];
  int given_length;
  int given_invert;
  int longest;
  int cycles;
  int seed;
  int source;
  int failed;
  logic expected;
  logic word_bit;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = longest + FLUSH;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      // the edge before this one shifted in the word of cycle - 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain];
        if (source >= 0) begin
          word_bit = shifted[source][chain];
          expected = invert[chain] ? ~word_bit : word_bit;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan chain %0d: cycle %0d shows %b for bit %0d of the pattern, expected %b",
                       chain, cycle, scan_out[chain], source, expected);
            errors[chain]++;
          end
        end
      end

      if (cycle < cycles) begin
        shifted[cycle] = $random(seed);
        scan_in = shifted[cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverted" : "not inverted", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < FLUSH)
        failed++;
    end
    if (failed != 0)
      $display("SCAN FAIL: %0d of %0d chains do not shift their pattern through", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains shift %0d bits each", CHAINS, FLUSH);
    $finish;
  end

endmodule
