// Unit testbench of the triangle path, with its own reference of the box and cull rules.
module prism_path_tb;

  logic         clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         run = 1'b1;
  logic         scan_en = 1'b0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [127:0] tri_data = '0;
  logic         tri_last = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [255:0] desc = '0;
  logic         bq_valid;
  logic         bq_ready = 1'b0;
  logic         bq_token;
  logic [95:0]  bq_box;
  logic [31:0]  bq_id;
  logic         cull_bypass = 1'b0;
  logic         ev_prism;
  logic         ev_offered;
  logic         ev_survivor;
  logic         err_tri_framing;
  logic         idle;

  always #5 clk = ~clk;

  dsc_prism_path dut (.*);

  // scenario
  localparam int GROUPS = 12;
  localparam int MAX_BEATS = 4000;

  logic [128:0] beats [MAX_BEATS];
  int           beat_count = 0;
  logic [255:0] descs [GROUPS];
  int           group_bypass [GROUPS];
  logic [95:0]  expect_box [GROUPS][int];
  int           expect_prisms = 0;
  int           expect_survivors = 0;
  int           expect_framing = 0;
  int           errors = 0;

  // current triangle under construction
  logic signed [15:0] vert [3][3];
  logic signed [15:0] disp [3];
  logic [7:0]   hmin [5][256];
  logic [7:0]   hmax [5][256];

  function automatic longint floor_div(longint value, longint divisor);
    longint q = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint ceil_div(longint value, longint divisor);
    return -floor_div(-value, divisor);
  endfunction

  function automatic longint clamp16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // box of one node, straight from the barycentric rule
  function automatic logic [95:0] node_box(int level, int index);
    int w [3][3];
    int ab [3], bc [3], ca [3], na [3], nb [3], nc [3];
    longint lo [3], hi [3];
    logic [95:0] box;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        w[i][j] = (i == j) ? 16 : 0;
    for (int k = 1; k <= level; k++) begin
      int digit = (index >> (2 * (level - k))) & 3;
      for (int j = 0; j < 3; j++) begin
        ab[j] = (w[0][j] + w[1][j]) / 2;
        bc[j] = (w[1][j] + w[2][j]) / 2;
        ca[j] = (w[2][j] + w[0][j]) / 2;
      end
      for (int j = 0; j < 3; j++) begin
        case (digit)
          0: begin na[j] = w[0][j]; nb[j] = ab[j]; nc[j] = ca[j]; end
          1: begin na[j] = ab[j]; nb[j] = w[1][j]; nc[j] = bc[j]; end
          2: begin na[j] = ca[j]; nb[j] = bc[j]; nc[j] = w[2][j]; end
          default: begin na[j] = bc[j]; nb[j] = ca[j]; nc[j] = ab[j]; end
        endcase
      end
      for (int j = 0; j < 3; j++) begin
        w[0][j] = na[j]; w[1][j] = nb[j]; w[2][j] = nc[j];
      end
    end
    for (int a = 0; a < 3; a++) begin
      longint p [3];
      longint vmin, vmax, h0, h1;
      for (int i = 0; i < 3; i++)
        p[i] = w[i][0] * longint'(vert[0][a]) + w[i][1] * longint'(vert[1][a]) + w[i][2] * longint'(vert[2][a]);
      vmin = p[0]; vmax = p[0];
      for (int i = 1; i < 3; i++) begin
        if (p[i] < vmin) vmin = p[i];
        if (p[i] > vmax) vmax = p[i];
      end
      h0 = longint'(hmin[level][index]) * longint'(disp[a]);
      h1 = longint'(hmax[level][index]) * longint'(disp[a]);
      lo[a] = clamp16(floor_div(16 * vmin + ((h0 < h1) ? h0 : h1), 256));
      hi[a] = clamp16(ceil_div(16 * vmax + ((h0 > h1) ? h0 : h1), 256));
      box[16*a +: 16] = lo[a][15:0];
      box[48 + 16*a +: 16] = hi[a][15:0];
    end
    return box;
  endfunction

  function automatic longint dir_value(logic [15:0] dir);
    return longint'($signed(dir[11:0])) * (longint'(1) << dir[15:12]);
  endfunction

  // frustum test, straight from the outward 10-bit rule
  function automatic bit survives(logic [95:0] box, logic [255:0] d);
    longint enter_max, exit_min;
    enter_max = longint'(d[207:192]) << 5;
    exit_min = longint'(d[223:208]) << 5;
    for (int a = 0; a < 3; a++) begin
      longint lo10, hi10, omin10, omax10, dlow, dhigh, de, dx, e, x;
      logic [15:0] imin, imax, me, mx;
      lo10 = floor_div(longint'($signed(box[16*a +: 16])), 64);
      hi10 = ceil_div(longint'($signed(box[48 + 16*a +: 16])), 64);
      omin10 = floor_div(longint'($signed(d[16*a +: 16])), 64);
      omax10 = ceil_div(longint'($signed(d[48 + 16*a +: 16])), 64);
      imin = d[96 + 16*a +: 16];
      imax = d[144 + 16*a +: 16];
      dlow = lo10 - omax10;
      dhigh = hi10 - omin10;
      if (dir_value(imin) >= 0) begin
        de = dlow; dx = dhigh;
      end else if (dir_value(imax) < 0) begin
        de = dhigh; dx = dlow;
      end else
        continue;
      me = (de >= 0) ? imin : imax;
      mx = (dx >= 0) ? imax : imin;
      e = de * dir_value(me);
      x = dx * dir_value(mx);
      if (e > enter_max) enter_max = e;
      if (x < exit_min) exit_min = x;
    end
    return enter_max <= exit_min;
  endfunction

  function automatic void walk(int group, logic [23:0] tag, int level, int index);
    logic [95:0] box = node_box(level, index);
    bit keep = (group_bypass[group] != 0) || survives(box, descs[group]);
    expect_prisms++;
    if (!keep)
      return;
    expect_survivors++;
    if (level == 4)
      expect_box[group][{tag, 8'(index)}] = box;
    else
      for (int c = 0; c < 4; c++)
        walk(group, tag, level + 1, 4 * index + c);
  endfunction

  function automatic void add_beat(logic last, logic [127:0] data);
    beats[beat_count] = {last, data};
    beat_count++;
  endfunction

  // kinds: 0 normal, 1 skip, 2 early tri_last, 3 missing tri_last
  function automatic void add_triangle(int group, logic [23:0] tag, bit last_of_group, int kind, int spread);
    logic [127:0] record [45];
    int cut;
    for (int i = 0; i < 3; i++)
      for (int a = 0; a < 3; a++)
        vert[i][a] = 16'($urandom_range(2 * spread) - spread);
    for (int a = 0; a < 3; a++)
      disp[a] = 16'($urandom_range(8000) - 4000);
    if ($urandom_range(9) == 0) begin
      vert[0][0] = 16'sh7ff0;
      vert[1][0] = 16'sh7f00;
      disp[0] = 16'sh7fff;
    end
    for (int l = 0; l <= 4; l++)
      for (int n = 0; n < (1 << (2 * l)); n++) begin
        hmin[l][n] = 8'($urandom_range(120));
        hmax[l][n] = 8'($urandom_range(255));
      end
    foreach (record[i])
      record[i] = '0;
    record[0][23:0] = tag;
    record[0][24] = last_of_group;
    record[0][25] = (kind == 1);
    record[0][39:32] = hmin[0][0];
    record[0][47:40] = hmax[0][0];
    for (int k = 0; k < 4; k++) begin
      record[0][48 + 8*k +: 8] = hmin[1][k];
      record[0][80 + 8*k +: 8] = hmax[1][k];
    end
    record[1] = {vert[2][1], vert[2][0], vert[1][2], vert[1][1], vert[1][0], vert[0][2], vert[0][1], vert[0][0]};
    record[2][63:0] = {disp[2], disp[1], disp[0], vert[2][2]};
    for (int l = 2; l <= 4; l++) begin
      int base = (l == 2) ? 3 : (l == 3) ? 5 : 13;
      for (int n = 0; n < (1 << (2 * l)); n++) begin
        record[base + n / 8][8 * (n % 8) +: 8] = hmin[l][n];
        record[base + n / 8][64 + 8 * (n % 8) +: 8] = hmax[l][n];
      end
    end
    cut = (kind == 2) ? $urandom_range(43) : 44;
    for (int i = 0; i <= cut; i++)
      add_beat((i == cut) && (kind != 3), record[i]);
    if (kind == 3) begin
      int extra = $urandom_range(3) + 1;
      for (int i = 0; i < extra; i++)
        add_beat(i == extra - 1, {$urandom, $urandom, $urandom, $urandom});
    end
    if (kind >= 2)
      expect_framing++;
    if (kind == 0 || kind == 3)
      walk(group, tag, 0, 0);
  endfunction

  function automatic logic [255:0] make_desc(int center, int size, int sign_mode);
    logic [255:0] d = '0;
    for (int a = 0; a < 3; a++) begin
      int o = center + $urandom_range(2 * size) - size;
      logic [11:0] m0, m1;
      logic [3:0] s0, s1;
      d[16*a +: 16] = 16'(o - $urandom_range(size));
      d[48 + 16*a +: 16] = 16'(o + $urandom_range(size));
      m0 = 12'($urandom_range(2000) + 1);
      m1 = 12'($urandom_range(2000) + 1);
      s0 = 4'($urandom_range(15));
      s1 = 4'($urandom_range(15));
      if (dir_value({s0, m0}) > dir_value({s1, m1})) begin
        {s0, m0, s1, m1} = {s1, m1, s0, m0};
      end
      case ((sign_mode >> (2 * a)) & 3)
        1: begin
          {s0, m0, s1, m1} = {s1, -m1, s0, -m0};
        end
        2: begin
          m0 = -m0;
        end
        default: ;
      endcase
      d[96 + 16*a +: 16] = {s0, m0};
      d[144 + 16*a +: 16] = {s1, m1};
    end
    d[207:192] = 16'($urandom_range(200));
    d[223:208] = 16'($urandom_range(1) ? $urandom_range(65535) : $urandom_range(4000));
    d[230:224] = 7'($urandom_range(63) + 1);
    return d;
  endfunction

  int bypass_run = 0;

  initial begin
    int tag = 1;
    if (!$value$plusargs("bypass=%d", bypass_run))
      bypass_run = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int triangles = $urandom_range(4) + 1;
      group_bypass[g] = bypass_run;
      descs[g] = make_desc($urandom_range(4000) - 2000, $urandom_range(3000) + 10, $urandom_range(63));
      if (g == 5) begin
        add_triangle(g, 24'(tag), 1'b1, 1, 1000);
        tag++;
        continue;
      end
      for (int t = 0; t < triangles; t++) begin
        int kind = 0;
        int roll = $urandom_range(19);
        if (roll == 0) kind = 1;
        if (roll == 1) kind = 2;
        if (roll == 2) kind = 3;
        add_triangle(g, 24'(tag), t == triangles - 1, kind, (g == 7) ? 30000 : 3000);
        tag++;
      end
    end
    $display("scenario: %0d beats, %0d prisms, %0d survivors, %0d framing errors",
             beat_count, expect_prisms, expect_survivors, expect_framing);
  end

  // reset and stall
  int stall_percent = 0;
  initial begin
    repeat (4) @(posedge clk);
    core_rst <= 1'b0;
  end

  always @(posedge clk)
    if (!core_rst)
      run <= ($urandom_range(99) >= stall_percent);

  // triangle driver
  int beat_sent = 0;
  always @(posedge clk) begin
    if (tri_valid && tri_ready)
      beat_sent <= beat_sent + 1;
  end

  always @(negedge clk) begin
    if (!(tri_valid && !tri_ready) || beat_sent >= beat_count) begin
      if (beat_sent < beat_count && $urandom_range(9) < 8) begin
        tri_valid = 1'b1;
        {tri_last, tri_data} = beats[beat_sent];
      end else
        tri_valid = 1'b0;
    end
  end

  // descriptor driver
  int desc_sent = 0;
  always @(posedge clk) begin
    if (desc_valid && desc_ready)
      desc_sent <= desc_sent + 1;
  end

  always @(negedge clk) begin
    desc_valid = (desc_sent < GROUPS) && ($urandom_range(3) == 0 || desc_valid);
    if (desc_sent < GROUPS)
      desc = descs[desc_sent];
  end

  // broadcast queue monitor
  int group_now = 0;
  int seen_in_group = 0;
  int bq_percent = 40;
  always @(negedge clk)
    bq_ready = ($urandom_range(99) < bq_percent);

  always @(negedge clk)
    cull_bypass = (bypass_run != 0);

  always @(posedge clk) begin
    if (bq_valid && bq_ready) begin
      if (group_now >= GROUPS) begin
        $error("output after the last group");
        errors++;
      end else if (bq_token) begin
        if (expect_box[group_now].num() != 0) begin
          $error("group %0d closed after %0d leaves with %0d missing", group_now, seen_in_group, expect_box[group_now].num());
          errors++;
        end
        group_now <= group_now + 1;
        seen_in_group <= 0;
      end else if (!expect_box[group_now].exists(bq_id)) begin
        $error("group %0d: unexpected leaf %h", group_now, bq_id);
        errors++;
      end else begin
        if (expect_box[group_now][bq_id] !== bq_box) begin
          $error("group %0d leaf %h: box %h, expected %h", group_now, bq_id, bq_box, expect_box[group_now][bq_id]);
          errors++;
        end
        expect_box[group_now].delete(bq_id);
        seen_in_group <= seen_in_group + 1;
      end
    end
  end

  // events and held inputs
  int prisms = 0;
  int offered = 0;
  int survivors = 0;
  int framing = 0;
  always @(posedge clk) begin
    prisms <= prisms + int'(ev_prism);
    offered <= offered + int'(ev_offered);
    survivors <= survivors + int'(ev_survivor);
    framing <= framing + int'(err_tri_framing);
    if (!core_rst && !dut.run_q && tri_ready) begin
      $error("tri_ready high while held");
      errors++;
    end
  end

  // first emission to first decision
  int first_item = -1;
  int first_decision = -1;
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (first_item < 0 && dut.u_walker.item_valid && dut.run_q)
      first_item <= cycle;
    if (first_decision < 0 && dut.u_culler.decide_valid && dut.run_q)
      first_decision <= cycle;
  end

  initial begin
    int limit;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("bq=%d", bq_percent))
      bq_percent = 40;
    limit = 400000;
    wait (!core_rst);
    while (group_now < GROUPS && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    if (group_now != GROUPS) begin
      $error("only %0d of %0d groups closed", group_now, GROUPS);
      errors++;
    end
    if (prisms != expect_prisms || survivors != expect_survivors || framing != expect_framing) begin
      $error("events: prisms %0d/%0d survivors %0d/%0d framing %0d/%0d",
             prisms, expect_prisms, survivors, expect_survivors, framing, expect_framing);
      errors++;
    end
    if (offered < prisms) begin
      $error("offered %0d below prisms %0d", offered, prisms);
      errors++;
    end
    if (!idle) begin
      $error("not idle at the end");
      errors++;
    end
    $display("prisms %0d offered %0d survivors %0d framing %0d cycles %0d emission-to-decision %0d",
             prisms, offered, survivors, framing, cycle, first_decision - first_item);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
