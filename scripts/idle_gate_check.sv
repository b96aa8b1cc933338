// Idle clock gates, bound into every clock gate of the top-level runs
//
// The specification (Idle power) has the clock gates at the unit roots close
// when a unit has no work and the tiles' root gates close when no prism
// arrives. While the bench watches the idle core (its idle_watch flag: the
// idle run's window, 64 cycles after a core reset without input, and the
// counter clears), no gate may pass an edge once the flag has been high for
// SETTLE_CYCLES edges of clk. One gate has work while the core is idle and is
// left out by name: the AXI clock's divider gate, which makes axi_clk.
module idle_gate_probe #(
  parameter int SETTLE_CYCLES = 8
) (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  int    settled = 0;
  int    watched = 0;
  int    passed = 0;
  int    first_cycle = -1;
  int    cycle = 0;
  bit    exempt;
  string name;

  initial begin
    name = $sformatf("%m");
    exempt = 0;
    for (int i = 0; i + 18 <= name.len(); i++) begin
      if (name.substr(i, i + 17) == "u_axi_clock_gate.u") exempt = 1;
    end
  end

  // A gate passes the edge of clk when its enable or test enable was high at
  // that edge, as the cell's latch holds them through the high phase.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dsc_tb.idle_watch) begin
      settled <= settled + 1;
      if (settled >= SETTLE_CYCLES) begin
        watched++;
        if (enable || test_enable) begin
          passed++;
          if (first_cycle < 0) first_cycle = cycle;
        end
      end
    end else begin
      settled <= 0;
    end
  end

  // One line a gate, so that the make target can count the gates and the
  // cycles that were watched.
  final begin
    $display("IDLE GATE %s %s watched %0d enabled %0d", exempt ? "exempt" : "checked", name, watched, passed);
    if (!exempt && passed != 0) begin
      $display("IDLE GATES FAIL: %s was enabled in %0d of %0d idle cycles, first at cycle %0d", name, passed, watched, first_cycle);
    end
  end

endmodule

bind dsc_clock_gate idle_gate_probe u_idle_gate_probe (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);
