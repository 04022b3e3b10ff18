module tkf_accum
  import tkf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,
  input  logic                         csa_valid,
  input  logic                         csa_first,
  input  logic                         csa_last,
  input  logic [INDEX_BITS-1:0]        csa_index,
  input  logic [CSA_ROWS*CSA_BITS-1:0] csa_rows,
  output logic                         score_valid,
  output logic [SCORE_BITS-1:0]        score,
  output logic [INDEX_BITS-1:0]        score_index
);

  // removes the 2^15 bias of every product in the pass
  localparam logic [SCORE_BITS-1:0] BIAS = SCORE_BITS'(-(LANES * 32768));

  logic                  sum_clk;
  logic                  index_clk;
  logic [SCORE_BITS-1:0] row [CSA_ROWS];
  logic [SCORE_BITS-1:0] carried;
  logic [SCORE_BITS-1:0] sum_a;
  logic [SCORE_BITS-1:0] carry_a;
  logic [SCORE_BITS-1:0] sum_b;
  logic [SCORE_BITS-1:0] carry_b;
  logic [SCORE_BITS-1:0] sum_c;
  logic [SCORE_BITS-1:0] carry_c;
  logic [SCORE_BITS-1:0] sum_d;
  logic [SCORE_BITS-1:0] carry_d;

  for (genvar r = 0; r < CSA_ROWS; r++) begin : widen
    assign row[r] = SCORE_BITS'(csa_rows[r*CSA_BITS +: CSA_BITS]);
  end

  assign carried = csa_first ? '0 : score;

  // last carry-save levels
  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_b = row[3] ^ carried ^ BIAS;
  assign carry_b = ((row[3] & carried) | (row[3] & BIAS) | (carried & BIAS)) << 1;

  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

  // running score
  tkf_clock_gate u_sum_gate (
    .clk    (clk),
    .en     (csa_valid | rst),
    .test_en(test_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk)
    score <= sum_d + carry_d;

  tkf_clock_gate u_index_gate (
    .clk    (clk),
    .en     ((csa_valid & csa_last) | rst),
    .test_en(test_en),
    .gclk   (index_clk)
  );

  always_ff @(posedge index_clk)
    score_index <= csa_index;

  always_ff @(posedge clk) begin
    if (rst)
      score_valid <= 1'b0;
    else
      score_valid <= csa_valid & csa_last;
  end

endmodule
