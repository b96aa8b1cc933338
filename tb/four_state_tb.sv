// Four-state reset check of dsc_top: only clocks, resets, valids, cand_ready and scan_en are driven
`timescale 1ps/1ps

module four_state_tb;

  localparam int HALF_PERIOD_PS = 470;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         ray_valid = 1'b0;
  logic         tri_valid = 1'b0;
  logic         cand_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic         scan_en = 1'b0;

  // Data and the remaining handshake inputs are never assigned, so they stay X.
  logic [127:0] ray_data;
  logic         ray_last;
  logic [127:0] tri_data;
  logic         tri_last;
  logic [11:0]  s_axi_awaddr;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rready;
  logic [19:0]  scan_in;

  logic         axi_phase;
  logic         ray_ready;
  logic         tri_ready;
  logic         cand_valid;
  logic [31:0]  cand_id;
  logic [63:0]  cand_mask;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [19:0]  scan_out;

  always #(HALF_PERIOD_PS) clk = ~clk;

  dsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .ray_last(ray_last),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_last(tri_last),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_id(cand_id),
    .cand_mask(cand_mask),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int reset_cycles = 32;
  int check_cycles = 256;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("FOUR_STATE begin reset_cycles=%0d check_cycles=%0d", reset_cycles, check_cycles);

    // reset at its minimum length
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);

    // Outputs are printed from the end of the minimum length on, the first line still inside the reset.
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      $display("FOUR_STATE cycle=%0d rst_n=%b ray_ready=%b tri_ready=%b cand_valid=%b axi_phase=%b awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b",
               cycle, rst_n, ray_ready, tri_ready, cand_valid, axi_phase, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
      @(negedge clk);
    end

    $display("FOUR_STATE end cycles=%0d", check_cycles);
    $finish;
  end

endmodule
