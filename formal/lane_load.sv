module lane_load
  import tkf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_next,
  input  logic                  s1_valid_next,
  input  logic                  s1_first_next,
  input  logic                  s1_last_next,
  input  logic [INDEX_BITS-1:0] s1_index_next,
  input  logic [7:0]            a_next,
  input  logic [7:0]            b_next,
  input  logic [LANES*16-1:0]   products_next
);

  // one clk edge in every two solver steps
  (* gclk *) logic step;
  logic clk_last = 1'b0;

  always @(posedge step)
    clk_last <= clk;

  always_comb
    assume (clk != clk_last);

  // inputs change only at clk edges, and the first cycle is a reset
  logic                  rst = 1'b1;
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [INDEX_BITS-1:0] s1_index;
  logic [7:0]            a;
  logic [7:0]            b;
  logic [LANES*16-1:0]   products;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    s1_valid <= s1_valid_next;
    s1_first <= s1_first_next;
    s1_last <= s1_last_next;
    s1_index <= s1_index_next;
    a <= a_next;
    b <= b_next;
    products <= products_next;
  end

  // lane 0 wired as in the top level, operands with s1_valid and products with op_valid
  logic                         op_valid;
  logic                         load_product;
  logic [15:0]                  product;
  logic                         csa_valid;
  logic                         csa_first;
  logic                         csa_last;
  logic [INDEX_BITS-1:0]        csa_index;
  logic [CSA_ROWS*CSA_BITS-1:0] csa_rows;

  tkf_reduce u_reduce (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .s1_valid  (s1_valid),
    .s1_first  (s1_first),
    .s1_last   (s1_last),
    .s1_index  (s1_index),
    .op_valid  (op_valid),
    .products  (products),
    .csa_valid (csa_valid),
    .csa_first (csa_first),
    .csa_last  (csa_last),
    .csa_index (csa_index),
    .csa_rows  (csa_rows)
  );

`ifdef LANE_FAULT
  // defect: the product loaded in the same cycle as its operands
  assign load_product = s1_valid;
`else
  assign load_product = op_valid;
`endif

  tkf_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .load_operands (s1_valid),
    .load_product  (load_product),
    .a             (a),
    .b             (b),
    .product       (product)
  );

  // operands of the last valid beat, and whether the last cycle loaded one
  logic       armed = 1'b0;
  logic       valid_load_last;
  logic [7:0] valid_a;
  logic [7:0] valid_b;

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b1;
    valid_load_last <= s1_valid & ~rst;
    if (s1_valid && !rst) begin
      valid_a <= a;
      valid_b <= b;
    end
  end

  // outside reset the product gate opens only after a valid operand load, and then holds its operands
  always_comb begin
    if (armed && !rst) begin
      assert (!load_product || valid_load_last);
      assert (!load_product || (u_lane.a_q == valid_a && u_lane.b_q == valid_b));
    end
  end

endmodule
