// Testbench wrapper that writes the design's activity over one window of a run
module power_dump;

  dsc_tb bench ();

  initial begin
    string file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("power_dump=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "POWER FAIL: power_dump needs power_from_ns and a later power_to_ns");
      end
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
