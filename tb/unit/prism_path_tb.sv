// Unit testbench of the triangle path, with its own reference of the box and cull rules.
module prism_path_tb;

  logic         clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         port_reset;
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
  logic         ev_refused;
  logic         err_tri_framing;
  logic         idle;

  always #5 clk = ~clk;

  assign port_reset = core_rst;

  dsc_prism_path dut (.*);

  // scenario
  localparam int MAX_GROUPS = 64;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_RAYS = 4096;
  localparam int RANDOM_GROUPS = 12;

  logic [128:0] beats [MAX_BEATS];
  int           beat_count = 0;
  int           group_total = 0;
  logic [255:0] descs [MAX_GROUPS];
  int           group_bypass [MAX_GROUPS];
  int           errors = 0;
  int           bypass_run = 0;

  // Directed groups set their own driver events, and the walker conditions
  // that they are built to reach are checked at the end.
  localparam int CONDITIONS = 9;
  localparam int EARLY_TOKEN = 1;
  localparam int OVERLAP = 2;
  localparam int CORE_STALL = 4;
  localparam int HELD_LEAF = 8;
  localparam int STALE_DESC = 16;
  localparam int SLOT_RELEASE = 32;
  localparam int RETIRED_SPARE = 64;
  localparam int ALL_CONTEXTS = 128;
  localparam int SPLIT_SIBLINGS = 256;

  int           desc_delay [MAX_GROUPS];
  int           stall_after [MAX_GROUPS] = '{default: -1};
  int           stall_length [MAX_GROUPS];
  int           hold_after [MAX_GROUPS] = '{default: -1};
  int           hold_length [MAX_GROUPS];
  int           needs [MAX_GROUPS];
  int           reached [MAX_GROUPS];
  string        condition_name [CONDITIONS] = '{
    "token with leaves of its group undecided",
    "start beside a live context of the previous group",
    "core stall while leaves were deferred and the token waited",
    "leaf held in the emitter by a full output queue",
    "start held only by the descriptor that the last token frees",
    "read pointer at a slot whose release is on its way",
    "pop of a node whose heights a retired context left behind",
    "every context live with a triangle of the group",
    "store word read again for the second sibling"
  };
  int           tag_group [int];

  // Expected leaves are keyed by {group, prism ID} in one associative array.
  // We avoid an unpacked array of associative arrays, because delete(key) on
  // one element of it clears the whole element in Verilator 5.046 when the
  // outer size is not a power of two.
  logic [95:0]  expect_box [longint];
  int           expect_left [MAX_GROUPS];
  int           expect_prisms = 0;
  int           expect_survivors = 0;
  int           expect_framing = 0;

  // current triangle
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
    if (level == 4) begin
      expect_box[{32'(group), tag, 8'(index)}] = box;
      expect_left[group]++;
    end else begin
      for (int c = 0; c < 4; c++)
        walk(group, tag, level + 1, 4 * index + c);
    end
  endfunction

  function automatic void note_tag(int group, logic [23:0] tag);
    if (tag_group.exists(int'(tag)) && tag_group[int'(tag)] != group) begin
      $error("tag %h walked in groups %0d and %0d", tag, tag_group[int'(tag)], group);
      errors++;
    end
    tag_group[int'(tag)] = group;
  endfunction

  function automatic void add_beat(logic last, logic [127:0] data);
    beats[beat_count] = {last, data};
    beat_count++;
  endfunction

  // geometry of the current triangle
  function automatic void random_geometry(int spread);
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
  endfunction

  function automatic void fixed_geometry(int x0, int y0, int z0, int x1, int y1, int z1,
                                         int x2, int y2, int z2, int dx, int dy, int dz,
                                         int low, int high);
    vert[0][0] = 16'(x0); vert[0][1] = 16'(y0); vert[0][2] = 16'(z0);
    vert[1][0] = 16'(x1); vert[1][1] = 16'(y1); vert[1][2] = 16'(z1);
    vert[2][0] = 16'(x2); vert[2][1] = 16'(y2); vert[2][2] = 16'(z2);
    disp[0] = 16'(dx); disp[1] = 16'(dy); disp[2] = 16'(dz);
    for (int l = 0; l <= 4; l++)
      for (int n = 0; n < (1 << (2 * l)); n++) begin
        hmin[l][n] = 8'(low);
        hmax[l][n] = 8'(high);
      end
  endfunction

  function automatic void decode_record(logic [127:0] record [45]);
    {vert[2][1], vert[2][0], vert[1][2], vert[1][1], vert[1][0], vert[0][2], vert[0][1], vert[0][0]} = record[1];
    {disp[2], disp[1], disp[0], vert[2][2]} = record[2][63:0];
    hmin[0][0] = record[0][39:32];
    hmax[0][0] = record[0][47:40];
    for (int k = 0; k < 4; k++) begin
      hmin[1][k] = record[0][48 + 8*k +: 8];
      hmax[1][k] = record[0][80 + 8*k +: 8];
    end
    for (int l = 2; l <= 4; l++) begin
      int base = (l == 2) ? 3 : (l == 3) ? 5 : 13;
      for (int n = 0; n < (1 << (2 * l)); n++) begin
        hmin[l][n] = record[base + n / 8][8 * (n % 8) +: 8];
        hmax[l][n] = record[base + n / 8][64 + 8 * (n % 8) +: 8];
      end
    end
  endfunction

  // kinds: 0 normal, 1 skip, 2 early tri_last, 3 missing tri_last
  function automatic void add_triangle(int group, logic [23:0] tag, bit last_of_group, int kind);
    logic [127:0] record [45];
    int cut;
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
    if (kind == 0 || kind == 3) begin
      note_tag(group, tag);
      walk(group, tag, 0, 0);
    end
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

  // one descriptor with the same origin box and direction range on every axis but x
  function automatic logic [255:0] axis_desc(int omin, int omax, logic [15:0] x_low, logic [15:0] x_high,
                                             int t_low, int t_high);
    logic [255:0] d = '0;
    for (int a = 0; a < 3; a++) begin
      d[16*a +: 16] = 16'(omin);
      d[48 + 16*a +: 16] = 16'(omax);
      d[96 + 16*a +: 16] = (a == 0) ? x_low : {4'd0, -12'sd1};
      d[144 + 16*a +: 16] = (a == 0) ? x_high : {4'd0, 12'sd1};
    end
    d[207:192] = 16'(t_low);
    d[223:208] = 16'(t_high);
    d[230:224] = 7'd64;
    return d;
  endfunction

  // Flat triangles: the vertices coincide and only x is displaced, by 64 units
  // per height step, so a node's 10-bit x bounds are its two heights, and
  // flat_desc keeps exactly the nodes whose low height is at most 128.
  function automatic void set_node(int level, int index, bit keep);
    if (keep) begin
      hmin[level][index] = 8'((7 * index + 3 * level) % 120);
      hmax[level][index] = 8'((7 * index + 3 * level) % 120 + 10 + level);
    end else begin
      hmin[level][index] = 8'(200 + index % 50);
      hmax[level][index] = 8'd255;
    end
  endfunction

  function automatic void flat_triangle(bit keep_all);
    for (int i = 0; i < 3; i++)
      for (int a = 0; a < 3; a++)
        vert[i][a] = 16'sd0;
    disp[0] = 16'sd16384;
    disp[1] = 16'sd0;
    disp[2] = 16'sd0;
    for (int l = 0; l <= 4; l++)
      for (int n = 0; n < (1 << (2 * l)); n++)
        set_node(l, n, keep_all);
  endfunction

  // keep a node and its ancestors
  function automatic void keep_path(int level, int index);
    for (int l = 0; l <= level; l++)
      set_node(l, index >> (2 * (level - l)), 1'b1);
  endfunction

  function automatic void keep_leaves(int parent, int first, int count);
    for (int k = first; k < first + count; k++)
      keep_path(4, 4 * parent + k);
  endfunction

  function automatic void random_scenario();
    int tag = 1;
    for (int g = 0; g < RANDOM_GROUPS; g++) begin
      int triangles;
      group_bypass[g] = bypass_run;
      descs[g] = make_desc($urandom_range(4000) - 2000, $urandom_range(3000) + 10, $urandom_range(63));
      if (g == 5) begin
        random_geometry(1000);
        add_triangle(g, 24'(tag), 1'b1, 1);
        tag++;
        continue;
      end
      triangles = $urandom_range(4) + 1;
      for (int t = 0; t < triangles; t++) begin
        int kind;
        int roll;
        kind = 0;
        roll = $urandom_range(19);
        if (roll == 0) kind = 1;
        if (roll == 1) kind = 2;
        if (roll == 2) kind = 3;
        random_geometry((g == 7) ? 30000 : 3000);
        add_triangle(g, 24'(tag), t == triangles - 1, kind);
        tag++;
      end
    end
    group_total = RANDOM_GROUPS;
  endfunction

  function automatic bit chosen(string only, string name);
    return (only == "") || (only == name);
  endfunction

  // Directed groups, all of them or the one case named by +directed=NAME.
  // Every axis but x straddles, so x and the t range alone decide, and the
  // edge cases can be placed exactly.
  function automatic void directed_scenario(string only);
    logic [15:0] plus_one = {4'd0, 12'sd1};
    logic [15:0] minus_one = {4'd0, -12'sd1};
    logic [255:0] flat_desc = axis_desc(0, 0, plus_one, plus_one, 0, 4);
    logic [255:0] cull_desc = axis_desc(0, 0, plus_one, plus_one, 100, 50);
    int g = 0;

    // A context freed with the other half of its last store word still kept.
    // The next triangle takes the same context and pops the same node first,
    // so it must read its own heights. This case goes first, because the
    // second triangle must land in the context of the first.
    if (chosen(only, "spare_retire")) begin
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      keep_path(1, 1);
      add_triangle(g, 24'h150, 1'b1, 0);
      g++;
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      keep_leaves(0, 0, 4);
      keep_leaves(2, 1, 2);
      add_triangle(g, 24'h151, 1'b1, 0);
      needs[g] = RETIRED_SPARE;
      g++;
    end

    // frustum edges and retire orders
    if (chosen(only, "culling")) begin
      // hi at 256k + 1 and lo at 256k - 1, both triangles walked in full
      descs[g] = axis_desc(-32768, 32767, minus_one, plus_one, 0, 65535);
      fixed_geometry(16, 32, 48, 1600, 320, -160, 480, 1920, 800, 1, 1, 1, 0, 1);
      add_triangle(g, 24'h10, 1'b0, 0);
      fixed_geometry(-160, 48, 16, 320, -1600, 480, 1920, 800, 32, -1, -1, -1, 0, 1);
      add_triangle(g, 24'h11, 1'b1, 0);
      g++;

      // a point exactly on the x exit bound and on t_max
      descs[g] = axis_desc(0, 0, plus_one, plus_one, 0, 1);
      fixed_geometry(2048, 0, 0, 2048, 0, 0, 2048, 0, 0, 0, 0, 0, 0, 0);
      add_triangle(g, 24'h20, 1'b1, 0);
      g++;

      // negative x: entry bound from hi, exactly on t_max at the root
      descs[g] = axis_desc(0, 0, minus_one, minus_one, 0, 1);
      fixed_geometry(-4096, 0, 0, -2048, 64, 0, -2048, 0, 64, 0, 0, 0, 0, 0);
      add_triangle(g, 24'h30, 1'b1, 0);
      g++;

      // narrow negative frustum with spread directions
      descs[g] = axis_desc(-100, 100, {4'd3, -12'sd700}, {4'd1, -12'sd90}, 0, 2000);
      fixed_geometry(-3000, -50, 20, -900, 40, -60, -2000, 10, 90, -40, 7, 3, 0, 200);
      add_triangle(g, 24'h40, 1'b1, 0);
      g++;

      // t_min above t_max culls everything, equal t bounds keep everything
      descs[g] = axis_desc(-32768, 32767, minus_one, plus_one, 100, 50);
      random_geometry(3000);
      add_triangle(g, 24'h50, 1'b1, 0);
      g++;
      descs[g] = axis_desc(-32768, 32767, minus_one, plus_one, 77, 77);
      fixed_geometry(100, 200, 300, 900, 250, 320, 120, 1100, 310, 5, -5, 5, 10, 20);
      add_triangle(g, 24'h51, 1'b1, 0);
      g++;

      // second triangle retires first: a long walk, then one culled at the root
      descs[g] = axis_desc(0, 0, plus_one, plus_one, 0, 65535);
      fixed_geometry(64, 0, 0, 1024, 64, 0, 512, 0, 64, 0, 0, 0, 0, 0);
      add_triangle(g, 24'h60, 1'b0, 0);
      fixed_geometry(-4096, 0, 0, -4000, 64, 0, -4050, 0, 64, 0, 0, 0, 0, 0);
      add_triangle(g, 24'h61, 1'b1, 0);
      g++;

      // first triangle retires first: one culled only at level 3, then a long walk
      descs[g] = axis_desc(0, 0, plus_one, plus_one, 0, 65535);
      fixed_geometry(-1024, 0, 0, 1024, 64, 0, -1024, 0, 64, 0, 0, 0, 0, 0);
      add_triangle(g, 24'h70, 1'b0, 0);
      fixed_geometry(64, 0, 0, 1024, 64, 0, 512, 0, 64, 0, 0, 0, 0, 0);
      add_triangle(g, 24'h71, 1'b1, 0);
      g++;
    end

    // Deferred leaves around a token. The last triangle of a group still has
    // leaves in the culler when the token may go, and the next group's
    // triangle is loaded behind it.
    if (chosen(only, "token_deferral")) begin
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      keep_leaves(1, 1, 3);
      add_triangle(g, 24'h100, 1'b0, 0);
      flat_triangle(1'b0);
      keep_leaves(2, 0, 1);
      keep_leaves(2, 3, 1);
      keep_leaves(50, 0, 4);
      add_triangle(g, 24'h101, 1'b1, 0);
      needs[g] = EARLY_TOKEN;
      g++;
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      keep_leaves(19, 1, 1);
      add_triangle(g, 24'h102, 1'b1, 0);
      needs[g] = EARLY_TOKEN | OVERLAP;
      g++;
      for (int k = 0; k < 2; k++) begin
        descs[g] = flat_desc;
        flat_triangle(1'b1);
        add_triangle(g, 24'(24'h103 + k), 1'b1, 0);
        needs[g] = EARLY_TOKEN | OVERLAP;
        g++;
      end
    end

    // Groups whose undecided nodes end as leaves alone: narrow paths with
    // every other prism culled, and triangles kept whole. The whole triangle
    // starts last in the first group and first in the second, where the last
    // one is culled at the root, so the third context and then the first
    // drains last. The first descriptor waits until the group's records are
    // loaded, so that its triangles start together.
    if (chosen(only, "leaf_only")) begin
      descs[g] = flat_desc;
      desc_delay[g] = 200;
      flat_triangle(1'b0);
      keep_leaves(4, 1, 1);
      add_triangle(g, 24'h110, 1'b0, 0);
      flat_triangle(1'b0);
      keep_leaves(32, 2, 2);
      add_triangle(g, 24'h111, 1'b0, 0);
      flat_triangle(1'b1);
      add_triangle(g, 24'h112, 1'b1, 0);
      needs[g] = EARLY_TOKEN | ALL_CONTEXTS;
      g++;
      descs[g] = flat_desc;
      flat_triangle(1'b1);
      add_triangle(g, 24'h113, 1'b0, 0);
      flat_triangle(1'b0);
      keep_leaves(62, 2, 1);
      add_triangle(g, 24'h114, 1'b0, 0);
      flat_triangle(1'b0);
      add_triangle(g, 24'h115, 1'b1, 0);
      needs[g] = EARLY_TOKEN | ALL_CONTEXTS;
      g++;
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      keep_leaves(45, 0, 4);
      add_triangle(g, 24'h116, 1'b1, 0);
      needs[g] = EARLY_TOKEN;
      g++;
    end

    // Deferrals that span a stall. Once leaves are deferred and the token
    // waits, the core run enable drops for a few cycles, or the broadcast
    // queue stops until the culler's output queue fills. The offsets sweep the
    // window from the first deferred leaf to the token.
    if (chosen(only, "stall_deferral")) begin
      for (int s = 0; s < 10; s++) begin
        descs[g] = flat_desc;
        flat_triangle(1'b0);
        keep_leaves(1, 0, 4);
        keep_leaves(30, 1, 2);
        keep_leaves(50, 0, 3);
        if (s >= 8)
          keep_leaves(61, 0, 4);
        add_triangle(g, 24'(24'h120 + s), 1'b1, 0);
        if (s < 8) begin
          stall_after[g] = s;
          stall_length[g] = 1 + (3 * s) % 7;
          needs[g] = EARLY_TOKEN | CORE_STALL;
        end else begin
          hold_after[g] = 3 * (s - 8);
          hold_length[g] = 30;
          needs[g] = EARLY_TOKEN | HELD_LEAF;
        end
        g++;
      end
    end

    // A group closed by a skip record right behind a group whose token is
    // still in the culler. The descriptor of the group after it comes late, and
    // its triangle must not start on the descriptor that the token will free.
    // The first descriptor waits until all three records are loaded.
    if (chosen(only, "stale_descriptor")) begin
      descs[g] = cull_desc;
      flat_triangle(1'b1);
      add_triangle(g, 24'h130, 1'b1, 0);
      desc_delay[g] = 200;
      g++;
      descs[g] = flat_desc;
      flat_triangle(1'b1);
      add_triangle(g, 24'h131, 1'b1, 1);
      g++;
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      keep_leaves(9, 0, 4);
      add_triangle(g, 24'h132, 1'b1, 0);
      desc_delay[g] = 40;
      needs[g] = STALE_DESC;
      g++;
    end

    // The read pointer comes round to a slot that is still walked, past four
    // dropped records, and waits there while the slot's release goes to the
    // loader.
    if (chosen(only, "slot_restart")) begin
      descs[g] = flat_desc;
      flat_triangle(1'b1);
      add_triangle(g, 24'h140, 1'b0, 0);
      for (int k = 0; k < 4; k++) begin
        flat_triangle(1'b0);
        add_triangle(g, 24'(24'h141 + k), 1'b0, 1);
      end
      flat_triangle(1'b0);
      keep_leaves(30, 3, 1);
      add_triangle(g, 24'h145, 1'b1, 0);
      needs[g] = SLOT_RELEASE;
      g++;
    end

    // Siblings expanded apart. Level-2 node 1 pops first and its children
    // reach queue 3 while level-2 nodes 4 and 5 wait, so the deeper pops come
    // between the two siblings and the second one reads their store word
    // again. The high heights of leaves 240 to 255, under culled parents, are
    // zero. The loader's two-entry queue ends up holding the record's last two
    // words, so a high half written over a store read lets the culled
    // level-3 node 22 through. This case goes last to keep those words there.
    if (chosen(only, "split_siblings")) begin
      descs[g] = flat_desc;
      flat_triangle(1'b0);
      for (int p = 4; p < 24; p++)
        if (p != 8 && p != 11 && p != 13 && p != 17 && p != 22)
          keep_leaves(p, p % 4, 1);
      for (int n = 240; n < 256; n++)
        hmax[4][n] = 8'd0;
      add_triangle(g, 24'h160, 1'b1, 0);
      needs[g] = SPLIT_SIBLINGS;
      g++;
    end

    if (g == 0) begin
      $error("no directed case named %s", only);
      errors++;
    end
    group_total = g;
    for (int i = 0; i < g; i++)
      group_bypass[i] = bypass_run;
  endfunction

  // case files written by the model: descriptors from the rays, expectations
  // from this bench's own reference, counts checked against the model's
  logic [128:0] case_rays [MAX_RAYS];
  logic [31:0]  case_meta [16];
  logic [111:0] case_expect [16384];

  function automatic logic [255:0] ray_desc(int first, int count);
    logic [255:0] d = '0;
    logic [15:0] low_dir [3];
    logic [15:0] high_dir [3];
    longint omin [3], omax [3];
    longint tmin, tmax;
    for (int r = first; r < first + count; r++) begin
      logic [127:0] ray = case_rays[r][127:0];
      for (int a = 0; a < 3; a++) begin
        longint origin = longint'($signed(ray[16*a +: 16]));
        logic [15:0] dir = ray[48 + 16*a +: 16];
        if (r == first || origin < omin[a]) omin[a] = origin;
        if (r == first || origin > omax[a]) omax[a] = origin;
        if (r == first || dir_value(dir) < dir_value(low_dir[a])) low_dir[a] = dir;
        if (r == first || dir_value(dir) > dir_value(high_dir[a])) high_dir[a] = dir;
      end
      if (r == first || longint'(ray[111:96]) < tmin) tmin = ray[111:96];
      if (r == first || longint'(ray[127:112]) > tmax) tmax = ray[127:112];
    end
    for (int a = 0; a < 3; a++) begin
      d[16*a +: 16] = omin[a][15:0];
      d[48 + 16*a +: 16] = omax[a][15:0];
      d[96 + 16*a +: 16] = low_dir[a];
      d[144 + 16*a +: 16] = high_dir[a];
    end
    d[207:192] = tmin[15:0];
    d[223:208] = tmax[15:0];
    d[230:224] = 7'(count);
    return d;
  endfunction

  function automatic void case_scenario(string dir);
    int ray_beats, group, first, length, discarding;
    logic [127:0] record [45];
    $readmemh({dir, "/meta.hex"}, case_meta);
    $readmemh({dir, "/rays.hex"}, case_rays);
    $readmemh({dir, "/tris.hex"}, beats);
    if ($isunknown(case_meta[0]) || $isunknown(case_meta[1])) begin
      $error("case %s: meta.hex not read", dir);
      errors++;
      return;
    end
    ray_beats = case_meta[0];
    beat_count = case_meta[1];

    // ray groups close on ray_last or at 64 rays
    first = 0;
    for (int r = 0; r < ray_beats; r++) begin
      if (case_rays[r][128] || r - first == 63) begin
        descs[group_total] = ray_desc(first, r - first + 1);
        group_bypass[group_total] = case_meta[9][0];
        group_total++;
        first = r + 1;
      end
    end

    // triangle records, framing as the loader sees it
    group = 0;
    length = 0;
    discarding = 0;
    for (int i = 0; i < beat_count; i++) begin
      logic last = beats[i][128];
      if (discarding != 0) begin
        discarding = !last;
        continue;
      end
      record[length] = beats[i][127:0];
      length++;
      if (length == 45 || last) begin
        if (length < 45 || !last)
          expect_framing++;
        if (length == 45 && !record[0][25] && group < group_total) begin
          decode_record(record);
          note_tag(group, record[0][23:0]);
          walk(group, record[0][23:0], 0, 0);
        end
        discarding = (length == 45) && !last;
        if (record[0][24])
          group++;
        length = 0;
      end
    end

    // the model's counts and candidates
    if (group_total != case_meta[3] || group != case_meta[3]) begin
      $error("case %s: %0d ray groups and %0d triangle groups, model has %0d", dir, group_total, group, case_meta[3]);
      errors++;
    end
    if (expect_prisms != case_meta[4] || expect_survivors != case_meta[5]) begin
      $error("case %s: reference prisms %0d survivors %0d, model %0d %0d", dir,
             expect_prisms, expect_survivors, case_meta[4], case_meta[5]);
      errors++;
    end
    $readmemh({dir, "/expect.hex"}, case_expect);
    for (int i = 0; i < case_meta[2]; i++)
      if (!expect_box.exists({32'(case_expect[i][111:96]), case_expect[i][95:64]})) begin
        $error("case %s: candidate %h of group %0d is not a surviving leaf", dir, case_expect[i][95:64], case_expect[i][111:96]);
        errors++;
      end
  endfunction

  string case_dir;
  string directed_case;

  initial begin
    if (!$value$plusargs("bypass=%d", bypass_run))
      bypass_run = 0;
    if ($value$plusargs("case=%s", case_dir))
      case_scenario(case_dir);
    else if ($value$plusargs("directed=%s", directed_case))
      directed_scenario(directed_case);
    else if ($test$plusargs("directed"))
      directed_scenario("");
    else
      random_scenario();
    $display("scenario: %0d groups, %0d beats, %0d prisms, %0d survivors, %0d leaves, %0d framing errors",
             group_total, beat_count, expect_prisms, expect_survivors, expect_box.num(), expect_framing);
  end

  // reset and stall
  int stall_percent = 0;
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_rst = 1'b0;
  end

  int stall_left = 0;
  int hold_left = 0;
  always @(posedge clk)
    if (!core_rst)
      run <= ($urandom_range(99) >= stall_percent) && (stall_left == 0);

  // triangle driver
  int beat_sent = 0;
  int tri_percent = 80;
  always @(posedge clk) begin
    if (tri_valid && tri_ready)
      beat_sent <= beat_sent + 1;
  end

  always @(negedge clk) begin
    if (!(tri_valid && !tri_ready) || beat_sent >= beat_count) begin
      if (beat_sent < beat_count && $urandom_range(99) < tri_percent) begin
        tri_valid = 1'b1;
        {tri_last, tri_data} = beats[beat_sent];
      end else
        tri_valid = 1'b0;
    end
  end

  // descriptor driver, each descriptor held desc_delay cycles once it could go
  int desc_sent = 0;
  int desc_waited = 0;
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_sent <= desc_sent + 1;
      desc_waited <= 0;
    end else if (desc_ready && desc_sent < group_total) begin
      desc_waited <= desc_waited + 1;
    end
  end

  always @(negedge clk) begin
    desc_valid = (desc_sent < group_total) && (desc_waited >= desc_delay[desc_sent])
                 && ($urandom_range(3) == 0 || desc_valid);
    if (desc_sent < group_total)
      desc = descs[desc_sent];
  end

  // broadcast queue monitor
  int group_now = 0;
  int seen_in_group = 0;
  int bq_percent = 40;
  int dump_file = 0;
  longint leaf_key;
  always @(negedge clk)
    bq_ready = ($urandom_range(99) < bq_percent) && (hold_left == 0);

  always @(negedge clk)
    cull_bypass = (bypass_run != 0);

  always @(posedge clk) begin
    if (bq_valid && bq_ready) begin
      leaf_key = {32'(group_now), bq_id};
      if (dump_file != 0) begin
        if (bq_token)
          $fdisplay(dump_file, "T %0d", group_now);
        else
          $fdisplay(dump_file, "L %0d %h %h", group_now, bq_id, bq_box);
      end
      if (group_now >= group_total) begin
        $error("output after the last group");
        errors++;
      end else if (bq_token) begin
        if (expect_left[group_now] != 0) begin
          $error("group %0d closed after %0d leaves with %0d missing", group_now, seen_in_group, expect_left[group_now]);
          errors++;
        end
        group_now <= group_now + 1;
        seen_in_group <= 0;
      end else if (!expect_box.exists(leaf_key)) begin
        $error("group %0d: unexpected leaf %h", group_now, bq_id);
        errors++;
      end else begin
        if (expect_box[leaf_key] !== bq_box) begin
          $error("group %0d leaf %h: box %h, expected %h", group_now, bq_id, bq_box, expect_box[leaf_key]);
          errors++;
        end
        expect_box.delete(leaf_key);
        expect_left[group_now]--;
        seen_in_group <= seen_in_group + 1;
      end
    end
  end

  // events and held inputs
  int prisms = 0;
  int offered = 0;
  int survivors = 0;
  int refused = 0;
  int framing = 0;
  always @(posedge clk) begin
    prisms <= prisms + int'(ev_prism);
    offered <= offered + int'(ev_offered);
    survivors <= survivors + int'(ev_survivor);
    refused <= refused + int'(ev_refused);
    framing <= framing + int'(err_tri_framing);
    if (!core_rst && !dut.run_q && tri_ready) begin
      $error("tri_ready high while held");
      errors++;
    end
  end

  // a refused cycle: a prism, not a token, offered and not taken while the core runs
  always @(posedge clk) begin
    if (!core_rst && ev_refused !== (dut.run_q && dut.prism_valid && !dut.prism_token && !dut.prism_ready)) begin
      $error("ev_refused %b with run %b, prism valid %b, token %b, ready %b", ev_refused, dut.run_q,
             dut.prism_valid, dut.prism_token, dut.prism_ready);
      errors++;
    end
  end

  // Order at the culler input. Every prism of a group must enter before the
  // group's token, and none of the next group.
  int culler_group = 0;
  always @(posedge clk) begin
    if (!core_rst && dut.run_q && dut.prism_valid && dut.prism_ready) begin
      if (dut.prism_token) begin
        culler_group <= culler_group + 1;
      end else if (!tag_group.exists(int'(dut.prism_id[31:8]))) begin
        $error("prism %h of no walked triangle entered the culler", dut.prism_id);
        errors++;
      end else if (tag_group[int'(dut.prism_id[31:8])] != culler_group) begin
        $error("prism %h of group %0d entered the culler after %0d tokens", dut.prism_id,
               tag_group[int'(dut.prism_id[31:8])], culler_group);
        errors++;
      end
    end
  end

  // Walker conditions of the directed groups, and their stall and hold events,
  // which count from the first cycle in which the group's leaves are deferred
  // while its token waits.
  int walker_group = 0;
  int context_group [dsc_pkg::CONTEXTS];
  int trigger_group = -1;
  int trigger_age = 0;
  bit [1:0] forced_low;
  bit leaves_pending;
  bit older_context;
  bit mixed_contexts;
  bit deferring;
  bit stall_start;
  bit hold_start;
  bit [dsc_pkg::CONTEXTS-1:0][3:0][63:0] popped_node;
  always @(posedge clk) begin
    stall_start = 1'b0;
    hold_start = 1'b0;
    leaves_pending = 1'b0;
    for (int c = 0; c < dsc_pkg::CONTEXTS; c++)
      if (dut.u_walker.ctx_valid[c] && dut.u_walker.ctx_leaves_in_flight[c] != 4'd0 && context_group[c] == walker_group)
        leaves_pending = 1'b1;
    deferring = dut.u_walker.closing && leaves_pending;

    // run reaches the core two edges after the stall is set
    forced_low <= {forced_low[0], stall_left > 0};

    if (!core_rst && walker_group < group_total) begin
      if (dut.run_q) begin

        // token ahead of undecided leaves
        if (dut.u_walker.token_now) begin
          if (leaves_pending)
            reached[walker_group] |= EARLY_TOKEN;
          walker_group <= walker_group + 1;
        end

        // start beside an older group
        if (dut.u_walker.start_done && !dut.u_walker.start_dropped) begin
          older_context = 1'b0;
          for (int c = 0; c < dsc_pkg::CONTEXTS; c++)
            if (dut.u_walker.ctx_valid[c] && c != int'(dut.u_walker.start_ctx) && context_group[c] < walker_group)
              older_context = 1'b1;
          if (older_context)
            reached[walker_group] |= OVERLAP;
          context_group[dut.u_walker.start_ctx] <= walker_group;
        end

        // all contexts in one group
        if (&dut.u_walker.ctx_valid) begin
          mixed_contexts = 1'b0;
          for (int c = 0; c < dsc_pkg::CONTEXTS; c++)
            if (context_group[c] != walker_group)
              mixed_contexts = 1'b1;
          if (!mixed_contexts)
            reached[walker_group] |= ALL_CONTEXTS;
        end

        // leaf held by back-pressure
        if (dut.u_walker.emit_valid && dut.u_walker.emit_level == 2'd3 && !dut.u_walker.advance)
          reached[walker_group] |= HELD_LEAF;

        // start held by a stale descriptor
        if (dut.u_walker.start_state == 3'd0 && dut.u_walker.loaded_padded[dut.u_walker.read_slot]
            && !dut.u_walker.closing && !(&dut.u_walker.ctx_valid)
            && dut.u_walker.desc_held[dut.u_walker.parity] && dut.u_walker.desc_stale[dut.u_walker.parity])
          reached[walker_group] |= STALE_DESC;

        // read pointer at a releasing slot
        if (dut.u_walker.start_state == 3'd0 && dut.u_walker.slot_release[dut.u_walker.read_slot]
            && dut.slot_loaded[dut.u_walker.read_slot])
          reached[walker_group] |= SLOT_RELEASE;

        // second read of a sibling pair's word
        if (dut.u_walker.start_done)
          popped_node[dut.u_walker.start_ctx] <= '0;
        if (dut.u_walker.pop_any && dut.u_walker.pop_level != 2'd0) begin
          if (!dut.u_walker.spare_hit
              && popped_node[dut.u_walker.pop_ctx][dut.u_walker.pop_level][dut.u_walker.pop_index ^ 6'd1])
            reached[walker_group] |= SPLIT_SIBLINGS;
          popped_node[dut.u_walker.pop_ctx][dut.u_walker.pop_level][dut.u_walker.pop_index] <= 1'b1;
        end

        // pop matching a retired spare
        if (dut.u_walker.pop_any && dut.u_walker.pop_level != 2'd0 && !dut.u_walker.spare_valid
            && dut.u_walker.spare_ctx == dut.u_walker.pop_ctx && dut.u_walker.spare_level == dut.u_walker.pop_level
            && dut.u_walker.spare_index == dut.u_walker.pop_index)
          reached[walker_group] |= RETIRED_SPARE;
      end else if (forced_low[1] && trigger_group == walker_group && deferring) begin
        reached[walker_group] |= CORE_STALL;
      end

      // stall and hold triggers
      if (trigger_group != walker_group && deferring && dut.run_q
          && (stall_after[walker_group] >= 0 || hold_after[walker_group] >= 0)) begin
        trigger_group <= walker_group;
        trigger_age <= 0;
      end else if (trigger_group == walker_group) begin
        trigger_age <= trigger_age + 1;
        stall_start = (trigger_age == stall_after[walker_group]);
        hold_start = (trigger_age == hold_after[walker_group]);
      end
    end

    if (stall_start)
      stall_left <= stall_length[walker_group];
    else if (stall_left > 0)
      stall_left <= stall_left - 1;
    if (hold_start)
      hold_left <= hold_length[walker_group];
    else if (hold_left > 0)
      hold_left <= hold_left - 1;
  end

  // first emission to first decision, and the prism rate
  int first_item = -1;
  int first_decision = -1;
  int cycle = 0;
  int prism_cycle [$];
  int walking = 0;
  int walking_prisms = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (first_item < 0 && dut.u_walker.item_valid && dut.run_q)
      first_item <= cycle;
    if (first_decision < 0 && dut.u_culler.decide_valid && dut.run_q)
      first_decision <= cycle;
    if (ev_prism)
      prism_cycle.push_back(cycle);
    if (dut.u_walker.ctx_valid != '0 && dut.run_q) begin
      walking <= walking + 1;
      walking_prisms <= walking_prisms + int'(ev_prism);
    end
  end

  initial begin
    int limit;
    string dump_name;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("bq=%d", bq_percent))
      bq_percent = 40;
    if (!$value$plusargs("tri=%d", tri_percent))
      tri_percent = 80;
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");
    limit = 2000000;
    wait (!core_rst);
    while (group_now < group_total && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    if (group_total == 0) begin
      $error("no groups in the scenario");
      errors++;
    end
    if (group_now != group_total) begin
      $error("only %0d of %0d groups closed", group_now, group_total);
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
    if (offered - prisms - refused < 0) begin
      $error("offered %0d below prisms %0d plus refused %0d", offered, prisms, refused);
      errors++;
    end
    if (!idle) begin
      $error("not idle at the end");
      errors++;
    end
    for (int g = 0; g < group_total; g++)
      for (int k = 0; k < CONDITIONS; k++)
        if ((needs[g] & (1 << k)) != 0 && (reached[g] & (1 << k)) == 0) begin
          $error("group %0d never reached: %s", g, condition_name[k]);
          errors++;
        end
    if (dump_file != 0) begin
      $fdisplay(dump_file, "C %0d %0d", prisms, survivors);
      $fclose(dump_file);
    end
    $display("prisms %0d offered %0d survivors %0d refused %0d framing %0d cycles %0d emission-to-decision %0d",
             prisms, offered, survivors, refused, framing, cycle, first_decision - first_item);
    if (prism_cycle.size() >= 10) begin
      int low;
      int high;
      low = prism_cycle.size() / 10;
      high = prism_cycle.size() - 1 - low;
      $display("prism rate: %0d prisms in %0d cycles between the 10%% and 90%% points, first to last %0d in %0d",
               high - low, prism_cycle[high] - prism_cycle[low],
               prism_cycle.size(), prism_cycle[prism_cycle.size() - 1] - prism_cycle[0] + 1);
    end
    $display("prism rate: %0d prisms in %0d cycles with a triangle in flight", walking_prisms, walking);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
