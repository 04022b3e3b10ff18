`timescale 1ns/100fs

module shift_after_use_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CORE_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 22;
  localparam int RING_RESET_RING_CYCLES = 4;
  localparam int QUERY_ROWS = 4;
  localparam int HANDSHAKE_LIMIT = 20000;
  localparam int RING_LIMIT = 64;
  localparam int CLEAR_POLLS = 40;
  localparam real RUN_LIMIT_NS = 200000.0;
  localparam logic [5:0] NODE = 6'd9;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ANSWER_OK = 8'd0;
  localparam logic [7:0] ANSWER_CORE_RESET = 8'd2;
  localparam logic [15:0] STATUS_IDLE = 16'h0010;
  localparam logic [15:0] STATUS_CLEARING = 16'h0011;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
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
    .ring_node_id   (NODE),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, with the ring started off the core grid
  real core_half = CORE_PERIOD / 2;
  real ring_half = RING_PERIOD / 2;

  always #(core_half) clk = ~clk;

  initial begin
    #0.3;
    forever #(ring_half) clk_ring = ~clk_ring;
  end

  class planned_scan;
    int unsigned k;
    int unsigned beats;
    int unsigned count;
    logic [31:0] base;
    logic [31:0] threshold;
    longint unsigned expected[$];
  endclass

  int seed;
  int unsigned state;
  int unsigned vector_state;
  int unsigned result_state;
  logic [QUERY_ROWS*256-1:0] query;
  logic [127:0] commands[$];
  logic [255:0] stream[$];
  planned_scan plan[$];
  int scans_checked;
  int candidates_checked;
  string phase;

  // the delay keeps the caller from running on, and printing more, before the simulation stops
  task automatic fail(string message);
    $display("SHIFT AFTER USE FAIL seed %0d: %s, %s", seed, phase, message);
    $finish;
    #1;
  endtask

  // xorshift, with its own state in each process that runs in parallel, so that a seed gives the same run on
  // every simulator
  function automatic int unsigned next_word(inout int unsigned word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_word(state) % (high - low + 1);
  endfunction

  // a higher key wins, so the lower index wins a tie
  function automatic longint unsigned key_of(logic [31:0] score, logic [31:0] index);
    return {score ^ 32'h8000_0000, ~index};
  endfunction

  function automatic logic [31:0] score_of(longint unsigned key);
    return key[63:32] ^ 32'h8000_0000;
  endfunction

  function automatic logic [31:0] index_of(longint unsigned key);
    return ~key[31:0];
  endfunction

  function automatic logic [31:0] inner_product(logic [QUERY_ROWS*256-1:0] vector, int unsigned beats);
    int sum = 0;
    for (int element = 0; element < 32 * beats; element++)
      sum += int'($signed(vector[8*element +: 8])) * int'($signed(query[8*element +: 8]));
    return sum;
  endfunction

  // expected results

  function automatic void add_query();
    for (int word = 0; word < QUERY_ROWS * 8; word++)
      query[32*word +: 32] = next_word(state);
    commands.push_back({4'h1, 117'd0, 7'(QUERY_ROWS)});
    for (int half = 0; half < 2 * QUERY_ROWS; half++)
      commands.push_back(query[128*half +: 128]);
  endfunction

  // about one vector in eight repeats the one four back, in the same bank, to make ties
  function automatic void add_scan(int unsigned k_low, int unsigned k_high);
    planned_scan scan = new();
    logic [QUERY_ROWS*256-1:0] vectors[$];
    logic [QUERY_ROWS*256-1:0] vector;
    longint unsigned passing[4][$];
    logic [31:0] score;
    logic [31:0] index;

    // empty the queues, because Verilator 5.032 keeps them from the call before
    vectors = {};
    foreach (passing[bank])
      passing[bank] = {};

    scan.k = pick(k_low, k_high);
    scan.beats = pick(2, QUERY_ROWS);
    scan.count = pick(20, 300);
    scan.base = next_word(state);
    if (scan.base > 32'hFFFF_FFFF - (scan.count - 1))
      scan.base -= scan.count;
    scan.threshold = pick(0, 120000) - 60000;
    commands.push_back({4'h2, 9'(scan.k), 7'(scan.beats), 12'd0, scan.base, scan.threshold, scan.count});

    for (int i = 0; i < scan.count; i++) begin
      if (i >= 4 && pick(0, 7) == 0) begin
        vector = vectors[i - 4];
      end else begin
        for (int word = 0; word < QUERY_ROWS * 8; word++)
          vector[32*word +: 32] = next_word(state);
      end
      vectors.push_back(vector);
      for (int beat = 0; beat < scan.beats; beat++)
        stream.push_back(vector[256*beat +: 256]);

      score = inner_product(vector, scan.beats);
      index = scan.base + i;
      if ($signed(score) >= $signed(scan.threshold))
        passing[index[1:0]].push_back(key_of(score, index));
    end

    for (int bank = 0; bank < 4; bank++) begin
      passing[bank].rsort();
      for (int place = 0; place < passing[bank].size() && place < scan.k; place++)
        scan.expected.push_back(passing[bank][place]);
    end
    scan.expected.rsort();
    plan.push_back(scan);
  endfunction

  // handshakes, driven and sampled on the falling edge

  task automatic send_commands();
    int waited;
    bit taken;
    foreach (commands[beat]) begin
      cmd_data = commands[beat];
      cmd_valid = 1'b1;
      waited = 0;
      taken = 1'b0;
      while (!taken) begin
        taken = cmd_ready === 1'b1;
        @(negedge clk);
        waited++;
        if (waited > HANDSHAKE_LIMIT)
          fail($sformatf("command beat %0d was not taken in %0d cycles", beat, HANDSHAKE_LIMIT));
      end
    end
    cmd_valid = 1'b0;
  endtask

  // valid drops in about one cycle in five
  task automatic send_vectors();
    int waited = 0;
    int sent = 0;
    bit taken;
    while (sent < stream.size()) begin
      vec_data = stream[sent];
      vec_valid = next_word(vector_state) % 5 != 0;
      taken = vec_valid && vec_ready === 1'b1;
      @(negedge clk);
      waited = taken ? 0 : waited + 1;
      sent += int'(taken);
      if (waited > HANDSHAKE_LIMIT)
        fail($sformatf("vector beat %0d of %0d was not taken in %0d cycles", sent, stream.size(), HANDSHAKE_LIMIT));
    end
    vec_valid = 1'b0;
  endtask

  task automatic check_scan(int number, planned_scan scan, longint unsigned received[$], logic [63:0] trailer);
    string label;
    label = $sformatf("scan %0d (K %0d, B %0d, N %0d, base %h, threshold %0d)", number, scan.k, scan.beats,
                      scan.count, scan.base, $signed(scan.threshold));
    if (trailer[31:16] != 16'd0 || trailer[63:32] != scan.count || trailer[15:0] != received.size())
      fail($sformatf("%s trailer %h after %0d candidates, expected status 0 and %0d vectors", label, trailer,
                     received.size(), scan.count));
    received.rsort();
    if (received.size() != scan.expected.size())
      fail($sformatf("%s sent %0d candidates, expected %0d", label, received.size(), scan.expected.size()));
    foreach (received[place])
      if (received[place] != scan.expected[place])
        fail($sformatf("%s sent index %h score %0d where index %h score %0d was expected", label,
                       index_of(received[place]), $signed(score_of(received[place])),
                       index_of(scan.expected[place]), $signed(score_of(scan.expected[place]))));
    $display("%s: %0d candidates as expected", label, received.size());
    scans_checked++;
    candidates_checked += received.size();
  endtask

  // res_ready drops in about one cycle in six
  task automatic take_results();
    longint unsigned received[$];
    logic [63:0] beat;
    logic [1:0] bank;
    bit beat_last;
    bit last;
    bit taken;
    int waited;
    foreach (plan[number]) begin
      received = {};
      bank = 2'd0;
      last = 1'b0;
      waited = 0;
      while (!last) begin
        res_ready = next_word(result_state) % 6 != 0;
        taken = res_ready && res_valid === 1'b1;
        beat = res_data;
        beat_last = res_last;
        @(negedge clk);
        waited = taken ? 0 : waited + 1;
        if (waited > HANDSHAKE_LIMIT)
          fail($sformatf("no result beat of scan %0d in %0d cycles", number, HANDSHAKE_LIMIT));
        if (taken && beat_last) begin
          last = 1'b1;
        end else if (taken) begin
          if (beat[1:0] < bank)
            fail($sformatf("scan %0d sent index %h of bank %0d after bank %0d", number, beat[31:0], beat[1:0], bank));
          bank = beat[1:0];
          received.push_back(key_of(beat[63:32], beat[31:0]));
        end
      end
      check_scan(number, plan[number], received, beat);
    end
    res_ready = 1'b0;
  endtask

  task automatic run_scans(int scans, int unsigned last_k_low, int unsigned last_k_high);
    commands = {};
    stream = {};
    plan = {};
    add_query();
    for (int scan = 0; scan < scans; scan++)
      if (scan == scans - 1)
        add_scan(last_k_low, last_k_high);
      else
        add_scan(1, 40);
    vector_state = next_word(state);
    result_state = next_word(state);
    @(negedge clk);
    fork
      send_commands();
      send_vectors();
      take_results();
    join
  endtask

  // register ring

  task automatic read_register(input logic [7:0] address, output logic [7:0] answer, output logic [15:0] value);
    logic [15:0] header;
    int waited = 0;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, 2'd0, address};
    @(negedge clk_ring);
    ring_in_data = 16'd0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    while (ring_out_valid !== 1'b1) begin
      waited++;
      if (waited > RING_LIMIT)
        fail($sformatf("no answer to a read of register %h in %0d ring cycles", address, RING_LIMIT));
      @(negedge clk_ring);
    end
    header = ring_out_data;
    @(negedge clk_ring);
    if (ring_out_valid !== 1'b1 || header[15:10] != NODE || header[9:8] != 2'd2)
      fail($sformatf("read of register %h answered by header %h without its data word", address, header));
    answer = header[7:0];
    value = ring_out_data;
  endtask

  task automatic expect_idle();
    logic [7:0] answer;
    logic [15:0] value;
    repeat (64) begin
      @(negedge clk);
      if (res_valid !== 1'b0 || vec_ready !== 1'b0)
        fail($sformatf("res_valid %b and vec_ready %b after the last trailer", res_valid, vec_ready));
    end
    read_register(STATUS, answer, value);
    if (answer != ANSWER_OK || value != STATUS_IDLE)
      fail($sformatf("STATUS answered %0d with %h after the last trailer, expected %h", answer, value, STATUS_IDLE));
  endtask

  // resets

  task automatic hold_resets();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          repeat (CORE_RESET_RING_CYCLES) @(posedge clk_ring);
        join
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        fork
          repeat (RING_RESET_CYCLES) @(posedge clk);
          repeat (RING_RESET_RING_CYCLES) @(posedge clk_ring);
        join
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
  endtask

  // the ring takes no word for three ring cycles after its reset, and STATUS answers CORE_RESET until the node
  // sees the core out of reset
  task automatic wait_clear();
    logic [7:0] answer;
    logic [15:0] value;
    repeat (3) @(negedge clk_ring);
    for (int poll = 0; poll <= CLEAR_POLLS; poll++) begin
      read_register(STATUS, answer, value);
      if (answer == ANSWER_OK && value == STATUS_IDLE)
        return;
      if (!(answer == ANSWER_CORE_RESET || (answer == ANSWER_OK && value == STATUS_CLEARING)))
        fail($sformatf("STATUS answered %0d with %h during the post-reset clear", answer, value));
    end
    fail($sformatf("STATUS still not %h after %0d reads", STATUS_IDLE, CLEAR_POLLS));
  endtask

  task automatic shift(int cycles);
    @(negedge clk);
    core_half = SHIFT_PERIOD / 2;
    ring_half = SHIFT_PERIOD / 2;
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (cycles / 2) begin
      scan_in = next_word(state);
      @(negedge clk);
    end

    // two capture cycles between the loads, as in a scan test
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles - cycles / 2) begin
      scan_in = next_word(state);
      @(negedge clk);
    end
  endtask

  task automatic return_to_func();
    core_half = CORE_PERIOD / 2;
    ring_half = RING_PERIOD / 2;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hold_resets();
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("the run did not end in %0.0f ns", RUN_LIMIT_NS));
  end

  initial begin
    int scans_before;
    int scans_after;
    int shift_cycles;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = (seed * 32'h9E37_79B9) | 32'd1;
    scans_checked = 0;
    candidates_checked = 0;

    // power up and functional use. the last scan leaves K at 6, so that heap node 7 is above K in every bank.
    phase = "before the shift";
    hold_resets();
    wait_clear();
    scans_before = pick(2, 3);
    run_scans(scans_before, 6, 6);
    expect_idle();

    phase = "in the shift";
    shift_cycles = pick(300, 600);
    shift(shift_cycles);

    phase = "after the shift";
    return_to_func();
    wait_clear();
    scans_after = pick(1, 2);
    run_scans(scans_after, 1, 40);
    expect_idle();

    $display("SHIFT AFTER USE PASS seed %0d: %0d scans (%0d before, %0d after a shift of %0d cycles), %0d candidates",
             seed, scans_checked, scans_before, scans_after, shift_cycles, candidates_checked);
    $finish;
  end

endmodule
