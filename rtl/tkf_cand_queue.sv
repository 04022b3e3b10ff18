module tkf_cand_queue
  import tkf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,
  input  logic       push_valid,
  input  entry_t     push_entry,
  input  logic [1:0] push_bank,
  output logic [3:0] out_valid,
  output entry_t     out_entry [4],
  input  logic [3:0] out_ready,
  output logic [4:0] q_free,
  output logic [4:0] q_count,
  output logic       q_empty
);

  localparam int DEPTH = QUEUE_DEPTH;

  // storage
  entry_t     entry_q [DEPTH];
  logic [1:0] bank_q [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] valid_d;

  // older_q[i][j] for i < j is set when entry i was written before entry j
  logic [DEPTH-1:0] older_q [DEPTH];
  logic [DEPTH-1:0] older_d [DEPTH];

  logic [4:0] count_q;
  logic [4:0] count_d;
  logic [4:0] free_q;
  logic       empty_q;

  // free slot for the push, lowest index first
  logic [DEPTH-1:0] write;

  always_comb begin
    write = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        write = '0;
        write[i] = push_valid;
      end
    end
  end

  // oldest entry among the banks that can take one
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] pick;
  entry_t           pick_entry;

  // elder[i][k] is set when entry k was written before entry i
  logic [DEPTH-1:0] elder [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (k < i)
          elder[i][k] = older_q[k][i];
        else if (k > i)
          elder[i][k] = ~older_q[i][k];
        else
          elder[i][k] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      ready[i] = valid_q[i] & out_ready[bank_q[i]];
    for (int i = 0; i < DEPTH; i++)
      pick[i] = ready[i] & ~(|(ready & elder[i]));
  end

  // one candidate per cycle on a bus shared by the banks
  always_comb begin
    pick_entry = '0;
    out_valid = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        pick_entry = pick_entry | entry_q[i];
        out_valid[bank_q[i]] = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++)
      out_entry[b] = pick_entry;
  end

  // occupancy and age
  always_comb begin
    valid_d = (valid_q & ~pick) | write;
    count_d = count_q + {4'd0, push_valid} - {4'd0, |pick};
    for (int i = 0; i < DEPTH; i++) begin
      older_d[i] = older_q[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          if (write[j])
            older_d[i][j] = 1'b1;
          if (write[i])
            older_d[i][j] = 1'b0;
        end
      end
    end
  end

  // clock gates
  logic             ctrl_gclk;
  logic             age_gclk;
  logic [DEPTH-1:0] entry_gclk;
  logic             change;

  assign change = push_valid | (|pick);

  tkf_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (change | rst),
    .test_en (test_en),
    .gclk    (ctrl_gclk)
  );

  tkf_clock_gate u_age_gate (
    .clk     (clk),
    .en      (push_valid | rst),
    .test_en (test_en),
    .gclk    (age_gclk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tkf_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (write[i] | rst),
      .test_en (test_en),
      .gclk    (entry_gclk[i])
    );

    entry_t     data_q;
    logic [1:0] target_q;

    // entry data is only read while its valid bit is set
    always_ff @(posedge entry_gclk[i]) begin
      data_q <= push_entry;
      target_q <= push_bank;
    end

    assign entry_q[i] = data_q;
    assign bank_q[i] = target_q;
  end

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      valid_q <= '0;
      count_q <= 5'd0;
      free_q <= 5'(DEPTH);
      empty_q <= 1'b1;
    end else begin
      valid_q <= valid_d;
      count_q <= count_d;
      free_q <= 5'(DEPTH) - count_d;
      empty_q <= count_d == 5'd0;
    end
  end

  // age bits are only read between two valid entries, and both wrote them
  always_ff @(posedge age_gclk) begin
    for (int i = 0; i < DEPTH; i++)
      older_q[i] <= older_d[i];
  end

  assign q_free = free_q;
  assign q_count = count_q;
  assign q_empty = empty_q;

  // assertions start after three cycles of reset, because the state before it is random
  // and the synchronizer can start with a short false reset
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_cycles <= 2'd0;
    else if (reset_cycles != 2'd3)
      reset_cycles <= reset_cycles + 2'd1;
    if (reset_cycles == 2'd3)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!push_valid || !(&valid_q))
        else $error("candidate pushed into a full queue");
    end
  end

endmodule
