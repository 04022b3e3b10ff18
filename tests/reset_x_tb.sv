`timescale 1ns/100fs

module reset_x_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CORE_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] vec_data = '0;
  logic vec_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic res_ready = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [5:0] ring_node_id = 6'd0;
  logic [7:0] scan_in = '0;

  wire vec_ready;
  wire cmd_ready;
  wire [63:0] res_data;
  wire res_last;
  wire res_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;

  levanzo_tkf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_node_id   (ring_node_id),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  int seed;
  int check_cycles;
  int core_errors;
  int ring_errors;
  int commands;
  int results;
  int responses;
  bit checking;
  bit skip_reset;
  logic [31:0] word;

  // random traffic on every input from the start, reset included
  always @(negedge clk) begin
    for (int part = 0; part < 8; part++)
      vec_data[32 * part +: 32] = $random(seed);
    for (int part = 0; part < 4; part++)
      cmd_data[32 * part +: 32] = $random(seed);
    word = $random(seed);
    vec_valid = word[0];
    cmd_valid = word[2:1] == 2'b00;
    res_ready = word[3];
    scan_in = word[15:8];
  end

  always @(negedge clk_ring) begin
    word = $random(seed);
    ring_in_data = word[15:0];
    ring_in_valid = word[17:16] == 2'b00;
  end

  // control outputs, half a cycle away from the sampling edge
  always @(negedge clk) begin
    if (checking) begin
      commands += cmd_valid && cmd_ready === 1'b1;
      results += res_valid === 1'b1 && res_ready;
    end
    // scan_out is left out: in func mode it shows the last flop of a chain, which may hold data
    // that no reset clears, and it carries nothing until shift mode
    if (checking && ^{vec_ready, cmd_ready, res_valid, res_last} === 1'bx) begin
      if (core_errors < 8)
        $display("%0.3f ns: unknown control output: vec_ready %b cmd_ready %b res_valid %b res_last %b",
                 $realtime, vec_ready, cmd_ready, res_valid, res_last);
      core_errors++;
    end
  end

  always @(negedge clk_ring) begin
    if (checking)
      responses += ring_out_valid === 1'b1;
    if (checking && ^ring_out_valid === 1'bx) begin
      if (ring_errors < 8)
        $display("%0.3f ns: unknown ring_out_valid", $realtime);
      ring_errors++;
    end
  end

  initial begin
    seed = 1;
    check_cycles = 1000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", check_cycles));
    skip_reset = $test$plusargs("no_reset");
    ring_node_id = $random(seed);
    core_errors = 0;
    ring_errors = 0;
    commands = 0;
    results = 0;
    responses = 0;
    checking = 1'b0;
    if (skip_reset) begin
      rst_n = 1'b1;
      rst_ring_n = 1'b1;
      $display("reset x: both resets held inactive from the start");
    end

    // each reset at its minimum length
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          repeat (CORE_RESET_RING_CYCLES) @(posedge clk_ring);
        join
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    $display("reset x: rst_ring_n and rst_n released, checking %0d core cycles from %0.3f ns", check_cycles, $realtime);

    checking = 1'b1;
    repeat (check_cycles) @(posedge clk);
    checking = 1'b0;

    $display("reset x: %0d command beats and %0d result beats taken, ring_out_valid high in %0d ring cycles",
             commands, results, responses);
    $display("reset x: %0d core cycles and %0d ring cycles with an unknown control output",
             core_errors, ring_errors);
    if (core_errors == 0 && ring_errors == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
