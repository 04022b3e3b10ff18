module heap_drain
  import tkf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_next,
  input  logic [8:0] scan_k_next,
  input  logic       ins_valid_next,
  input  entry_t     ins_entry_next,
  input  logic       drain_start_next,
  input  logic       drain_ready_next
);

  // one clk edge in every two solver steps
  (* gclk *) logic step;
  logic clk_last = 1'b0;

  always @(posedge step)
    clk_last <= clk;

  always_comb
    assume (clk != clk_last);

  // inputs change only at clk edges, and the first cycle is a reset
  logic       rst = 1'b1;
  logic [8:0] scan_k;
  logic       ins_valid;
  entry_t     ins_entry;
  logic       drain_start;
  logic       drain_ready;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    scan_k <= scan_k_next;
    ins_valid <= ins_valid_next;
    ins_entry <= ins_entry_next;
    drain_start <= drain_start_next;
    drain_ready <= drain_ready_next;
  end

  entry_t root;
  entry_t drain_entry;
  logic   ins_ready;
  logic   insert_pulse;
  logic   idle;
  logic   clear_busy;
  logic   drain_valid;
  logic   drain_done;

  tkf_heap_bank u_heap_bank (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .scan_k       (scan_k),
    .root         (root),
    .ins_valid    (ins_valid),
    .ins_entry    (ins_entry),
    .ins_ready    (ins_ready),
    .insert_pulse (insert_pulse),
    .idle         (idle),
    .clear_busy   (clear_busy),
    .drain_start  (drain_start),
    .drain_valid  (drain_valid),
    .drain_entry  (drain_entry),
    .drain_ready  (drain_ready),
    .drain_done   (drain_done)
  );

  // the default arm of the upper-half select: flop nodes sent and the head buffer full with nothing pending
  logic flop_pick_selected;

  assign flop_pick_selected = u_heap_bank.flops_done_q & u_heap_bank.full_q[u_heap_bank.head_q] &
    ~u_heap_bank.pend_lo_q[u_heap_bank.head_q] & ~u_heap_bank.pend_hi_q[u_heap_bank.head_q];

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b1;
  end

  // the flop nodes are sent by a single bit moving up, which is empty once they are all sent
  always_comb begin
    if (armed) begin
`ifndef FACT_ONLY
      assert (!u_heap_bank.flops_done_q || u_heap_bank.emit_q == '0);
      assert (u_heap_bank.flops_done_q || (u_heap_bank.emit_q != 0 && (u_heap_bank.emit_q & (u_heap_bank.emit_q - 7'd1)) == 0));
`endif
      assert (!flop_pick_selected || u_heap_bank.flop_pick == '0);
      assert (!flop_pick_selected || rst || !(u_heap_bank.st_drain_q & u_heap_bank.dout_load));
    end
  end

endmodule
