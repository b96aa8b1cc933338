// Unit testbench of the top datapath: group loader, tile bus, mask merge and candidate output.
// The prism path and the tiles are behavioural models in this file. The tile model tests a ray against
// a prism box on the x axis only, which is enough to give every prism a known 64-bit mask.

module top_datapath_tb #(
  parameter int TESTERS_PER_TILE = dsc_pkg::TESTERS_PER_TILE
);
  import dsc_pkg::*;

  // The output buffer holds one word fewer than the testers of a tile.
  localparam int BUFFER_WORDS = TESTERS_PER_TILE - 1;
  localparam int PRISM_SPACING = RAYS_PER_TILE / TESTERS_PER_TILE;
  localparam int TILE_LATENCY = 8 + PRISM_SPACING;
  localparam int MAX_CYCLES = 400000;
  localparam int RESET_CYCLES = 6;
  localparam int MID_RESET_CYCLE = 2500;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  // Reset and stall tree, as the top builds it. In one phase the bench keeps run high while cand_ready
  // is low, so that the candidate FIFO fills and only the credits and the FIFO room check protect it.
  logic reset_entry = 1'b1;
  logic core_rst = 1'b1;
  logic port_reset;

  always @(posedge clk) core_rst <= reset_entry;

  assign port_reset = reset_entry | core_rst;

  logic cand_ready = 1'b1;
  logic run_forced = 1'b0;
  logic run_east;
  logic run_mid;
  logic run;
  logic bench_run3;

  always @(posedge clk) begin
    if (core_rst) begin
      run_east <= 1'b1;
      run_mid <= 1'b1;
      run <= 1'b1;
      bench_run3 <= 1'b1;
    end else begin
      run_east <= cand_ready | run_forced;
      run_mid <= run_east;
      run <= run_mid;
      bench_run3 <= run;
    end
  end

  int cycle = 0;
  int run_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    run_cycle <= core_rst ? 0 : run_cycle + 1;
  end

  // design under test
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [127:0] ray_data = '0;
  logic         ray_last = 1'b0;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [255:0] desc;
  logic         load_valid;
  logic         load_ready;
  logic [5:0]   load_slot;
  logic         load_last;
  logic [127:0] load_data;
  logic         err_group_overflow;
  logic         loader_idle;
  logic         bq_valid = 1'b0;
  logic         bq_ready;
  logic         bq_token = 1'b0;
  logic [95:0]  bq_box = '0;
  logic [31:0]  bq_id = '0;
  logic [1:0]   bus_kind;
  logic [5:0]   bus_slot;
  logic [127:0] bus_data;
  logic         id_pending;
  logic [31:0]  id_head;
  logic         mask_done;
  logic [8:0]   cand_free;
  logic         bus_idle;
  logic [63:0]  tile_mask;
  logic         tile_mask_valid;
  logic         cand_pending;
  logic         read_enable;
  logic         read_fire;
  logic [31:0]  read_id;
  logic [63:0]  read_mask;
  logic         ev_candidate;
  logic         ev_dropped;
  logic         merge_idle;
  logic         cand_valid;
  logic [31:0]  cand_id;
  logic [63:0]  cand_mask;
  logic         output_idle;

  dsc_group_loader u_group_loader (
    .clk(clk), .core_rst(core_rst), .port_reset(port_reset), .run(run), .scan_en(1'b0),
    .ray_valid(ray_valid), .ray_ready(ray_ready), .ray_data(ray_data), .ray_last(ray_last),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .load_valid(load_valid), .load_ready(load_ready), .load_slot(load_slot), .load_last(load_last),
    .load_data(load_data), .err_group_overflow(err_group_overflow), .idle(loader_idle)
  );

  dsc_tile_bus #(.TESTERS_PER_TILE(TESTERS_PER_TILE)) u_tile_bus (
    .clk(clk), .core_rst(core_rst), .run(run), .scan_en(1'b0),
    .bq_valid(bq_valid), .bq_ready(bq_ready), .bq_token(bq_token), .bq_box(bq_box), .bq_id(bq_id),
    .load_valid(load_valid), .load_ready(load_ready), .load_slot(load_slot), .load_last(load_last),
    .load_data(load_data), .bus_kind(bus_kind), .bus_slot(bus_slot), .bus_data(bus_data),
    .id_pending(id_pending), .id_head(id_head), .mask_done(mask_done), .cand_free(cand_free),
    .idle(bus_idle)
  );

  dsc_mask_merge u_mask_merge (
    .clk(clk), .core_rst(core_rst), .run(run), .scan_en(1'b0),
    .tile_mask(tile_mask), .tile_mask_valid(tile_mask_valid),
    .id_pending(id_pending), .id_head(id_head), .mask_done(mask_done), .cand_free(cand_free),
    .cand_pending(cand_pending), .read_enable(read_enable), .read_fire(read_fire),
    .read_id(read_id), .read_mask(read_mask),
    .ev_candidate(ev_candidate), .ev_dropped(ev_dropped), .idle(merge_idle)
  );

  dsc_cand_output #(.TESTERS_PER_TILE(TESTERS_PER_TILE)) u_cand_output (
    .clk(clk), .core_rst(core_rst), .run(run), .scan_en(1'b0), .port_reset(port_reset),
    .cand_pending(cand_pending), .read_enable(read_enable), .read_fire(read_fire),
    .read_id(read_id), .read_mask(read_mask),
    .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_id(cand_id), .cand_mask(cand_mask),
    .idle(output_idle)
  );

  // stimulus and expected results
  logic [128:0] ray_stream [$];
  ray_t         group_rays [$];
  int           group_first [$];
  int           group_size [$];
  logic         group_overflow [$];
  logic [255:0] group_desc [$];
  logic [95:0]  prism_box [$];
  logic [31:0]  prism_id [$];
  logic [63:0]  prism_mask [$];
  int           prism_group [$];
  int           prism_first [$];
  int           prism_count [$];
  logic [95:0]  expect_cand [$];
  int           expect_dropped = 0;
  int           candidates_before [$];
  int           swaps = 0;
  int           swap_cycle = 0;
  int           most_staged = 0;
  int           most_groups = 0;
  int           hold_group = -1;
  int           hold_wait = 0;
  int           expect_overflows = 0;

  function automatic logic signed [27:0] inv_value(input logic [11:0] mant, input logic [3:0] shift);
    logic signed [27:0] value;
    value = {{16{mant[11]}}, mant};
    return value <<< shift;
  endfunction

  function automatic logic box_hit(input logic [95:0] box, input ray_t ray);
    box_t b;
    b = box_t'(box);
    return (signed'(b.lo_x) <= signed'(ray.origin_x)) && (signed'(ray.origin_x) <= signed'(b.hi_x));
  endfunction

  // Descriptor of one group, written from the record and descriptor formats.
  function automatic logic [255:0] make_desc(input int first, input int size);
    group_desc_t d;
    ray_t r;
    d = '0;
    for (int i = 0; i < size; i++) begin
      r = group_rays[first + i];
      if (i == 0 || signed'(r.origin_x) < signed'(d.omin_x)) d.omin_x = r.origin_x;
      if (i == 0 || signed'(r.origin_y) < signed'(d.omin_y)) d.omin_y = r.origin_y;
      if (i == 0 || signed'(r.origin_z) < signed'(d.omin_z)) d.omin_z = r.origin_z;
      if (i == 0 || signed'(r.origin_x) > signed'(d.omax_x)) d.omax_x = r.origin_x;
      if (i == 0 || signed'(r.origin_y) > signed'(d.omax_y)) d.omax_y = r.origin_y;
      if (i == 0 || signed'(r.origin_z) > signed'(d.omax_z)) d.omax_z = r.origin_z;
      if (i == 0 || inv_value(r.mant_x, r.shift_x) < inv_value(d.imin_x.mant, d.imin_x.shift))
        d.imin_x = '{shift: r.shift_x, mant: r.mant_x};
      if (i == 0 || inv_value(r.mant_y, r.shift_y) < inv_value(d.imin_y.mant, d.imin_y.shift))
        d.imin_y = '{shift: r.shift_y, mant: r.mant_y};
      if (i == 0 || inv_value(r.mant_z, r.shift_z) < inv_value(d.imin_z.mant, d.imin_z.shift))
        d.imin_z = '{shift: r.shift_z, mant: r.mant_z};
      if (i == 0 || inv_value(r.mant_x, r.shift_x) > inv_value(d.imax_x.mant, d.imax_x.shift))
        d.imax_x = '{shift: r.shift_x, mant: r.mant_x};
      if (i == 0 || inv_value(r.mant_y, r.shift_y) > inv_value(d.imax_y.mant, d.imax_y.shift))
        d.imax_y = '{shift: r.shift_y, mant: r.mant_y};
      if (i == 0 || inv_value(r.mant_z, r.shift_z) > inv_value(d.imax_z.mant, d.imax_z.shift))
        d.imax_z = '{shift: r.shift_z, mant: r.mant_z};
      if (i == 0 || r.t_min < d.t_min) d.t_min = r.t_min;
      if (i == 0 || r.t_max > d.t_max) d.t_max = r.t_max;
    end
    d.ray_count = 7'(size);
    return d;
  endfunction

  function automatic ray_t random_ray(input int style);
    ray_t r;
    r = ray_t'({$urandom, $urandom, $urandom, $urandom});
    r.origin_x = 16'($signed($urandom_range(0, 400)) - 200);
    // Equal values in different forms check that ties keep the earlier ray.
    if (style == 1) begin
      r.mant_x = 12'h010;
      r.shift_x = 4'd4;
      r.mant_y = 12'h7fe;
      r.shift_y = 4'd0;
      r.mant_z = 12'hff0;
      r.shift_z = 4'd4;
    end else if (style == 2) begin
      r.mant_x = 12'h100;
      r.shift_x = 4'd0;
      r.mant_y = 12'h3ff;
      r.shift_y = 4'd1;
      r.mant_z = 12'hf00;
      r.shift_z = 4'd0;
    end
    return r;
  endfunction

  // Ray counts of the ray stream; 65 and 130 run past 64 rays without ray_last.
  int stream_sizes [] = '{64, 1, 64, 10, 5, 65, 33, 8, 130, 2, 64, 17, 3, 64, 1, 40, 64, 9, 22, 64, 6, 1, 50, 64,
                          64, 64, 64, 64, 64, 64,
                          64, 64, 1, 1, 64, 12, 64, 7, 64, 64, 3, 64, 28, 64, 1, 64, 64, 45, 64, 2, 64, 64,
                          1, 2};
  localparam int TAIL_GROUPS = 2;
  int tail_group;

  // Single cases at the end: one group of 1 to 8 rays and 1 to 4 leaves, the last leaf hitting every
  // ray, each offered once the block has drained and with cand_ready held at 1.
  localparam int SINGLE_CASES = 16;
  int single_group;
  int single_limit;

  // The single cases draw from a generator of their own (xorshift), so that the stimulus before them is
  // unchanged. $random with a seed argument would reseed the simulator's shared generator.
  logic [31:0] single_state = 32'd1;

  function automatic logic [31:0] single_bits();
    single_state ^= single_state << 13;
    single_state ^= single_state >> 17;
    single_state ^= single_state << 5;
    return single_state;
  endfunction

  function automatic int single_range(input int low, input int high);
    return low + int'(single_bits() % 32'(high - low + 1));
  endfunction

  // The leaves of the group at this stream entry wait until the ray staging memory has filled behind it.
  localparam int FILL_ENTRY = 23;
  int fill_first = -1;

  task automatic build_stimulus();
    int open_first;
    int open_size;
    int style;
    ray_t r;
    logic last;
    for (int s = 0; s < stream_sizes.size(); s++) begin
      if (s == FILL_ENTRY) fill_first = ray_stream.size();
      for (int i = 0; i < stream_sizes[s]; i++) begin
        style = (s == 3) ? 1 + (i % 2) : 0;
        r = random_ray(style);
        last = (i == stream_sizes[s] - 1);
        ray_stream.push_back({last, r});
        group_rays.push_back(r);
      end
    end

    // group split by ray_last and the 64-ray rule
    open_first = 0;
    open_size = 0;
    for (int i = 0; i < ray_stream.size(); i++) begin
      open_size++;
      if (ray_stream[i][128] || open_size == GROUP_RAYS) begin
        group_first.push_back(open_first);
        group_size.push_back(open_size);
        group_overflow.push_back(!ray_stream[i][128]);
        if (!ray_stream[i][128]) expect_overflows++;
        open_first = i + 1;
        open_size = 0;
      end
    end

    for (int g = 0; g < group_first.size(); g++) begin
      if (group_first[g] == fill_first) hold_group = g;
    end

    for (int g = 0; g < group_first.size(); g++) begin
      int count;
      group_desc.push_back(make_desc(group_first[g], group_size[g]));
      candidates_before.push_back(expect_cand.size());
      count = (g % 7 == 4) ? 0 : $urandom_range(1, 70);
      prism_first.push_back(prism_box.size());
      prism_count.push_back(count);
      for (int p = 0; p < count; p++) begin
        box_t b;
        logic [63:0] mask;
        int lo;
        int width;
        b = box_t'({$urandom, $urandom, $urandom});
        lo = $urandom_range(0, 460) - 230;
        width = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 4) : $urandom_range(0, 160);
        // every third group hits with nearly every prism, so that the candidate FIFO fills up
        if (g % 3 == 0) begin
          lo = $urandom_range(0, 40) - 240;
          width = $urandom_range(300, 480);
        end
        b.lo_x = 16'(lo);
        b.hi_x = 16'(lo + width);
        mask = '0;
        for (int i = 0; i < group_size[g]; i++) begin
          mask[i] = box_hit(b, group_rays[group_first[g] + i]);
        end
        prism_box.push_back(b);
        prism_id.push_back({8'(g), 16'($urandom), 8'(p)});
        prism_mask.push_back(mask);
        prism_group.push_back(g);
        if (mask != '0) begin
          expect_cand.push_back({prism_id[prism_id.size() - 1], mask});
        end else begin
          expect_dropped++;
        end
      end
    end
    tail_group = group_first.size() - TAIL_GROUPS;

    // single cases
    single_group = group_first.size();
    single_limit = single_group;
    for (int c = 0; c < SINGLE_CASES; c++) begin
      int size;
      int first;
      int count;
      size = single_range(1, 8);
      first = ray_stream.size();
      for (int i = 0; i < size; i++) begin
        r = ray_t'({single_bits(), single_bits(), single_bits(), single_bits()});
        r.origin_x = 16'(single_range(-200, 200));
        ray_stream.push_back({i == size - 1, r});
        group_rays.push_back(r);
      end
      group_first.push_back(first);
      group_size.push_back(size);
      group_overflow.push_back(1'b0);
      group_desc.push_back(make_desc(first, size));
      candidates_before.push_back(expect_cand.size());
      count = single_range(1, 4);
      prism_first.push_back(prism_box.size());
      prism_count.push_back(count);
      for (int p = 0; p < count; p++) begin
        box_t b;
        logic [63:0] mask;
        int lo;
        int width;
        b = box_t'({single_bits(), single_bits(), single_bits()});
        lo = single_range(-230, 230);
        width = single_range(0, 60);
        if (p == count - 1) begin
          lo = -230;
          width = 460;
        end
        b.lo_x = 16'(lo);
        b.hi_x = 16'(lo + width);
        mask = '0;
        for (int i = 0; i < size; i++) begin
          mask[i] = box_hit(b, group_rays[first + i]);
        end
        prism_box.push_back(b);
        prism_id.push_back({8'(single_group + c), 16'(single_bits()), 8'(p)});
        prism_mask.push_back(mask);
        prism_group.push_back(single_group + c);
        if (mask != '0) begin
          expect_cand.push_back({prism_id[prism_id.size() - 1], mask});
        end else begin
          expect_dropped++;
        end
      end
    end
    candidates_before.push_back(expect_cand.size());
  endtask

  function automatic int first_ray(input int g);
    return (g < group_first.size()) ? group_first[g] : ray_stream.size();
  endfunction

  // Ray input, transfers on valid and ready. The first ray is offered all through the mid-traffic reset,
  // so it is taken in the first cycle that allows it; after power-on the input stays quiet for a while,
  // so ray_ready must rise on its own. The last groups wait until everything else has drained.
  int ray_sent = 0;
  logic offer_in_reset = 1'b0;
  int quiet_cycles = 0;


  always @(posedge clk) begin
    if (core_rst) begin
      ray_sent <= 0;
      ray_valid <= offer_in_reset;
      {ray_last, ray_data} <= ray_stream[0];
    end else begin
      if (ray_valid && ray_ready) begin
        ray_sent <= ray_sent + 1;
      end
      if ((ray_valid && ray_ready) || !ray_valid) begin
        int next;
        next = (ray_valid && ray_ready) ? ray_sent + 1 : ray_sent;
        if (next < ray_stream.size() && $urandom_range(0, 9) != 0 && run_cycle > 20 &&
            (next < group_first[tail_group] || quiet_cycles > 100) && next < first_ray(single_limit)) begin
          ray_valid <= 1'b1;
          {ray_last, ray_data} <= ray_stream[next];
        end else begin
          ray_valid <= 1'b0;
        end
      end
    end
  end

  // ray_ready falls only while held, in reset or for a planned read; control outputs are never unknown
  int ready_dips = 0;

  always @(posedge clk) begin
    if (run_cycle == 6 && !offer_in_reset && !ray_ready) begin
      $error("ray_ready low with an idle input after reset");
      errors++;
    end
    if (!core_rst && ray_ready && !bench_run3) begin
      $error("ray_ready high while held, cycle %0d", cycle);
      errors++;
    end
    if ((port_reset || u_group_loader.rst2) && ray_ready) begin
      $error("ray_ready high in reset, cycle %0d", cycle);
      errors++;
    end
    if (!core_rst && !u_group_loader.rst2 &&
        $isunknown({ray_ready, desc_valid, load_valid, load_ready, bus_kind, bq_ready, id_pending, mask_done,
                    cand_free, cand_pending, read_enable, read_fire, cand_valid, ev_candidate, ev_dropped,
                    err_group_overflow, loader_idle, bus_idle, merge_idle, output_idle})) begin
      $error("unknown control output after reset, cycle %0d", cycle);
      errors++;
    end
    if (!core_rst && bench_run3 && !ray_ready && u_group_loader.read_plan && u_group_loader.in_valid) begin
      ready_dips++;
    end
  end

  // Unit and memory clocks tick only while run3 is high or the unit is in reset, so every register holds
  // from the fourth edge after cand_ready is sampled low.
  int held_ticks = 0;

  always @(posedge u_group_loader.gclk) if (!u_group_loader.run3 && !u_group_loader.rst2) held_ticks++;
  always @(posedge u_tile_bus.gclk) if (!u_tile_bus.run3 && !u_tile_bus.rst2) held_ticks++;
  always @(posedge u_mask_merge.gclk) if (!u_mask_merge.run3 && !u_mask_merge.rst2) held_ticks++;
  always @(posedge u_cand_output.gclk) if (!u_cand_output.run3 && !u_cand_output.rst2) held_ticks++;
  always @(posedge u_group_loader.u_staging.macro_clk) if (!u_group_loader.run3) held_ticks++;
  always @(posedge u_group_loader.u_bounds.macro_clk) if (!u_group_loader.run3) held_ticks++;
  always @(posedge u_mask_merge.u_fifo_mask.macro_clk) if (!u_mask_merge.run3) held_ticks++;
  always @(posedge u_mask_merge.u_fifo_id.macro_clk) if (!u_mask_merge.run3) held_ticks++;

  // Prism path model: takes group g's descriptor, then sends its leaves and its token. As a held unit
  // it completes a transfer only at an edge where its own run3 is high.
  int desc_taken = 0;
  int leaf_sent = 0;
  int token_sent = 0;
  int group_leaf = 0;
  logic have_desc = 1'b0;
  int desc_waited = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      desc_ready <= 1'b0;
      bq_valid <= 1'b0;
      desc_taken <= 0;
      leaf_sent <= 0;
      token_sent <= 0;
      group_leaf <= 0;
      have_desc <= 1'b0;
    end else if (bench_run3) begin
      if (desc_valid && desc_ready) begin
        if (desc !== group_desc[desc_taken]) begin
          $error("descriptor %0d: got %h expected %h", desc_taken, desc, group_desc[desc_taken]);
          errors++;
        end
        desc_taken <= desc_taken + 1;
        have_desc <= 1'b1;
        group_leaf <= 0;
      end
      // Some descriptors, the last one among them, wait a while before they are taken.
      desc_waited <= (desc_valid && !desc_ready) ? desc_waited + 1 : 0;
      hold_wait <= (have_desc && desc_taken - 1 == hold_group) ? hold_wait + 1 : 0;
      desc_ready <= !have_desc && !(desc_valid && desc_ready) && $urandom_range(0, 3) != 0 &&
                    (desc_waited > 12 || !(desc_taken % 4 == 3 || desc_taken == single_group - 1));

      if (bq_valid && bq_ready) begin
        if (bq_token) begin
          token_sent <= token_sent + 1;
          have_desc <= 1'b0;
        end else begin
          leaf_sent <= leaf_sent + 1;
          group_leaf <= group_leaf + 1;
        end
      end
      begin
        int g;
        int p;
        logic moved;
        moved = bq_valid && bq_ready;
        g = desc_taken - 1;
        p = (moved && !bq_token) ? group_leaf + 1 : group_leaf;
        // Every fifth group's leaves come only well after its swap, when the tile bus may be idle.
        if (have_desc && !(moved && bq_token) && $urandom_range(0, 2) != 0 &&
            !((g % 5 == 2 || g == single_group - 1) && (swaps <= g || cycle - swap_cycle < 40)) &&
            !(g == hold_group && most_staged < 254 && hold_wait < 3000)) begin
          bq_valid <= 1'b1;
          if (p < prism_count[g]) begin
            bq_token <= 1'b0;
            bq_box <= prism_box[prism_first[g] + p];
            bq_id <= prism_id[prism_first[g] + p];
          end else begin
            bq_token <= 1'b1;
          end
        end else if (!bq_valid || moved) begin
          bq_valid <= 1'b0;
        end
      end
    end
  end

  // Tile model: registers the bus on entry, holds while its run3 is low and returns each prism's mask
  // TILE_LATENCY cycles after the prism's bus cycle. It also checks the bus rules.
  logic        tile_run3;
  logic [1:0]  entry_kind;
  logic [5:0]  entry_slot;
  logic [127:0] entry_data;
  ray_t        bank_ray [2][64];
  logic        bank_valid [2][64];
  logic        active_bank;
  logic [63:0] delay_mask [TILE_LATENCY - 1];
  logic        delay_valid [TILE_LATENCY - 1];
  int          since_prism;
  int          bus_prisms = 0;

  assign tile_mask = delay_mask[TILE_LATENCY - 2];
  assign tile_mask_valid = delay_valid[TILE_LATENCY - 2];

  always @(posedge clk) begin
    if (core_rst) begin
      tile_run3 <= 1'b1;
      entry_kind <= BUS_IDLE;
      active_bank <= 1'b0;
      since_prism <= 1000;
      swaps <= 0;
      bus_prisms <= 0;
      for (int i = 0; i < 64; i++) begin
        bank_valid[0][i] <= 1'b0;
        bank_valid[1][i] <= 1'b0;
      end
      for (int i = 0; i < TILE_LATENCY - 1; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      tile_run3 <= run;
      if (tile_run3) begin
        entry_kind <= bus_kind;
        entry_slot <= bus_slot;
        entry_data <= bus_data;
        since_prism <= since_prism + 1;
        for (int i = 1; i < TILE_LATENCY - 1; i++) begin
          delay_valid[i] <= delay_valid[i - 1];
          delay_mask[i] <= delay_mask[i - 1];
        end
        delay_valid[0] <= 1'b0;
        case (entry_kind)
          BUS_PRISM: begin
            logic [63:0] mask;
            int g;
            if (since_prism < PRISM_SPACING) begin
              $error("prisms %0d cycles apart, cycle %0d", since_prism, cycle);
              errors++;
            end
            if (entry_data[95:0] !== prism_box[bus_prisms]) begin
              $error("bus prism %0d out of order, cycle %0d", bus_prisms, cycle);
              errors++;
            end
            g = prism_group[bus_prisms];
            if (g != swaps - 1) begin
              $error("prism of group %0d sent while group %0d is active", g, swaps - 1);
              errors++;
            end
            for (int i = 0; i < 64; i++) begin
              mask[i] = bank_valid[active_bank][i] && box_hit(entry_data[95:0], bank_ray[active_bank][i]);
            end
            delay_valid[0] <= 1'b1;
            delay_mask[0] <= mask;
            since_prism <= 1;
            bus_prisms <= bus_prisms + 1;
          end
          BUS_RAY: begin
            if (bank_valid[!active_bank][entry_slot]) begin
              $error("ray slot %0d loaded twice, cycle %0d", entry_slot, cycle);
              errors++;
            end
            bank_valid[!active_bank][entry_slot] <= 1'b1;
            bank_ray[!active_bank][entry_slot] <= ray_t'(entry_data);
          end
          BUS_SWAP: begin
            if (since_prism < PRISM_SPACING) begin
              $error("swap %0d cycles after a prism, cycle %0d", since_prism, cycle);
              errors++;
            end
            if (swaps > 0 && bus_prisms != prism_first[swaps - 1] + prism_count[swaps - 1]) begin
              $error("swap before group %0d drained", swaps - 1);
              errors++;
            end
            for (int i = 0; i < 64; i++) begin
              logic want;
              want = (i < group_size[swaps]);
              if (bank_valid[!active_bank][i] !== want ||
                  (want && bank_ray[!active_bank][i] !== group_rays[group_first[swaps] + i])) begin
                $error("group %0d slot %0d wrong at swap", swaps, i);
                errors++;
              end
              bank_valid[active_bank][i] <= 1'b0;
            end
            active_bank <= !active_bank;
            swaps <= swaps + 1;
            swap_cycle <= cycle;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Candidate port: cand_ready patterns by phase, valid/ready rule and scoreboard.
  int cand_seen = 0;
  int stall_left = 0;
  int stall_cycles = 0;
  logic        held_valid = 1'b0;
  logic [95:0] held_data;

  // A reset may withdraw an offered candidate from its first register on.
  always @(posedge clk) begin
    if (port_reset) begin
      cand_seen <= 0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!cand_valid || {cand_id, cand_mask} !== held_data)) begin
        $error("candidate withdrawn or changed while not taken, cycle %0d", cycle);
        errors++;
      end
      held_valid <= cand_valid && !cand_ready;
      held_data <= {cand_id, cand_mask};
      if (cand_valid && cand_ready) begin
        if (cand_seen >= expect_cand.size()) begin
          $error("extra candidate %h %h", cand_id, cand_mask);
          errors++;
        end else if ({cand_id, cand_mask} !== expect_cand[cand_seen]) begin
          $error("candidate %0d: got %h %h expected %h", cand_seen, cand_id, cand_mask, expect_cand[cand_seen]);
          errors++;
        end
        cand_seen <= cand_seen + 1;
      end
      if (!bench_run3) begin
        stall_cycles <= stall_cycles + 1;
      end
    end

    run_forced <= (run_cycle >= 3000 && run_cycle < 8500);
    // The mid-traffic reset comes during a stall, when every unit gate is closed.
    if (!offer_in_reset && run_cycle >= MID_RESET_CYCLE - 8) begin
      cand_ready <= 1'b0;
    end else if (singles_on) begin
      cand_ready <= 1'b1;
    end else if (run_cycle < 1500) begin
      cand_ready <= 1'b1;
    end else if (run_cycle < 3000) begin
      cand_ready <= !cand_ready;
    end else if (run_cycle < 7000) begin
      cand_ready <= 1'b0;
    end else if (run_cycle < 8500) begin
      cand_ready <= $urandom_range(0, 3) == 0;
    end else if (stall_left > 0) begin
      cand_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(0, 29) == 0) begin
      cand_ready <= 1'b0;
      stall_left <= ($urandom_range(0, 3) == 0) ? $urandom_range(20, 60) : $urandom_range(0, 6);
    end else begin
      cand_ready <= 1'b1;
    end
  end

  // quiet time before the last groups
  always @(posedge clk) begin
    if (token_sent >= tail_group && cand_seen >= candidates_before[tail_group]) begin
      quiet_cycles <= quiet_cycles + 1;
    end else begin
      quiet_cycles <= 0;
    end
  end

  // STATUS.idle as the top forms it, with the prism path model counted as idle. A leaf taken from the
  // prism path is in flight until its mask is dropped or its candidate leaves the port.
  logic datapath_idle;
  int   leaves_open = 0;
  int   candidates_open = 0;
  int   idle_in_flight = 0;
  int   lone_candidate_cycles = 0;
  int   lone_single_cases = 0;
  int   lone_single_last = -1;

  assign datapath_idle = loader_idle & bus_idle & merge_idle & output_idle;

  always @(posedge clk) begin
    if (port_reset || u_cand_output.rst2) begin
      leaves_open <= 0;
      candidates_open <= 0;
    end else begin
      if (datapath_idle && (leaves_open > 0 || candidates_open > 0)) begin
        if (idle_in_flight < 10) begin
          $error("idle with %0d leaves in flight, %0d of them candidates, cycle %0d", leaves_open, candidates_open,
                 cycle);
        end
        idle_in_flight++;
        errors++;
      end
      if (candidates_open > 0 && leaves_open == candidates_open && loader_idle && bus_idle) begin
        lone_candidate_cycles++;
        if (single_limit > single_group && lone_single_last != single_limit) begin
          lone_single_cases++;
          lone_single_last = single_limit;
        end
      end
      leaves_open <= leaves_open + int'(bq_valid && bq_ready && !bq_token && bench_run3) - int'(ev_dropped)
                     - int'(cand_valid && cand_ready);
      candidates_open <= candidates_open + int'(ev_candidate) - int'(cand_valid && cand_ready);
    end
  end

  // single cases one at a time, each after 30 cycles with everything before it gone
  logic singles_on = 1'b0;
  int   drained_cycles = 0;

  always @(posedge clk) begin
    if (token_sent >= single_group && cand_seen == candidates_before[single_group]) begin
      singles_on <= 1'b1;
    end
    if (single_limit > single_group && !bench_run3) begin
      $error("stall in a single case, cycle %0d", cycle);
      errors++;
    end
    if (singles_on && drained_cycles > 30) begin
      single_limit <= single_limit + 1;
      drained_cycles <= 0;
    end else if (single_limit < group_first.size() && token_sent == single_limit &&
                 cand_seen == candidates_before[single_limit]) begin
      drained_cycles <= drained_cycles + 1;
    end else begin
      drained_cycles <= 0;
    end
  end

  // fill levels reached
  int least_free = 256;
  int most_buffered = 0;

  always @(posedge clk) begin
    if (!core_rst) begin
      if (int'(cand_free) < least_free) least_free <= int'(cand_free);
      if (int'(u_cand_output.buf_used) > most_buffered) most_buffered <= int'(u_cand_output.buf_used);
      if (int'(u_group_loader.st_used) > most_staged) most_staged <= int'(u_group_loader.st_used);
      if (int'(u_group_loader.gq_used) > most_groups) most_groups <= int'(u_group_loader.gq_used);
    end
  end

  // event counts
  int ev_candidates = 0;
  int ev_drops = 0;
  int ev_overflows = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      ev_candidates <= 0;
      ev_drops <= 0;
      ev_overflows <= 0;
    end else begin
      ev_candidates <= ev_candidates + int'(ev_candidate);
      ev_drops <= ev_drops + int'(ev_dropped);
      ev_overflows <= ev_overflows + int'(err_group_overflow);
    end
  end

  // run
  initial begin
    build_stimulus();
    $display("stimulus: %0d rays, %0d groups, %0d prisms, %0d candidates, %0d empty masks",
             ray_stream.size(), group_first.size(), prism_box.size(), expect_cand.size(), expect_dropped);
    repeat (RESET_CYCLES) @(posedge clk);
    reset_entry <= 1'b0;

    // reset in mid-traffic, then the whole stimulus again from its start
    while (run_cycle < MID_RESET_CYCLE) @(posedge clk);
    $display("reset at cycle %0d with %0d rays, %0d candidates and %0d swaps done", cycle, ray_sent, cand_seen,
             swaps);
    reset_entry <= 1'b1;
    offer_in_reset <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    reset_entry <= 1'b0;

    while ((cand_seen < expect_cand.size() || token_sent < group_first.size()) && cycle < MAX_CYCLES) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    if (cycle >= MAX_CYCLES) begin
      $error("timed out: %0d of %0d candidates, %0d of %0d tokens", cand_seen, expect_cand.size(),
             token_sent, group_first.size());
      errors++;
    end
    if (cand_seen != expect_cand.size()) begin
      $error("%0d candidates seen, %0d expected", cand_seen, expect_cand.size());
      errors++;
    end
    if (desc_taken != group_first.size() || swaps != group_first.size()) begin
      $error("%0d descriptors and %0d swaps for %0d groups", desc_taken, swaps, group_first.size());
      errors++;
    end
    if (ev_candidates != expect_cand.size() || ev_drops != expect_dropped || ev_overflows != expect_overflows) begin
      $error("events: %0d candidates, %0d dropped, %0d overflows; expected %0d, %0d, %0d", ev_candidates,
             ev_drops, ev_overflows, expect_cand.size(), expect_dropped, expect_overflows);
      errors++;
    end
    if (!(merge_idle && output_idle && loader_idle)) begin
      $error("not idle at the end: loader %b merge %b output %b", loader_idle, merge_idle, output_idle);
      errors++;
    end
    if (u_group_loader.work || u_tile_bus.work || u_mask_merge.work || u_cand_output.work) begin
      $error("a unit clock gate is still open with nothing to do");
      errors++;
    end
    if (held_ticks != 0) begin
      $error("%0d clock edges reached held registers", held_ticks);
      errors++;
    end
    if (bus_prisms != prism_box.size()) begin
      $error("%0d prisms on the bus, %0d expected", bus_prisms, prism_box.size());
      errors++;
    end
    $display("cycles %0d, stall cycles %0d, ray_ready dips for reads %0d, swaps %0d, prisms %0d", cycle,
             stall_cycles, ready_dips, swaps, bus_prisms);
    $display("single cases %0d, %0d of them with only candidates in flight at the end", single_limit - single_group,
             lone_single_cases);
    $display("cycles with only candidates in flight %0d, of them idle %0d", lone_candidate_cycles, idle_in_flight);
    if (single_limit - single_group != SINGLE_CASES || lone_single_cases != SINGLE_CASES) begin
      $error("%0d single cases ran, %0d of them ending with a candidate alone in flight, of %0d",
             single_limit - single_group, lone_single_cases, SINGLE_CASES);
      errors++;
    end
    $display("least candidate FIFO room %0d, most words in the output buffer %0d", least_free, most_buffered);
    // The tile bus keeps one candidate FIFO word in reserve, so a full FIFO shows one word of room.
    $display("most rays staged %0d, most closed groups waiting %0d", most_staged, most_groups);
    if (most_staged < 254 || most_groups < 5) begin
      $error("the ray staging memory or the group queue was never full");
      errors++;
    end
    if (least_free > 1 || most_buffered != BUFFER_WORDS) begin
      $error("the candidate FIFO or the output buffer was never full");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
