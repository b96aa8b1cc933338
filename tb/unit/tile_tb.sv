// Unit testbench of the ray tile against the exact slab test in longint arithmetic
module tile_tb #(
  parameter int TESTERS = 1,
  parameter int TILE_ID = 5,
  parameter int CYCLES = 40000
);

  localparam int RAYS_PER_TESTER = 8 / TESTERS;
  localparam int LATENCY = 8 + RAYS_PER_TESTER;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_PRISM = 2'd1;
  localparam logic [1:0] KIND_RAY = 2'd2;
  localparam logic [1:0] KIND_SWAP = 2'd3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         run = 1'b1;
  logic [1:0]   bus_kind = KIND_IDLE;
  logic [5:0]   bus_slot = '0;
  logic [127:0] bus_data = '0;
  logic [7:0]   mask;
  logic         mask_valid;
  logic [1:0]   scan_out;

  always #1 clk = ~clk;

  dsc_tile #(
    .TESTERS_PER_TILE(TESTERS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .tile_id(3'(TILE_ID)),
    .bus_kind(bus_kind),
    .bus_slot(bus_slot),
    .bus_data(bus_data),
    .mask(mask),
    .mask_valid(mask_valid),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // reference slab test
  function automatic longint field_signed(logic [127:0] word, int low, int width);
    longint value;
    value = longint'(word[low +: 16]) & ((64'sd1 <<< width) - 1);
    if (value >= (64'sd1 <<< (width - 1))) begin
      value -= 64'sd1 <<< width;
    end
    return value;
  endfunction

  function automatic bit reference_hit(logic [127:0] ray, logic [95:0] box);
    longint enter_max;
    longint exit_min;
    enter_max = longint'(ray[111:96]) <<< 11;
    exit_min = longint'(ray[127:112]) <<< 11;
    for (int a = 0; a < 3; a++) begin
      longint origin;
      longint mant;
      longint scale;
      longint low;
      longint high;
      longint near;
      longint far;
      longint enter;
      longint leave;
      origin = field_signed(ray, 16 * a, 16);
      mant = field_signed(ray, 48 + 16 * a, 12);
      scale = 64'sd1 <<< ray[60 + 16 * a +: 4];
      low = field_signed({32'd0, box}, 16 * a, 16);
      high = field_signed({32'd0, box}, 48 + 16 * a, 16);
      near = mant >= 0 ? low : high;
      far = mant >= 0 ? high : low;
      enter = (near - origin) * mant * scale;
      leave = (far - origin) * mant * scale;
      if (enter > enter_max) enter_max = enter;
      if (leave < exit_min) exit_min = leave;
    end
    return enter_max <= exit_min;
  endfunction

  // random operands with a bias to edge values
  function automatic logic [15:0] edge16();
    case ($urandom_range(0, 11))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h0001;
      5: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] edge_mant();
    case ($urandom_range(0, 11))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'h000;
      3: return 12'hfff;
      4: return 12'h001;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [3:0] edge_shift();
    case ($urandom_range(0, 5))
      0: return 4'd15;
      1: return 4'd0;
      default: return 4'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] near_value(int center, int spread);
    int value;
    value = center + $urandom_range(0, 2 * spread) - spread;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  // Rays are drawn around the shadow bank's region and boxes around the
  // active bank's, so that about a fifth of the tests hit.
  int center [2][3];
  int spread [2];

  function automatic logic [127:0] random_ray();
    logic [127:0] ray;
    bit aimed;
    aimed = $urandom_range(0, 9) < 7;
    for (int a = 0; a < 3; a++) begin
      ray[16 * a +: 16] = aimed ? near_value(center[1][a], spread[1]) : edge16();
      ray[48 + 16 * a +: 12] = edge_mant();
      ray[60 + 16 * a +: 4] = edge_shift();
    end
    case ($urandom_range(0, 5))
      0: ray[111:96] = edge16();
      1, 2: ray[111:96] = 16'($urandom_range(0, 15));
      default: ray[111:96] = 16'd0;
    endcase
    case ($urandom_range(0, 5))
      0: ray[127:112] = edge16();
      1: ray[127:112] = 16'($urandom_range(0, 7));
      default: ray[127:112] = 16'hffff - 16'($urandom_range(0, 255));
    endcase
    return ray;
  endfunction

  function automatic logic [95:0] random_box();
    logic [95:0] box;
    bit aimed;
    aimed = $urandom_range(0, 9) < 7;
    for (int a = 0; a < 3; a++) begin
      if (aimed) begin
        int low;
        int high;
        low = center[0][a] - $urandom_range(0, 2 * spread[0]);
        high = center[0][a] + $urandom_range(0, 2 * spread[0]);
        if ($urandom_range(0, 5) == 0) low += 3 * spread[0];
        box[16 * a +: 16] = near_value(low, 0);
        box[48 + 16 * a +: 16] = near_value(high, 0);
      end else begin
        box[16 * a +: 16] = edge16();
        box[48 + 16 * a +: 16] = edge16();
      end
    end
    return box;
  endfunction

  task automatic new_group_region();
    center[0] = center[1];
    spread[0] = spread[1];
    for (int a = 0; a < 3; a++) begin
      center[1][a] = int'($signed(edge16()));
    end
    spread[1] = 1 << $urandom_range(0, 14);
  endtask

  // reference banks
  logic [127:0] model_ray [2][8];
  bit           model_valid [2][8];
  bit           model_active;

  typedef struct {
    longint       due;
    logic [7:0]   mask;
    logic [95:0]  box;
    logic [127:0] rays [8];
    bit           valid [8];
  } expect_t;

  expect_t expected [$];

  // bus and stall mirror
  // The bus register of the top is held by the same stall level as the tile,
  // so it only advances on edges that the tile's own run register lets through.
  logic mirror_rst2 = 1'b1;
  logic mirror_run3 = 1'b1;
  longint tick = 0;
  int since_prism = 1000;
  int dense = 0;
  int reset_cycles = 0;
  int ignore_cycles = 3;
  bit draining = 0;
  int stall_cycles = 0;
  logic [7:0] held_mask;
  logic held_valid;
  bit held_known = 0;

  int errors = 0;
  int prisms = 0;
  int masks = 0;
  int hit_bits = 0;
  int miss_bits = 0;
  int invalid_bits = 0;
  int swaps = 0;
  int own_rays = 0;
  int foreign_rays = 0;
  int resets = 0;
  int stalls = 0;
  int tight_prisms = 0;
  int tight_swaps = 0;
  int log_file = 0;
  int edge_tests [6];
  int fewest_edge_tests;

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at tick %0d: %s", tick, text);
    end
  endtask

  task automatic apply_item(output logic [1:0] kind, output logic [5:0] slot, output logic [127:0] data);
    int choice;
    kind = KIND_IDLE;
    slot = 6'($urandom);
    data = {$urandom, $urandom, $urandom, $urandom};
    choice = $urandom_range(0, 99);
    if (draining) begin
      choice = 99;
    end else if (dense > 0) begin
      dense--;
      if (since_prism >= RAYS_PER_TESTER) choice = 0;
      else choice = 40 + $urandom_range(0, 59);
    end else if ($urandom_range(0, 199) == 0) begin
      dense = $urandom_range(20, 200);
    end

    if (choice < 15 && since_prism >= RAYS_PER_TESTER) begin
      kind = KIND_PRISM;
      data[95:0] = random_box();
    end else if (choice >= 15 && choice < 19 && since_prism >= RAYS_PER_TESTER) begin
      kind = KIND_SWAP;
    end else if (choice >= 19 && choice < 55 && !draining) begin
      kind = KIND_RAY;
      if ($urandom_range(0, 3) == 0) begin
        slot[5:3] = 3'(TILE_ID + $urandom_range(1, 7));
      end else begin
        slot[5:3] = 3'(TILE_ID);
      end
      data = random_ray();
    end

    case (kind)
      KIND_PRISM: begin
        expect_t entry;
        entry.due = tick + 1 + longint'(LATENCY);
        entry.box = data[95:0];
        entry.mask = '0;
        for (int k = 0; k < 8; k++) begin
          entry.rays[k] = model_ray[model_active][k];
          entry.valid[k] = model_valid[model_active][k];
          if (entry.valid[k] && reference_hit(entry.rays[k], entry.box)) begin
            entry.mask[k] = 1'b1;
          end
        end
        expected.push_back(entry);
        if (since_prism == RAYS_PER_TESTER) tight_prisms++;
        since_prism = 0;
        prisms++;
      end
      KIND_SWAP: begin
        if (since_prism == RAYS_PER_TESTER) tight_swaps++;
        for (int k = 0; k < 8; k++) begin
          model_valid[model_active][k] = 0;
        end
        model_active = !model_active;
        new_group_region();
        since_prism++;
        swaps++;
      end
      KIND_RAY: begin
        if (slot[5:3] == 3'(TILE_ID)) begin
          model_ray[!model_active][slot[2:0]] = data;
          model_valid[!model_active][slot[2:0]] = 1;
          own_rays++;
        end else begin
          foreign_rays++;
        end
        since_prism++;
      end
      default: begin
        since_prism++;
      end
    endcase
  endtask

  task automatic check_outputs();
    if (expected.size() > 0 && expected[0].due < tick) begin
      report_error($sformatf("mask for the prism due at %0d never came", expected[0].due));
      void'(expected.pop_front());
    end
    if (ignore_cycles > 0) begin
      return;
    end
    if (mask_valid !== 1'b0 && mask_valid !== 1'b1) begin
      report_error("mask_valid unknown");
    end else if (mask_valid) begin
      if (expected.size() == 0 || expected[0].due != tick) begin
        report_error("unexpected mask_valid");
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        masks++;
        if (mask !== entry.mask) begin
          report_error($sformatf("mask %b, expected %b", mask, entry.mask));
        end
        for (int k = 0; k < 8; k++) begin
          if (!entry.valid[k]) invalid_bits++;
          else if (entry.mask[k]) hit_bits++;
          else miss_bits++;
          if (entry.valid[k]) begin
            for (int a = 0; a < 3; a++) begin
              if (entry.rays[k][48 + 16 * a +: 12] == 12'h000) edge_tests[0]++;
              if (entry.rays[k][48 + 16 * a +: 12] == 12'h800) edge_tests[1]++;
              if (entry.rays[k][60 + 16 * a +: 4] == 4'd15 && entry.mask[k]) edge_tests[2]++;
              if (entry.rays[k][16 * a +: 16] == 16'h8000) edge_tests[3]++;
              if (entry.box[16 * a +: 16] == 16'h8000 || entry.box[48 + 16 * a +: 16] == 16'h8000) edge_tests[4]++;
            end
            if (entry.rays[k][111:96] > entry.rays[k][127:112]) edge_tests[5]++;
          end
        end
        if (log_file != 0) begin
          $fwrite(log_file, "%024h %02h", entry.box, mask);
          for (int k = 0; k < 8; k++) begin
            $fwrite(log_file, " %0d:%032h", entry.valid[k], entry.rays[k]);
          end
          $fwrite(log_file, "\n");
        end
      end
    end
  endtask

  task automatic reset_model();
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 8; k++) begin
        model_valid[b][k] = 0;
      end
    end
    model_active = 0;
    expected.delete();
    since_prism = 1000;
  endtask

  always @(posedge clk) begin
    if (ignore_cycles > 0) begin
      ignore_cycles <= ignore_cycles - 1;
    end

    if (!rst_n) begin
      // the bus stays idle in reset and mask_valid must fall
      if (ignore_cycles == 0 && mask_valid !== 1'b0) begin
        report_error("mask_valid not low in reset");
      end
      if (reset_cycles > 1) begin
        reset_cycles <= reset_cycles - 1;
      end else begin
        rst_n <= 1'b1;
      end
    end else if (mirror_run3) begin
      logic [1:0]   kind;
      logic [5:0]   slot;
      logic [127:0] data;
      tick <= tick + 1;
      check_outputs();
      held_known = 0;

      if (!draining && tick > 20 && $urandom_range(0, 2999) == 0) begin
        rst_n <= 1'b0;
        reset_cycles <= $urandom_range(1, 4);
        ignore_cycles <= 2;
        bus_kind <= KIND_IDLE;
        reset_model();
        resets++;
      end else begin
        apply_item(kind, slot, data);
        bus_kind <= kind;
        bus_slot <= slot;
        bus_data <= data;
      end
    end else begin
      // stalled: the outputs must hold
      if (held_known && (mask !== held_mask || mask_valid !== held_valid)) begin
        report_error("outputs moved during a stall");
      end
      held_mask = mask;
      held_valid = mask_valid;
      held_known = 1;
    end

    if (rst_n && stall_cycles == 0 && $urandom_range(0, 99) == 0) begin
      stall_cycles <= $urandom_range(1, 12);
      run <= 1'b0;
      stalls++;
    end else if (stall_cycles > 1) begin
      stall_cycles <= stall_cycles - 1;
    end else begin
      stall_cycles <= 0;
      run <= 1'b1;
    end
    if (!rst_n) begin
      run <= 1'b1;
      stall_cycles <= 0;
    end

    mirror_rst2 <= ~rst_n;
    mirror_run3 <= run | mirror_rst2;
  end

  initial begin
    string log_name;
    if ($value$plusargs("log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
    end
    reset_model();
    new_group_region();
    new_group_region();
    reset_cycles = 3;
    rst_n = 1'b0;
    repeat (CYCLES) @(posedge clk);

    // drain
    draining = 1;
    repeat (LATENCY + 40) @(posedge clk);
    if (expected.size() != 0) begin
      report_error($sformatf("%0d masks still expected at the end", expected.size()));
    end
    if (scan_out !== 2'b00) begin
      report_error("scan_out not low");
    end
    fewest_edge_tests = edge_tests[0];
    foreach (edge_tests[i]) begin
      if (edge_tests[i] < fewest_edge_tests) fewest_edge_tests = edge_tests[i];
    end
    if (hit_bits < 100 || miss_bits < 100 || invalid_bits < 100 || tight_prisms < 10 || tight_swaps < 3
        || resets < 3 || stalls < 50 || foreign_rays < 100 || fewest_edge_tests < 10) begin
      report_error("stimulus too thin");
    end
    $display("tile_tb edge tests: %0d zero mantissa, %0d mantissa -2048, %0d hits with shift 15, %0d origin -32768, %0d box -32768, %0d t_min > t_max",
             edge_tests[0], edge_tests[1], edge_tests[2], edge_tests[3], edge_tests[4], edge_tests[5]);
    $display("tile_tb T=%0d: %0d prisms, %0d masks, %0d hit, %0d miss, %0d invalid bits, %0d swaps (%0d tight), %0d tight prisms, %0d own and %0d foreign rays, %0d resets, %0d stalls",
             TESTERS, prisms, masks, hit_bits, miss_bits, invalid_bits, swaps, tight_swaps, tight_prisms, own_rays, foreign_rays, resets, stalls);
    if (log_file != 0) begin
      $fclose(log_file);
    end
    if (errors != 0) begin
      $error("tile_tb FAILED with %0d errors", errors);
    end else begin
      $display("tile_tb PASSED");
    end
    $finish;
  end

endmodule
