// The macro is clocked only in a cycle with an access, so its read data holds until the next access and through stalls.
module dsc_sram_256x32 (
  input  logic        clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable(ce & run),
    .test_enable(scan_en),
    .gclk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clk),
    .ce_in(1'b1),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
