// Ray tile: holds eight rays of the group and tests every broadcast prism box
// against them. Bus items are registered on entry, rays load the shadow bank
// and a swap makes it the active one. A prism box is held while the slab
// testers work through the active rays, and its 8-bit mask leaves a fixed
// number of cycles after the prism's bus cycle.
module dsc_tile #(
  parameter int TESTERS_PER_TILE = dsc_pkg::TESTERS_PER_TILE
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [2:0]   tile_id,
  input  logic [1:0]   bus_kind,
  input  logic [5:0]   bus_slot,
  input  logic [127:0] bus_data,
  output logic [7:0]   mask,
  output logic         mask_valid,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int RAYS_PER_TESTER = dsc_pkg::RAYS_PER_TILE / TESTERS_PER_TILE;
  localparam int INDEX_BITS = $clog2(RAYS_PER_TESTER);

  // Bus cycle to mask_valid: entry register, box register, one read per ray
  // and the five tester stages.
  /* verilator lint_off UNUSEDPARAM */
  localparam int TILE_MASK_LATENCY = 8 + RAYS_PER_TESTER;
  /* verilator lint_on UNUSEDPARAM */

  // reset and stall levels
  logic rst2;
  logic run3;

  always_ff @(posedge clk) begin
    rst2 <= ~rst_n;
    run3 <= run | rst2;
  end

  // root clock gate
  // Rays for other tiles leave the gate shut, so only this tile's own items
  // wake it.
  logic own_arrival;
  logic busy;
  logic gclk;

  assign own_arrival = bus_kind == dsc_pkg::BUS_PRISM
                     || bus_kind == dsc_pkg::BUS_SWAP
                     || (bus_kind == dsc_pkg::BUS_RAY && bus_slot[5:3] == tile_id);

  dsc_clock_gate u_root_gate (
    .clk(clk),
    .enable((run3 & (own_arrival | busy)) | rst2),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // entry bank
  logic [1:0]   entry_kind;
  logic [5:0]   entry_slot;
  logic [127:0] entry_data;
  logic         entry_prism;
  logic         entry_swap;
  logic         entry_ray;

  always_ff @(posedge gclk) begin
    if (rst2) begin
      entry_kind <= dsc_pkg::BUS_IDLE;
    end else begin
      entry_kind <= bus_kind;
    end
  end

  always_ff @(posedge gclk) begin
    entry_slot <= bus_slot;
    entry_data <= bus_data;
  end

  assign entry_prism = entry_kind == dsc_pkg::BUS_PRISM;
  assign entry_swap = entry_kind == dsc_pkg::BUS_SWAP;
  assign entry_ray = entry_kind == dsc_pkg::BUS_RAY && entry_slot[5:3] == tile_id;

  // prism box
  logic [95:0] box;

  always_ff @(posedge gclk) begin
    if (entry_prism) begin
      box <= entry_data[95:0];
    end
  end

  // ray read sequence
  logic                  read_active;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_last;

  assign read_last = read_index == INDEX_BITS'(RAYS_PER_TESTER - 1);

  always_ff @(posedge gclk) begin
    if (rst2) begin
      read_active <= 1'b0;
      read_index <= '0;
    end else if (entry_prism) begin
      read_active <= 1'b1;
      read_index <= '0;
    end else if (read_active) begin
      read_active <= !read_last;
      read_index <= read_index + 1'b1;
    end
  end

  // ray banks
  logic [TESTERS_PER_TILE-1:0][127:0] read_ray;
  logic [TESTERS_PER_TILE-1:0]        read_valid;

  dsc_tile_ray_bank #(
    .READ_PORTS(TESTERS_PER_TILE)
  ) u_ray_bank (
    .clk(gclk),
    .rst(rst2),
    .load(entry_ray),
    .load_slot(entry_slot[2:0]),
    .load_ray(entry_data),
    .swap(entry_swap),
    .read_index(read_index),
    .read_ray(read_ray),
    .read_valid(read_valid)
  );

  // slab testers
  logic [TESTERS_PER_TILE-1:0] tester_busy;
  logic [TESTERS_PER_TILE-1:0] hit_valid;
  logic [TESTERS_PER_TILE-1:0] hit;
  // The testers run in lockstep, so only the first one's last flag is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TESTERS_PER_TILE-1:0] hit_last;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar t = 0; t < TESTERS_PER_TILE; t++) begin : gen_tester
    dsc_slab_tester u_tester (
      .clk(gclk),
      .rst(rst2),
      .in_valid(read_active),
      .in_last(read_last),
      .in_ray_valid(read_valid[t]),
      .in_ray(read_ray[t]),
      .in_box(box),
      .busy(tester_busy[t]),
      .out_valid(hit_valid[t]),
      .out_last(hit_last[t]),
      .out_hit(hit[t])
    );
  end

  // mask assembly
  // Each tester shifts its hits in, oldest at the bottom, and the last hit
  // completes its run of the mask.
  logic [TESTERS_PER_TILE-1:0][RAYS_PER_TESTER-1:0] tester_mask;

  for (genvar t = 0; t < TESTERS_PER_TILE; t++) begin : gen_history
    logic [RAYS_PER_TESTER-2:0] history;

    assign tester_mask[t] = {hit[t], history};

    always_ff @(posedge gclk) begin
      if (hit_valid[t]) begin
        history <= tester_mask[t][RAYS_PER_TESTER-1:1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst2) begin
      mask_valid <= 1'b0;
      mask <= 8'd0;
    end else begin
      mask_valid <= hit_valid[0] & hit_last[0];
      if (hit_valid[0] & hit_last[0]) begin
        mask <= tester_mask;
      end
    end
  end

  // The gate stays open for the edge after every entry item, every prism in
  // flight and the edge that ends mask_valid.
  assign busy = entry_prism
              | entry_swap
              | entry_ray
              | read_active
              | (|tester_busy)
              | mask_valid;

  assign scan_out = 2'b00;

endmodule
