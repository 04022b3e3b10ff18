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
  entry_t           entry_q [DEPTH];
  logic [1:0]       bank_q [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] valid_d;

  // older_q[i][j] for i < j is set when entry i was written before entry j
  logic [DEPTH-1:0] older_q [DEPTH];
  logic [DEPTH-1:0] older_d [DEPTH];

  // the grant for the next cycle is registered, which puts flops on out_valid and out_entry and keeps
  // out_ready off them
  logic [DEPTH-1:0] grant_q;
  logic [DEPTH-1:0] grant_d;
  logic [3:0]       grant_bank_q;
  logic [3:0]       grant_bank_d;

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

  // the granted bank takes the entry when it is ready
  logic             pop;
  logic [DEPTH-1:0] pop_mask;

  assign pop = |(grant_bank_q & out_ready);
  assign pop_mask = grant_q & {DEPTH{pop}};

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

  // the next grant goes to the oldest entry of a bank that is ready and does not take now, because such a
  // bank is still ready in the next cycle. the entry pushed now is the youngest and is granted only when
  // no other entry can go.
  logic [3:0]       eligible;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] oldest;

  always_comb begin
    eligible = out_ready & ~grant_bank_q;
    for (int i = 0; i < DEPTH; i++)
      candidate[i] = valid_q[i] & ~pop_mask[i] & eligible[bank_q[i]];
    for (int i = 0; i < DEPTH; i++)
      oldest[i] = candidate[i] & ~(|(candidate & elder[i]));
    grant_bank_d = 4'd0;
    if (|candidate) begin
      grant_d = oldest;
      for (int i = 0; i < DEPTH; i++) begin
        if (oldest[i])
          grant_bank_d[bank_q[i]] = 1'b1;
      end
    end else begin
      grant_d = write & {DEPTH{eligible[push_bank]}};
      grant_bank_d[push_bank] = push_valid & eligible[push_bank];
    end
  end

  // one candidate bus shared by the banks
  entry_t grant_entry;

  always_comb begin
    grant_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      grant_entry = grant_entry | ({64{grant_q[i]}} & entry_q[i]);
    for (int b = 0; b < 4; b++)
      out_entry[b] = grant_entry;
  end

  assign out_valid = grant_bank_q;

  // occupancy and age
  always_comb begin
    valid_d = (valid_q & ~pop_mask) | write;
    count_d = count_q + {4'd0, push_valid} - {4'd0, pop};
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

  assign change = push_valid | ~empty_q;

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
      grant_q <= '0;
      grant_bank_q <= 4'd0;
    end else begin
      valid_q <= valid_d;
      count_q <= count_d;
      free_q <= 5'(DEPTH) - count_d;
      empty_q <= count_d == 5'd0;
      grant_q <= grant_d;
      grant_bank_q <= grant_bank_d;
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
      assert (((grant_q & valid_q) == grant_q) && ((grant_q & (grant_q - 1'b1)) == '0))
        else $error("queue grant is not one valid entry");
    end
  end

endmodule
