module tkf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // assertion and release both pass the two flops
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n_in;
    sync_q <= meta_q;
  end

  // the raw input in test mode, so that scan controls the reset
  assign rst = test_mode ? ~rst_n_in : sync_q;

endmodule
