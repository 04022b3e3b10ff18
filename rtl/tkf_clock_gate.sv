module tkf_clock_gate #(
  parameter bit LVT = 1'b0
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // gates whose enable comes late from a port take the lvt cell
  if (LVT) begin : low_vt
    ICGx1_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (en),
      .SE  (test_en),
      .GCLK(gclk)
    );
  end else begin : regular_vt
    ICGx1_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (en),
      .SE  (test_en),
      .GCLK(gclk)
    );
  end

endmodule
