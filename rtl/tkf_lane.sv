module tkf_lane
  import tkf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        load_operands,
  input  logic        load_product,
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [15:0] product
);

  logic              operand_clk;
  logic              product_clk;
  logic signed [7:0] a_q;
  logic signed [7:0] b_q;

  // operand isolation
  // The operand registers load only with a valid beat and hold otherwise, so
  // an idle lane's multiplier inputs stay still and its array does not toggle.
  tkf_clock_gate u_operand_gate (
    .clk    (clk),
    .en     (load_operands | rst),
    .test_en(test_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= a;
    b_q <= b;
  end

  // signed multiply
  tkf_clock_gate u_product_gate (
    .clk    (clk),
    .en     (load_product | rst),
    .test_en(test_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk)
    product <= a_q * b_q;

endmodule
