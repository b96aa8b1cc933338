// Triangle path of the top: loader, pyramid store, walker and frustum culler.
module dsc_prism_path (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         port_reset,
  input  logic         run,
  input  logic         scan_en,
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [127:0] tri_data,
  input  logic         tri_last,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc,
  output logic         bq_valid,
  input  logic         bq_ready,
  output logic         bq_token,
  output logic [95:0]  bq_box,
  output logic [31:0]  bq_id,
  input  logic         cull_bypass,
  output logic         ev_prism,
  output logic         ev_offered,
  output logic         ev_survivor,
  output logic         ev_refused,
  output logic         err_tri_framing,
  output logic         idle
);

  // reset level 2 and stall level 3
  logic reset_q;
  logic run_q;

  always_ff @(posedge clk) begin
    reset_q <= core_rst;
    if (core_rst)
      run_q <= 1'b1;
    else
      run_q <= run;
  end

  // pyramid store
  logic         mem_read;
  logic [7:0]   mem_addr;
  logic [127:0] mem_rdata;
  logic         write_request;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         store_access;
  logic [7:0]   store_addr;

  assign store_access = (mem_read | write_request) & ~reset_q;
  assign store_addr = mem_read ? mem_addr : write_addr;

  dsc_sram_256x64 u_store_low (
    .clk(clk),
    .run(run_q),
    .scan_en(scan_en),
    .ce(store_access),
    .we(~mem_read),
    .addr(store_addr),
    .wdata(write_data[63:0]),
    .rdata(mem_rdata[63:0])
  );

  dsc_sram_256x64 u_store_high (
    .clk(clk),
    .run(run_q),
    .scan_en(scan_en),
    .ce(store_access),
    .we(~mem_read),
    .addr(store_addr),
    .wdata(write_data[127:64]),
    .rdata(mem_rdata[127:64])
  );

  // units
  logic [4:0]  slot_loaded;
  logic [4:0]  slot_error;
  logic [4:0]  slot_release;
  logic        prism_valid;
  logic        prism_ready;
  logic        prism_withheld;
  logic        prism_token;
  logic        prism_parity;
  logic [dsc_pkg::CONTEXT_BITS-1:0] prism_ctx;
  logic [2:0]  prism_level;
  logic [7:0]  prism_index;
  logic [95:0] prism_box;
  logic [31:0] prism_id;
  logic        ret_valid;
  logic        ret_survive;
  logic [dsc_pkg::CONTEXT_BITS-1:0] ret_ctx;
  logic [2:0]  ret_level;
  logic [5:0]  ret_index;
  logic [1:0]  desc_held;
  logic        loader_idle;
  logic        walker_idle;
  logic        culler_idle;

  dsc_tri_loader u_loader (
    .clk(clk),
    .reset(reset_q),
    .run(run_q),
    .reset_next(core_rst),
    .run_next(run | core_rst),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_last(tri_last),
    .mem_read(mem_read),
    .write_request(write_request),
    .write_addr(write_addr),
    .write_data(write_data),
    .slot_release(slot_release),
    .slot_loaded(slot_loaded),
    .slot_error(slot_error),
    .framing_error(err_tri_framing),
    .idle(loader_idle)
  );

  dsc_pyramid_walker u_walker (
    .clk(clk),
    .reset(reset_q),
    .run(run_q),
    .scan_en(scan_en),
    .slot_loaded(slot_loaded),
    .slot_error(slot_error),
    .slot_release(slot_release),
    .mem_read(mem_read),
    .mem_addr(mem_addr),
    .mem_rdata(mem_rdata),
    .prism_valid(prism_valid),
    .prism_ready(prism_ready),
    .prism_withheld(prism_withheld),
    .prism_token(prism_token),
    .prism_parity(prism_parity),
    .prism_ctx(prism_ctx),
    .prism_level(prism_level),
    .prism_index(prism_index),
    .prism_box(prism_box),
    .prism_id(prism_id),
    .ret_valid(ret_valid),
    .ret_survive(ret_survive),
    .ret_ctx(ret_ctx),
    .ret_level(ret_level),
    .ret_index(ret_index),
    .desc_held(desc_held),
    .idle(walker_idle)
  );

  dsc_frustum_culler u_culler (
    .clk(clk),
    .reset(reset_q),
    .run(run_q),
    .scan_en(scan_en),
    .cull_bypass(cull_bypass),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .desc_held(desc_held),
    .prism_valid(prism_valid),
    .prism_ready(prism_ready),
    .prism_withheld(prism_withheld),
    .prism_token(prism_token),
    .prism_parity(prism_parity),
    .prism_ctx(prism_ctx),
    .prism_level(prism_level),
    .prism_index(prism_index),
    .prism_box(prism_box),
    .prism_id(prism_id),
    .ret_valid(ret_valid),
    .ret_survive(ret_survive),
    .ret_ctx(ret_ctx),
    .ret_level(ret_level),
    .ret_index(ret_index),
    .bq_valid(bq_valid),
    .bq_ready(bq_ready),
    .bq_token(bq_token),
    .bq_box(bq_box),
    .bq_id(bq_id),
    .ev_prism(ev_prism),
    .ev_offered(ev_offered),
    .ev_survivor(ev_survivor),
    .ev_refused(ev_refused),
    .idle(culler_idle)
  );

  assign idle = loader_idle & walker_idle & culler_idle;

endmodule
