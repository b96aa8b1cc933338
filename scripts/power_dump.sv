// Testbench wrapper that ends a run at the close of its activity window
module power_dump;

  dsc_tb bench ();

  real from_ns;
  real to_ns;
  bit windowed;

  // The simulator counts toggles from the window start to the end of the run.
  initial begin
    if ($value$plusargs("power_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || to_ns <= from_ns) begin
        $fatal(1, "POWER FAIL: power_to_ns needs power_from_ns before it");
      end
      windowed = 1'b1;
      #(to_ns * 1ns);
      $finish;
    end
  end

  // The bench prints its window to 0.1 ns, and a test whose window closes it can
  // finish just before that time, so the run's real end is printed.
  final begin
    if (windowed) begin
      $display("POWER WINDOW %0.1f %0.1f END %0.3f", from_ns, to_ns, $realtime / 1ns);
    end
  end

endmodule
