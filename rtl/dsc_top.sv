// Displaced-shell culler top: feeders, candidate path, register interface and the eight ray tiles.
module dsc_top
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         axi_phase,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,
  input  logic         ray_last,

  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [127:0] tri_data,
  input  logic         tri_last,

  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [31:0]  cand_id,
  output logic [63:0]  cand_mask,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // reset, stall and register clock
  logic core_rst;
  logic port_reset;
  logic run;
  logic stalled;
  logic axi_clk;
  logic axi_rst;

  dsc_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cand_ready(cand_ready),
    .core_rst(core_rst),
    .port_reset(port_reset),
    .run(run),
    .stalled(stalled),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .axi_rst(axi_rst)
  );

  // group loader
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc;
  logic         load_valid;
  logic         load_ready;
  logic [5:0]   load_slot;
  logic         load_last;
  logic [127:0] load_data;
  logic         err_group_overflow;
  logic         loader_idle;

  dsc_group_loader u_group_loader (
    .clk(clk),
    .core_rst(core_rst),
    .port_reset(port_reset),
    .run(run),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .ray_last(ray_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_slot(load_slot),
    .load_last(load_last),
    .load_data(load_data),
    .err_group_overflow(err_group_overflow),
    .idle(loader_idle)
  );

  // triangle loader, walker and frustum culler
  logic        bq_valid;
  logic        bq_ready;
  logic        bq_token;
  logic [95:0] bq_box;
  logic [31:0] bq_id;
  logic        cull_bypass;
  logic        ev_prism;
  logic        ev_offered;
  logic        ev_survivor;
  logic        ev_refused;
  logic        err_tri_framing;
  logic        prism_idle;

  dsc_prism_path u_prism_path (
    .clk(clk),
    .core_rst(core_rst),
    .port_reset(port_reset),
    .run(run),
    .scan_en(scan_en),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_last(tri_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .bq_valid(bq_valid),
    .bq_ready(bq_ready),
    .bq_token(bq_token),
    .bq_box(bq_box),
    .bq_id(bq_id),
    .cull_bypass(cull_bypass),
    .ev_prism(ev_prism),
    .ev_offered(ev_offered),
    .ev_survivor(ev_survivor),
    .ev_refused(ev_refused),
    .err_tri_framing(err_tri_framing),
    .idle(prism_idle)
  );

  // tile bus
  logic [1:0]   bus_kind;
  logic [5:0]   bus_slot;
  logic [127:0] bus_data;
  logic         id_pending;
  logic [31:0]  id_head;
  logic         mask_done;
  logic [8:0]   cand_free;
  logic         bus_idle;

  dsc_tile_bus u_tile_bus (
    .clk(clk),
    .core_rst(core_rst),
    .run(run),
    .scan_en(scan_en),
    .bq_valid(bq_valid),
    .bq_ready(bq_ready),
    .bq_token(bq_token),
    .bq_box(bq_box),
    .bq_id(bq_id),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_slot(load_slot),
    .load_last(load_last),
    .load_data(load_data),
    .bus_kind(bus_kind),
    .bus_slot(bus_slot),
    .bus_data(bus_data),
    .id_pending(id_pending),
    .id_head(id_head),
    .mask_done(mask_done),
    .cand_free(cand_free),
    .idle(bus_idle)
  );

  // ray tiles
  logic [63:0] tile_mask;
  logic [7:0]  tile_mask_valid;

  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    dsc_tile u_tile (
      .clk(clk),
      .rst_n(~core_rst),
      .run(run),
      .tile_id(3'(k)),
      .bus_kind(bus_kind),
      .bus_slot(bus_slot),
      .bus_data(bus_data),
      .mask(tile_mask[8*k +: 8]),
      .mask_valid(tile_mask_valid[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*k +: 2]),
      .scan_out(scan_out[2*k +: 2])
    );
  end

  // The tiles run in lockstep, so tile 0's valid stands for all eight and only it crosses the spine.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] unused_mask_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_mask_valid = tile_mask_valid[7:1];

  // mask merge and candidate FIFO
  logic        cand_pending;
  logic        read_enable;
  logic        read_fire;
  logic [31:0] read_id;
  logic [63:0] read_mask;
  logic        ev_candidate;
  logic        ev_dropped;
  logic        merge_idle;

  dsc_mask_merge u_mask_merge (
    .clk(clk),
    .core_rst(core_rst),
    .run(run),
    .scan_en(scan_en),
    .tile_mask(tile_mask),
    .tile_mask_valid(tile_mask_valid[0]),
    .id_pending(id_pending),
    .id_head(id_head),
    .mask_done(mask_done),
    .cand_free(cand_free),
    .cand_pending(cand_pending),
    .read_enable(read_enable),
    .read_fire(read_fire),
    .read_id(read_id),
    .read_mask(read_mask),
    .ev_candidate(ev_candidate),
    .ev_dropped(ev_dropped),
    .idle(merge_idle)
  );

  // candidate output
  logic output_idle;

  dsc_cand_output u_cand_output (
    .clk(clk),
    .core_rst(core_rst),
    .run(run),
    .scan_en(scan_en),
    .port_reset(port_reset),
    .cand_pending(cand_pending),
    .read_enable(read_enable),
    .read_fire(read_fire),
    .read_id(read_id),
    .read_mask(read_mask),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_id(cand_id),
    .cand_mask(cand_mask),
    .idle(output_idle)
  );

  // register interface
  logic idle;

  assign idle = loader_idle & prism_idle & bus_idle & merge_idle & output_idle;

  dsc_regs u_regs (
    .clk(clk),
    .axi_clk(axi_clk),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .scan_en(scan_en),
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
    .ev_prism(ev_prism),
    .ev_offered(ev_offered),
    .ev_survivor(ev_survivor),
    .ev_refused(ev_refused),
    .ev_candidate(ev_candidate),
    .ev_dropped(ev_dropped),
    .stalled(stalled),
    .err_tri_framing(err_tri_framing),
    .err_group_overflow(err_group_overflow),
    .idle(idle),
    .cull_bypass(cull_bypass)
  );

  // The top's own chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

endmodule
