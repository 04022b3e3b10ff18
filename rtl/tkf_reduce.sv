module tkf_reduce
  import tkf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,
  input  logic                         s1_valid,
  input  logic                         s1_first,
  input  logic                         s1_last,
  input  logic [INDEX_BITS-1:0]        s1_index,
  output logic                         op_valid,
  input  logic [LANES*16-1:0]          products,
  output logic                         csa_valid,
  output logic                         csa_first,
  output logic                         csa_last,
  output logic [INDEX_BITS-1:0]        csa_index,
  output logic [CSA_ROWS*CSA_BITS-1:0] csa_rows
);

  // operands left after some levels of 3:2 compression
  function automatic int operands_after(int levels);
    int operands;
    operands = LANES;
    for (int level = 0; level < levels; level++)
      operands = operands - operands / 3;
    return operands;
  endfunction

  function automatic int levels_to_rows();
    int levels;
    levels = 0;
    while (operands_after(levels) > CSA_ROWS)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_to_rows();

  logic                  op_first;
  logic                  op_last;
  logic [INDEX_BITS-1:0] op_index;
  logic                  prod_valid;
  logic                  prod_first;
  logic                  prod_last;
  logic [INDEX_BITS-1:0] prod_index;
  logic                  op_index_clk;
  logic                  prod_index_clk;
  logic                  csa_index_clk;
  logic                  rows_clk;

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      prod_valid <= 1'b0;
      csa_valid <= 1'b0;
    end else begin
      op_valid <= s1_valid;
      prod_valid <= op_valid;
      csa_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_first <= s1_first;
    op_last <= s1_last;
    prod_first <= op_first;
    prod_last <= op_last;
    csa_first <= prod_first;
    csa_last <= prod_last;
  end

  // vector index, moved only with a last beat
  tkf_clock_gate u_op_index_gate (
    .clk    (clk),
    .en     ((s1_valid & s1_last) | rst),
    .test_en(test_en),
    .gclk   (op_index_clk)
  );

  tkf_clock_gate u_prod_index_gate (
    .clk    (clk),
    .en     ((op_valid & op_last) | rst),
    .test_en(test_en),
    .gclk   (prod_index_clk)
  );

  tkf_clock_gate u_csa_index_gate (
    .clk    (clk),
    .en     ((prod_valid & prod_last) | rst),
    .test_en(test_en),
    .gclk   (csa_index_clk)
  );

  always_ff @(posedge op_index_clk)
    op_index <= s1_index;

  always_ff @(posedge prod_index_clk)
    prod_index <= op_index;

  always_ff @(posedge csa_index_clk)
    csa_index <= prod_index;

  // first carry-save levels
  // Each product is biased by 2^15 (its sign bit inverted), so every operand
  // is unsigned and no sign extension enters the tree. The accumulator takes
  // the bias off again. Rows stay below 2^CSA_BITS, so no carry is lost.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int OPERANDS = operands_after(level);

    logic [CSA_BITS-1:0] rows [OPERANDS];

    if (level == 0) begin : bias
      for (genvar lane = 0; lane < LANES; lane++) begin : lane_bias
        assign rows[lane] = {{(CSA_BITS-16){1'b0}}, ~products[16*lane+15], products[16*lane +: 15]};
      end
    end else begin : compress
      localparam int INPUTS = operands_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [CSA_BITS-1:0] a;
        logic [CSA_BITS-1:0] b;
        logic [CSA_BITS-1:0] c;

        assign a = tree[level-1].rows[3*group];
        assign b = tree[level-1].rows[3*group+1];
        assign c = tree[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3*GROUPS; rest < INPUTS; rest++) begin : pass
        assign rows[rest-GROUPS] = tree[level-1].rows[rest];
      end
    end
  end

  // carry-save rows
  tkf_clock_gate u_rows_gate (
    .clk    (clk),
    .en     (prod_valid | rst),
    .test_en(test_en),
    .gclk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int row = 0; row < CSA_ROWS; row++)
      csa_rows[row*CSA_BITS +: CSA_BITS] <= tree[LEVELS].rows[row];
  end

endmodule
