module sram_scan_monitor (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic ram_clk
);

  logic scan_q = 1'b0;
  logic ce_q = 1'b0;
  bit   edge_seen = 1'b0;
  int   scan_idle_edges = 0;
  int   scan_access_edges = 0;
  int   access_edges = 0;
  int   gated_cycles = 0;
  int   wrong_cycles = 0;

  // sampled as the wrapper assertion samples them, on the free-running clock
  always @(posedge clk) begin
    scan_q <= scan_en;
    ce_q <= ce;
  end

  always @(posedge ram_clk)
    edge_seen = 1'b1;

  always @(negedge clk) begin
    if (edge_seen != (scan_q | ce_q))
      wrong_cycles++;
    else if (scan_q && !ce_q)
      scan_idle_edges++;
    else if (scan_q)
      scan_access_edges++;
    else if (ce_q)
      access_edges++;
    else
      gated_cycles++;
    edge_seen = 1'b0;
  end

  function automatic int report(string wrapper);
    $display("SRAM SCAN %s: %0d edges with scan_en and ce clear, %0d with scan_en and ce set, %0d with ce alone, %0d gated cycles, %0d wrong",
             wrapper, scan_idle_edges, scan_access_edges, access_edges, gated_cycles, wrong_cycles);
    return int'(scan_idle_edges == 0 || scan_access_edges == 0 || access_edges == 0 || gated_cycles == 0
                || wrong_cycles != 0);
  endfunction

endmodule
