module tkf_filter
  import tkf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  score_valid,
  input  logic [SCORE_BITS-1:0] score,
  input  logic [INDEX_BITS-1:0] score_index,
  input  logic [SCORE_BITS-1:0] threshold,
  input  entry_t                bank_root [BANKS],
  output logic                  decided,
  output logic                  push_valid,
  output entry_t                push_entry,
  output logic [1:0]            push_bank
);

  entry_t     candidate;
  logic [1:0] bank;
  logic       above_threshold;
  logic       beats_root;
  logic       entry_clk;

  assign candidate.score = score;
  assign candidate.index = score_index;
  assign bank = score_index[1:0];

  // compare
  assign above_threshold = $signed(score) >= $signed(threshold);
  assign beats_root = beats(candidate, bank_root[bank]);

  // decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      decided <= score_valid;
      push_valid <= score_valid & above_threshold & beats_root;
    end
  end

  tkf_clock_gate u_entry_gate (
    .clk    (clk),
    .en     (score_valid | rst),
    .test_en(test_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    push_entry <= candidate;
    push_bank <= bank;
  end

endmodule
