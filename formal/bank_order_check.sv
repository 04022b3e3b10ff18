module bank_order_check
  import tkf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic        drain_begin,
  input  entry_t      ins_entry,
  input  entry_t      carry_q,
  input  entry_t      rd_lo,
  input  entry_t      rd_hi,
  input  logic        lo_use,
  input  logic        hi_use,
  input  logic [12:1] cycle_q
);

  logic                  taken_q;
  logic [INDEX_BITS-1:0] last_index_q;
  logic                  compare;
  int                    takes = 0;
  int                    compares = 0;
  int                    ties = 0;

  // cycles in which moved_rd is captured or steers a read or a write
  assign compare = cycle_q[2] | cycle_q[3] | cycle_q[4] | cycle_q[5] | cycle_q[8] | cycle_q[9];

  // takes in increasing index order from one drain to the next
  always_ff @(posedge clk) begin
    if (rst || drain_begin) begin
      taken_q <= 1'b0;
    end else if (take) begin
      if (taken_q && !(ins_entry.index > last_index_q))
        $display("STANDIN FAIL bank order: %m took index %0d after index %0d", ins_entry.index, last_index_q);
      taken_q <= 1'b1;
      last_index_q <= ins_entry.index;
      takes <= takes + 1;
    end
  end

  // the carry against every live child that its sram compare reads
  always_ff @(posedge clk) begin
    if (!rst && compare) begin
      if (lo_use && rd_lo != EMPTY_ENTRY) begin
        if (!(carry_q.index > rd_lo.index))
          $display("STANDIN FAIL bank order: %m carry index %0d not above child index %0d", carry_q.index, rd_lo.index);
      end
      if (hi_use && rd_hi != EMPTY_ENTRY) begin
        if (!(carry_q.index > rd_hi.index))
          $display("STANDIN FAIL bank order: %m carry index %0d not above child index %0d", carry_q.index, rd_hi.index);
      end
      compares <= compares + int'(lo_use && rd_lo != EMPTY_ENTRY) + int'(hi_use && rd_hi != EMPTY_ENTRY);
      ties <= ties + int'(lo_use && rd_lo != EMPTY_ENTRY && rd_lo.score == carry_q.score) +
        int'(hi_use && rd_hi != EMPTY_ENTRY && rd_hi.score == carry_q.score);
    end
  end

  final
    $display("STANDIN bank order: %m %0d takes, %0d sram compares, %0d score ties", takes, compares, ties);

endmodule

bind tkf_heap_bank bank_order_check u_bank_order_check (.*);
