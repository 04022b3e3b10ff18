`timescale 1ns/1ps

// the testbench writes no files, so its activity is dumped from here
module power_trace;

  levanzo_tkf_tb bench ();

  string trace;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("trace=%s", trace)) begin
      from_ns = 0.0;
      to_ns = 0.0;
      void'($value$plusargs("trace_from_ns=%f", from_ns));
      void'($value$plusargs("trace_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(trace);
      $dumpvars(0, bench.dut);
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $dumpflush;
        $display("power trace: %0.3f to %0.3f ns written to %0s", from_ns, to_ns, trace);
        $finish;
      end
    end
  end

  final
    $display("power trace: run ended at %0.3f ns", $realtime);

endmodule
