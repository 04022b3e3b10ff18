// read data is free in every cycle, which covers any contents and the unknown word after an idle cycle
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* anyseq *) logic [127:0] any_word;

  always_ff @(posedge clk)
    rd_out <= any_word;

endmodule
