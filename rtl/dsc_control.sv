// Reset sequencing, the stall tree root and the divided register clock.
// rst_n enters through one register and is stretched in a short shift chain, so that the core reset
// and the register-interface reset stay asserted until axi_clk has restarted and given two more edges.
// axi_clk is clk through a clock gate enabled on alternate cycles by the divider, which the chain
// holds low in the middle of a reset, once axi_clk has registered the register-interface reset. The
// input ports close from the cycle after rst_n is sampled low, ahead of the tree. cand_ready passes
// three registers (east, midway, run) on its way to the units, which add the last one themselves.
module dsc_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cand_ready,
  output logic core_rst,
  output logic port_reset,
  output logic run,
  output logic stalled,
  output logic axi_clk,
  output logic axi_phase,
  output logic axi_rst
);

  logic       reset_entry;
  logic [6:0] reset_delay;
  logic       divider_hold;
  logic       axi_rst_seen;
  logic       divider;
  logic       run_east;
  logic       run_mid;

  // reset entry and stretch
  always_ff @(posedge clk) begin
    reset_entry <= ~rst_n;
    reset_delay <= {reset_delay[5:0], reset_entry};
    core_rst <= reset_entry | (|reset_delay);
  end

  // The units see core_rst two edges after rst_n is sampled low, so ray_ready and tri_ready are closed
  // by the entry register itself. Otherwise a port takes a transfer that the reset then drops.
  assign port_reset = reset_entry | core_rst;

  // The divider is held from the sixth cycle of a reset on, and only once axi_rst is seen on clk. The
  // stretcher has no reset, so from a power-up or scan state it can ask for the hold at once. Until
  // axi_rst is seen, axi_clk keeps running, so the register interface registers its reset on one
  // axi_clk edge and is cleared on the next before axi_clk stops.
  always_ff @(posedge clk) begin
    axi_rst_seen <= axi_rst;
  end

  assign divider_hold = reset_delay[5] & axi_rst_seen;

  // axi_clk divider and gate
  always_ff @(posedge clk) begin
    divider <= ~divider & ~divider_hold;
  end

  assign axi_phase = divider;

  dsc_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(divider),
    .test_enable(scan_en),
    .gclk(axi_clk)
  );

  // Register-interface reset, launched on axi_clk so that the slave can mask its ready and valid
  // outputs with it without a path from a clk-only edge to the AXI ports. It samples rst_n itself,
  // because core_rst reaches an axi_clk edge up to three edges late and a handshake could complete
  // in between. A reset of two clk cycles always covers one axi_clk edge.
  always_ff @(posedge axi_clk) begin
    axi_rst <= ~rst_n | core_rst;
  end

  // stall tree
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run_east <= 1'b1;
      run_mid <= 1'b1;
      run <= 1'b1;
    end else begin
      run_east <= cand_ready;
      run_mid <= run_east;
      run <= run_mid;
    end
  end

  // A unit's root gate suppresses an edge when its run register is low and its reset register is
  // not set. Both are copies of run and core_rst one cycle later, so this flag lines up with them.
  always_ff @(posedge clk) begin
    stalled <= ~run & ~core_rst;
  end

endmodule
