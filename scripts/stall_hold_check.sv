// Testbench wrapper that dumps every signal of the design, for the stall-hold check
module stall_hold_dump;

  dsc_tb bench ();

  initial begin
    string file;
    file = "stall_hold.vcd";
    void'($value$plusargs("dump=%s", file));
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

  final begin
    $display("STALL DUMP END %0.3f ns", $realtime / 1ns);
  end

endmodule
