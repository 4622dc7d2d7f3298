// Bench wrapper that dumps the chip's signals over one window of a run.
`timescale 1ns / 1ps

module idle_power_trace;

  mahlab_rx_tb bench ();

  real   start_ns;
  real   end_ns;
  string file;

  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns) && $value$plusargs("trace_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("trace_file=%s", file))
        file = "trace.vcd";
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("TRACE %0.1f %0.1f", start_ns, $realtime);
      $finish;
    end
  end

endmodule
