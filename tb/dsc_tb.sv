// Self-checking testbench of dsc_top, one test per run (+test=NAME)
module dsc_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] PRISMS = 12'h010;
  localparam logic [11:0] OFFERED_CYCLES = 12'h014;
  localparam logic [11:0] SURVIVORS = 12'h018;
  localparam logic [11:0] CANDIDATES = 12'h01C;
  localparam logic [11:0] DROPPED = 12'h020;
  localparam logic [11:0] STALL_CYCLES = 12'h024;
  localparam logic [11:0] ID = 12'h028;
  localparam logic [11:0] REFUSED_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
  localparam int COUNTERS = 7;

  // Reset lengths and latencies from the specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_EDGES = 1;
  localparam int RESET_TREE_CYCLES = 4;
  localparam int AXI_RESET_EDGES_AFTER_CORE = 2;
  localparam int STALL_EDGES = 4;

  // The core stays in reset for some cycles after rst_n rises, and a stall sampled then is not seen.
  localparam int RESET_RELEASE_CYCLES = 15;

  // ready patterns of the candidate receiver
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_PHASE = 4;
  localparam int READY_SWAP = 5;
  localparam int READY_FILL = 6;
  localparam int READY_FILL_SWAP = 7;

  // clock
  realtime period_ns;
  realtime period;
  logic clk;

  // ports
  logic         rst_n;
  logic         axi_phase;
  logic         ray_valid;
  logic         ray_ready;
  logic [127:0] ray_data;
  logic         ray_last;
  logic         tri_valid;
  logic         tri_ready;
  logic [127:0] tri_data;
  logic         tri_last;
  logic         cand_valid;
  logic         cand_ready;
  logic [31:0]  cand_id;
  logic [63:0]  cand_mask;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // Random start values on the bench-driven ports before the first reset
  logic         start_ray_valid;
  logic [128:0] start_ray;
  logic         start_tri_valid;
  logic [128:0] start_tri;
  logic         start_cand_ready;
  logic [4:0]   start_axi;
  bit           random_start;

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

  // bench agents
  logic         source_ray_valid;
  logic [127:0] source_ray_data;
  logic         source_ray_last;
  logic         source_tri_valid;
  logic [127:0] source_tri_data;
  logic         source_tri_last;
  logic         receiver_ready;
  logic         master_awvalid;
  logic [11:0]  master_awaddr;
  logic         master_wvalid;
  logic [31:0]  master_wdata;
  logic [3:0]   master_wstrb;
  logic         master_bready;
  logic         master_arvalid;
  logic [11:0]  master_araddr;
  logic         master_rready;

  dsc_tb_source u_rays (
    .clk(clk),
    .axi_phase(axi_phase),
    .valid(source_ray_valid),
    .ready(ray_ready),
    .data(source_ray_data),
    .last(source_ray_last)
  );

  dsc_tb_source u_tris (
    .clk(clk),
    .axi_phase(axi_phase),
    .valid(source_tri_valid),
    .ready(tri_ready),
    .data(source_tri_data),
    .last(source_tri_last)
  );

  dsc_tb_candidates u_cands (
    .clk(clk),
    .axi_phase(axi_phase),
    .cand_valid(cand_valid),
    .cand_ready(receiver_ready),
    .cand_id(cand_id),
    .cand_mask(cand_mask)
  );

  dsc_tb_axi u_axi (
    .clk(clk),
    .axi_phase(axi_phase),
    .aresetn(s_axi_aresetn),
    .awvalid(master_awvalid),
    .awready(s_axi_awready),
    .awaddr(master_awaddr),
    .wvalid(master_wvalid),
    .wready(s_axi_wready),
    .wdata(master_wdata),
    .wstrb(master_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(master_bready),
    .bresp(s_axi_bresp),
    .arvalid(master_arvalid),
    .arready(s_axi_arready),
    .araddr(master_araddr),
    .rvalid(s_axi_rvalid),
    .rready(master_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  always_comb begin
    ray_valid = random_start ? start_ray_valid : source_ray_valid;
    {ray_last, ray_data} = random_start ? start_ray : {source_ray_last, source_ray_data};
    tri_valid = random_start ? start_tri_valid : source_tri_valid;
    {tri_last, tri_data} = random_start ? start_tri : {source_tri_last, source_tri_data};
    cand_ready = random_start ? start_cand_ready : receiver_ready;
    s_axi_awvalid = random_start ? start_axi[0] : master_awvalid;
    s_axi_wvalid = random_start ? start_axi[1] : master_wvalid;
    s_axi_bready = random_start ? start_axi[2] : master_bready;
    s_axi_arvalid = random_start ? start_axi[3] : master_arvalid;
    s_axi_rready = random_start ? start_axi[4] : master_rready;
    s_axi_awaddr = master_awaddr;
    s_axi_wdata = master_wdata;
    s_axi_wstrb = master_wstrb;
    s_axi_araddr = master_araddr;
  end

  // run state
  int core_reset_cycles;
  int axi_reset_edges;
  string test;
  string case_name;
  int seed;
  int errors;
  int cycle;
  logic [31:0] random_state;
  logic [31:0] meta [0:15];
  realtime control_delay;
  realtime drive_delay;
  int watchdog_cycles;

  // port monitor state
  bit monitor_on;
  bit idle_watch;
  logic [95:0] idle_value;
  logic [31:0] ready_history;
  logic [31:0] rst_history;
  int axi_edges_since_reset;
  int release_cycle;
  int cand_ready_low_samples;
  int progress_cycle;
  int last_progress_count;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] %s: %s", $realtime, test, message);
    $error("%s: %s", test, message);
  endfunction

  // clock from +period_ns
  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period = period_ns * 1ns;
    #(period / 2.0);
    if ($realtime == 0) begin
      $display("BENCH FAIL: the time precision is too coarse for a %0.3f ns clock, so a 1ns/1ps timescale is needed", period_ns);
      $fatal(1, "time precision too coarse");
    end
    clk = 1'b1;
    forever begin
      #(period / 2.0);
      clk = !clk;
    end
  end

  // Port checks, sampled in the low half of each cycle, where every input is stable
  always @(negedge clk) begin
    ready_history = {ready_history[30:0], cand_ready === 1'b1};
    rst_history = {rst_history[30:0], rst_n === 1'b1};
    if (monitor_on) begin
      if ($isunknown({axi_phase, ray_ready, tri_ready, cand_valid})) begin
        fail($sformatf("unknown control output: axi_phase %b ray_ready %b tri_ready %b cand_valid %b", axi_phase, ray_ready, tri_ready, cand_valid));
      end

      // no transfer into held registers
      if (!ready_history[STALL_EDGES] && rst_history[STALL_EDGES + RESET_RELEASE_CYCLES:0] == '1) begin
        if (ray_ready === 1'b1) begin
          fail($sformatf("ray_ready high 4 cycles after cand_ready was sampled low (cycle %0d, %0d cycles after the last reset)", cycle, cycle - release_cycle));
        end
        if (tri_ready === 1'b1) begin
          fail($sformatf("tri_ready high 4 cycles after cand_ready was sampled low (cycle %0d, %0d cycles after the last reset)", cycle, cycle - release_cycle));
        end
      end

      // quiet ports while the core is in reset
      if (rst_history[RESET_TREE_CYCLES:RESET_TREE_CYCLES - 2] == '0) begin
        if (ray_ready !== 1'b0 || tri_ready !== 1'b0 || cand_valid !== 1'b0) begin
          fail($sformatf("port active in core reset: ray_ready %b tri_ready %b cand_valid %b", ray_ready, tri_ready, cand_valid));
        end
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail($sformatf("register interface active in core reset: aw %b w %b ar %b b %b r %b", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
      if (rst_history[0] && axi_phase === 1'b1 && axi_edges_since_reset < AXI_RESET_EDGES_AFTER_CORE) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail($sformatf("register interface active at axi_clk edge %0d after core reset", axi_edges_since_reset + 1));
        end
      end

      // nothing moves while idle
      if (idle_watch) begin
        if (cand_valid !== 1'b0 || {cand_id, cand_mask} !== idle_value) begin
          fail($sformatf("candidate port moved while idle: valid %b id %h mask %h", cand_valid, cand_id, cand_mask));
        end
      end
    end
    if (!rst_history[0]) begin
      axi_edges_since_reset = 0;
      release_cycle = cycle + 1;
    end else if (axi_phase === 1'b1) begin
      axi_edges_since_reset++;
    end
    if (!ready_history[0]) begin
      cand_ready_low_samples++;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // watchdog
  initial begin
    watchdog_cycles = 400000;
    #(1ns);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // control steps happen just after a clk edge, before the agents drive
  task automatic tick(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #(control_delay);
  endtask

  task automatic tick_until_axi_edge();
    bit phase;
    do begin
      @(negedge clk);
      phase = axi_phase === 1'b1;
      @(posedge clk);
    end while (!phase);
    #(control_delay);
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) begin
      meta[i] = 32'hffff_ffff;
    end
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[10] !== 32'h0 || meta[15] !== 32'h0 || meta[0] == 0 || meta[1] == 0 || meta[3] == 0) begin
      fail($sformatf("case %s: meta.hex missing or malformed", name));
      finish();
    end
    u_rays.load({folder, "rays.hex"}, meta[0]);
    u_tris.load({folder, "tris.hex"}, meta[1]);
    u_cands.load({folder, "expect.hex"}, meta[2], meta[3]);
    if ($isunknown(u_rays.beats[meta[0] - 1]) || $isunknown(u_tris.beats[meta[1] - 1])) begin
      fail($sformatf("case %s: rays.hex or tris.hex shorter than meta.hex says", name));
      finish();
    end
    watchdog_cycles = cycle + 40000 + 20 * (meta[0] + meta[1]) + 3 * meta[4] + 40 * meta[2];
    $display("case %s: %0d ray beats, %0d triangle beats, %0d candidates in %0d groups", name, meta[0], meta[1], meta[2], meta[3]);
  endtask

  task automatic start_traffic();
    u_rays.restart(meta[0]);
    u_tris.restart(meta[1]);
    u_cands.restart();
    u_cands.checking = 1'b1;
  endtask

  // Wait until every candidate is out and the inputs are taken, then for stray ones
  task automatic drain(input string label);
    int last_count;
    int quiet;
    last_count = -1;
    quiet = 0;
    while (!(u_cands.complete() && u_rays.done() && u_tris.done())) begin
      tick(1);
      if (u_cands.received + u_rays.accepted + u_tris.accepted != last_count) begin
        last_count = u_cands.received + u_rays.accepted + u_tris.accepted;
        quiet = 0;
      end else if (u_cands.cand_ready === 1'b1) begin
        quiet++;
      end
      if (quiet > 20000) begin
        fail($sformatf("%s: no progress for 20000 cycles, %0d candidates missing, rays %0d/%0d, triangle beats %0d/%0d", label, u_cands.missing(), u_rays.accepted, meta[0], u_tris.accepted, meta[1]));
        finish();
      end
    end
    tick(300);
    u_cands.final_check(label);
  endtask

  // registers
  function automatic logic [11:0] counter_address(input int k);
    return (k < 6) ? PRISMS + 12'(4 * k) : REFUSED_CYCLES;
  endfunction

  task automatic read_counters(output logic [31:0] value [0:COUNTERS-1]);
    for (int k = 0; k < COUNTERS; k++) begin
      u_axi.read_ok(counter_address(k), value[k]);
    end
  endtask

  // OFFERED_CYCLES is PRISMS plus REFUSED_CYCLES plus the cycles in which the walker withholds work,
  // modulo 2^32. We take the withheld part modulo 2^32 and bound it by the cycles run so far, which
  // stays true across a wrap of any of the three counters. Read them while they are frozen.
  function automatic void check_relation(input string label, input logic [31:0] prisms, input logic [31:0] offered,
                                         input logic [31:0] refused);
    logic [31:0] withheld;
    withheld = offered - prisms - refused;
    if ($isunknown({prisms, offered, refused}) || withheld > 32'(cycle)) begin
      fail($sformatf("%s: OFFERED_CYCLES %0d less PRISMS %0d and REFUSED_CYCLES %0d leaves %0d withheld cycles after %0d cycles",
                     label, offered, prisms, refused, withheld, cycle));
    end
  endfunction

  task automatic check_case_counters(input string label);
    logic [31:0] value [0:COUNTERS-1];
    read_counters(value);
    if (value[0] !== meta[4]) fail($sformatf("%s: PRISMS %0d, expected %0d", label, value[0], meta[4]));
    if (value[2] !== meta[5]) fail($sformatf("%s: SURVIVORS %0d, expected %0d", label, value[2], meta[5]));
    if (value[3] !== meta[6]) fail($sformatf("%s: CANDIDATES %0d, expected %0d", label, value[3], meta[6]));
    if (value[4] !== meta[7]) fail($sformatf("%s: DROPPED %0d, expected %0d", label, value[4], meta[7]));
    check_relation(label, value[0], value[1], value[6]);
    $display("%s counters: PRISMS %0d OFFERED_CYCLES %0d SURVIVORS %0d CANDIDATES %0d DROPPED %0d STALL_CYCLES %0d REFUSED_CYCLES %0d",
             label, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
  endtask

  task automatic check_error(input string label);
    u_axi.read_expect(ERROR, meta[8], {label, ": ERROR"});
  endtask

  task automatic set_ctrl();
    u_axi.write_ok(CTRL, meta[9], 4'hf);
    u_axi.read_expect(CTRL, meta[9] & 32'h1, "CTRL after write");
  endtask

  // reset
  task automatic core_reset(input int cycles, input bit with_axi);
    u_cands.checking = 1'b0;
    rst_n = 1'b0;
    if (with_axi) begin
      s_axi_aresetn = 1'b0;
    end
    tick(cycles);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    u_axi.forget();
    u_cands.forget_held();
  endtask

  task automatic axi_reset(input int edges);
    tick_until_axi_edge();
    s_axi_aresetn = 1'b0;
    for (int k = 0; k < edges; k++) begin
      tick_until_axi_edge();
    end
    s_axi_aresetn = 1'b1;
    u_axi.forget();
  endtask

  task automatic finish();
    errors += u_cands.errors + u_axi.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failed checks", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  logic [11:0] unmapped [0:4] = '{12'h030, 12'h07C, 12'h100, 12'h800, 12'hFFC};

  // first reset and checks on
  task automatic power_on();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tick(core_reset_cycles);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tick(RESET_TREE_CYCLES);
    monitor_on = 1'b1;
    u_axi.checking = 1'b1;
  endtask

  function automatic string case_for(input string fallback);
    string name;
    name = fallback;
    void'($value$plusargs("case=%s", name));
    return name;
  endfunction

  // short and long ray and triangle gaps
  task automatic set_gaps(input int percent, input int max_gap);
    u_rays.gap_percent = percent;
    u_rays.gap_max = max_gap;
    u_tris.gap_percent = percent;
    u_tris.gap_max = max_gap;
  endtask

  task automatic run_case(input string name, input int ready_mode, input string label);
    load_case(name);
    set_ctrl();
    u_cands.mode = ready_mode;
    start_traffic();
    drain(label);
    u_cands.mode = READY_HIGH;
    tick(STALL_EDGES + 4);
    check_case_counters(label);
    check_error(label);
  endtask

  // A further case on the same block, its counters cleared first
  task automatic run_next_case(input string name, input int ready_mode, input string label);
    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
    run_case(name, ready_mode, label);
  endtask

  task automatic run_basic();
    logic [31:0] value;
    power_on();

    // reset values
    u_axi.read_expect(ID, ID_VALUE, "ID");
    u_axi.read_expect(CTRL, 32'h0, "CTRL after reset");
    u_axi.read_expect(ERROR, 32'h0, "ERROR after reset");
    u_axi.read_expect(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    u_axi.read_expect(STATUS, 32'h1, "STATUS after reset");
    for (int k = 0; k < COUNTERS; k++) begin
      u_axi.read_expect(counter_address(k), 32'h0, $sformatf("counter %0d after reset", k));
    end

    // CTRL and its byte strobes
    u_axi.write_ok(CTRL, 32'hffff_ffff, 4'b0000);
    u_axi.read_expect(CTRL, 32'h0, "CTRL after a write without strobes");
    u_axi.write_ok(CTRL, 32'hffff_ffff, 4'b1110);
    u_axi.read_expect(CTRL, 32'h0, "CTRL after a write to bytes 3 to 1");
    u_axi.write_ok(CTRL, 32'hffff_ffff, 4'b0001);
    u_axi.read_expect(CTRL, 32'h1, "CTRL after a write to byte 0");
    u_axi.write_ok(CTRL, 32'h0, 4'b1110);
    u_axi.read_expect(CTRL, 32'h1, "CTRL after clearing bytes 3 to 1");
    u_axi.write_ok(CTRL, 32'hffff_fffe, 4'b1111);
    u_axi.read_expect(CTRL, 32'h0, "CTRL after clearing bit 0");

    // unmapped and read-only offsets
    foreach (unmapped[i]) begin
      u_axi.read_expect(unmapped[i], 32'h0, "unmapped offset");
      u_axi.write_ok(unmapped[i], 32'hffff_ffff, 4'b1111);
      u_axi.read_expect(unmapped[i], 32'h0, "unmapped offset after a write");
    end
    u_axi.write_ok(ID, 32'h0, 4'b1111);
    u_axi.write_ok(STATUS, 32'hffff_ffff, 4'b1111);
    u_axi.write_ok(PRISMS, 32'hffff_ffff, 4'b1111);
    u_axi.write_ok(STALL_CYCLES, 32'hffff_ffff, 4'b1111);
    u_axi.write_ok(REFUSED_CYCLES, 32'hffff_ffff, 4'b1111);
    u_axi.read_expect(ID, ID_VALUE, "ID after a write");
    u_axi.read_expect(PRISMS, 32'h0, "PRISMS after a write");
    u_axi.read_expect(STALL_CYCLES, 32'h0, "STALL_CYCLES after a write");
    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES after a write");
    u_axi.read_expect(CTRL, 32'h0, "CTRL after writes elsewhere");
    u_axi.read_expect(ERROR, 32'h0, "ERROR after writes elsewhere");

    set_gaps(20, 3);
    run_case(case_for("basic"), READY_RANDOM, "basic");
    u_axi.read_expect(STATUS, 32'h1, "STATUS after the case");
  endtask

  task automatic run_workload();
    logic [31:0] offered;
    logic [31:0] prisms;
    logic [31:0] value [0:COUNTERS-1];
    int start_cycle;
    realtime start_time;
    power_on();
    load_case(case_for("workload"));
    set_ctrl();
    set_gaps(5, 2);
    u_cands.mode = READY_HIGH;
    start_traffic();

    // steady window between 10% and 85% of the candidates
    while (u_cands.received < meta[2] / 10) begin
      tick(1);
    end
    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
    start_cycle = cycle;
    start_time = $realtime;
    while (u_cands.received < meta[2] * 85 / 100) begin
      tick(1);
    end
    u_axi.read_ok(OFFERED_CYCLES, offered);
    u_axi.read_ok(PRISMS, prisms);
    $display("workload window: %0d cycles, PRISMS %0d, OFFERED_CYCLES %0d", cycle - start_cycle, prisms, offered);
    if (prisms == 0 || $isunknown({prisms, offered})) begin
      fail("no prisms counted in the steady window");
    end else begin
      // prism interval: cycles offered or held back by the walker, per prism taken
      $display("FIGURE prism_interval_cycles %0.3f", real'(offered) / real'(prisms));
    end
    $display("FIGURE workload_window_start_ns %0.1f", start_time / 1ns);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime / 1ns);

    drain("workload");
    check_error("workload");
    $display("FIGURE cycles %0d", cycle);

    // counters from the window start to the end of the case, read while idle
    read_counters(value);
    check_relation("workload", value[0], value[1], value[6]);
    $display("workload from the window start: PRISMS %0d OFFERED_CYCLES %0d REFUSED_CYCLES %0d, %0.4f refused cycles per accepted prism",
             value[0], value[1], value[6], real'(value[6]) / real'(value[0]));
    if (value[6] == 0 || $isunknown(value[6])) begin
      fail($sformatf("REFUSED_CYCLES %0d over the workload, where the queues fill", value[6]));
    end

    // Rays whose hits turn on single t_min bits, after the measured window
    run_next_case("tmin", READY_RANDOM, "t_min decisions");
  endtask

  task automatic run_survivors();
    int first;
    int last;
    power_on();
    load_case(case_for("survivors"));
    if (meta[9][0] !== 1'b1) begin
      fail("the survivors case must set cull_bypass");
    end
    set_ctrl();
    set_gaps(0, 0);
    u_cands.mode = READY_HIGH;
    start_traffic();
    drain("survivors");
    check_case_counters("survivors");
    check_error("survivors");

    // interval over the middle 80% of the candidates
    first = meta[2] / 10;
    last = meta[2] - 1 - meta[2] / 10;
    if (last - first < 8) begin
      fail("too few candidates for the survivor interval");
    end else begin
      $display("FIGURE survivor_interval_cycles %0.3f",
               real'(u_cands.arrival_cycle[last] - u_cands.arrival_cycle[first]) / real'(last - first));
    end
  endtask

  task automatic run_idle();
    logic [31:0] value;
    realtime start_time;
    int low_start;
    bit stall;
    stall = $test$plusargs("idle_stall");
    power_on();
    u_cands.mode = READY_HIGH;
    tick(20);
    idle_value = {cand_id, cand_mask};
    idle_watch = 1'b1;
    start_time = $realtime;
    low_start = cand_ready_low_samples;
    for (int round = 0; round < 8; round++) begin
      u_axi.read_expect(STATUS, 32'h1, "STATUS while idle");
      for (int k = 0; k < 5; k++) begin
        u_axi.read_expect(PRISMS + 12'(4 * k), 32'h0, $sformatf("counter %0d while idle", k));
      end
      u_axi.read_expect(STALL_CYCLES, cand_ready_low_samples - low_start, "counter 5 while idle");
      u_axi.read_expect(ERROR, 32'h0, "ERROR while idle");
      u_axi.read_expect(ID, ID_VALUE, "ID while idle");

      // With +idle_stall, cand_ready is low for the first half of each gap between the reads.
      if (stall) begin
        u_cands.mode = READY_LOW;
        tick(100);
        u_cands.mode = READY_HIGH;
        tick(100);
      end else begin
        tick(200);
      end
    end
    idle_watch = 1'b0;
    $display("FIGURE idle_window_start_ns %0.1f", start_time / 1ns);
    $display("FIGURE idle_window_end_ns %0.1f", $realtime / 1ns);

    // read after the window, to keep its activity as it was
    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "counter 6 while idle");
  endtask

  task automatic run_stall_toggle();
    int stall_start;
    power_on();
    load_case(case_for("stall"));
    set_ctrl();
    set_gaps(0, 0);

    // toggling every cycle through several group swaps
    u_cands.mode = READY_TOGGLE;
    start_traffic();
    while (u_cands.received < meta[2] * 3 / 10) begin
      tick(1);
    end

    // long stall with both inputs offered
    u_cands.mode = READY_LOW;
    stall_start = u_rays.accepted + u_tris.accepted;
    tick(8);
    stall_start = u_rays.accepted + u_tris.accepted;
    tick(400);
    if (u_rays.accepted + u_tris.accepted != stall_start) begin
      fail($sformatf("%0d input transfers during a long stall", u_rays.accepted + u_tris.accepted - stall_start));
    end

    // short random stalls, another long one, then random to the end
    u_cands.mode = READY_RANDOM;
    u_cands.random_percent = 50;
    while (u_cands.received < meta[2] * 6 / 10) begin
      tick(1);
    end
    u_cands.mode = READY_LOW;
    tick(650);
    u_cands.mode = READY_RANDOM;
    u_cands.random_percent = 70;
    drain("stall_toggle");
    check_case_counters("stall_toggle");
    check_error("stall_toggle");
  endtask

  task automatic run_stall_phase();
    power_on();
    load_case(case_for("stall"));
    set_ctrl();
    set_gaps(10, 2);
    u_cands.mode = READY_PHASE;
    start_traffic();
    drain("stall_phase");
    $display("stall_phase: %0d stalls over %0d candidates", u_cands.phase_stalls, u_cands.received);
    if (u_cands.phase_stalls < 32) begin
      fail($sformatf("only %0d phased stalls, fewer than two per offset", u_cands.phase_stalls));
    end
    check_case_counters("stall_phase");
    check_error("stall_phase");

    // stalls between the last candidate of one group and the first of the next, around the bank swap
    set_gaps(0, 0);
    run_next_case(case_for("groups"), READY_SWAP, "stalls at group swaps");
    run_next_case(case_for("stall"), READY_SWAP, "stalls at stall case swaps");
    $display("stall_phase: %0d stalls at group swaps", u_cands.swap_stalls);
    if (u_cands.swap_stalls < 8) begin
      fail($sformatf("only %0d stalls at group swaps", u_cands.swap_stalls));
    end

    // Two candidates in flight when the pipeline holds, then released one cycle at a time
    run_next_case(case_for("survivors"), READY_FILL, "single-cycle releases");
    $display("stall_phase: %0d stalls released one cycle at a time, %0d and %0d took two candidates on axi_phase 0 and 1",
             u_cands.fill_stalls, u_cands.fill_doubles[0], u_cands.fill_doubles[1]);
    if (u_cands.fill_doubles[0] < 8 || u_cands.fill_doubles[1] < 8) begin
      fail("too few releases took two candidates from the held output");
    end

    // the same near the end of each group, up to 5 candidates before its last
    run_next_case(case_for("swaps"), READY_FILL_SWAP, "single-cycle releases at group swaps");
    $display("stall_phase: %0d stalls released one cycle at a time near group swaps", u_cands.fill_swaps);
    if (u_cands.fill_swaps < 24) begin
      fail($sformatf("only %0d released stalls near group swaps", u_cands.fill_swaps));
    end
  endtask

  // Reset the core in mid-traffic with the inputs offered and an AXI write held through it
  task automatic core_reset_in_traffic(input int round);
    logic [1:0] response;
    bit aborted;
    bit held_write_done;
    int low_samples;
    logic [31:0] value;

    while (u_cands.received < (round + 1) * meta[2] / 5) begin
      tick(1);
    end
    tick(next_random() % 16);
    $display("core reset %0d at cycle %0d", round, cycle);

    u_cands.checking = 1'b0;
    u_cands.mode = READY_HIGH;
    rst_n = 1'b0;
    low_samples = 0;
    held_write_done = 1'b0;
    fork
      begin
        // raise the held write once the divider has stopped
        while (low_samples < 2 && !held_write_done) begin
          @(negedge clk);
          low_samples = axi_phase === 1'b0 ? low_samples + 1 : 0;
        end
        @(posedge clk);
        #(drive_delay);
        u_axi.write(CTRL, meta[9], 4'b1111, response, aborted);
        if (response !== 2'b00) begin
          fail($sformatf("write held through the core reset: response %b", response));
        end
      end
      begin
        tick(core_reset_cycles);
        rst_n = 1'b1;
        u_axi.forget();
        u_cands.forget_held();

        // every input offered in the first cycle after the reset
        u_rays.restart(meta[0]);
        u_tris.restart(meta[1]);
        u_cands.restart();
        u_cands.checking = 1'b1;
      end
    join
    u_axi.read_expect(CTRL, meta[9] & 32'h1, "CTRL after the write held through the core reset");
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    power_on();
    load_case(case_for("reset"));
    set_ctrl();
    set_gaps(10, 3);
    u_cands.mode = READY_RANDOM;
    u_cands.random_percent = 80;
    start_traffic();
    for (int round = 0; round < 2; round++) begin
      core_reset_in_traffic(round);
      u_cands.mode = READY_RANDOM;
    end
    drain("reset_core");
    check_case_counters("reset_core");
    check_error("reset_core");
    u_axi.read_ok(REFUSED_CYCLES, value);
    if (value == 0 || $isunknown(value)) begin
      fail($sformatf("REFUSED_CYCLES %0d before the core reset, so its clear is not seen", value));
    end

    // a read in the first cycle after a reset of the idle core
    rst_n = 1'b0;
    tick(core_reset_cycles);
    rst_n = 1'b1;
    u_axi.forget();
    u_axi.read_expect(ID, ID_VALUE, "ID read from the first cycle after a core reset");
    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES read first after a core reset");
    u_axi.read_expect(CTRL, 32'h0, "CTRL after a core reset");

    // no candidate after a reset without input
    // The receiver stays ready here, since STATUS shows a stall while it is not.
    u_cands.mode = READY_HIGH;
    idle_value = {cand_id, cand_mask};
    idle_watch = 1'b1;
    tick(64);
    idle_watch = 1'b0;
    u_axi.read_expect(STATUS, 32'h1, "STATUS after a core reset without input");
  endtask

  // Assert s_axi_aresetn a given number of clk cycles into a request
  task automatic axi_reset_during(input int offset, input bit is_write, input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    fork
      begin
        if (is_write) begin
          u_axi.write(address, data, 4'b1111, response, aborted);
        end else begin
          u_axi.read(address, value, response, aborted);
        end
      end
      begin
        tick(offset);
        s_axi_aresetn = 1'b0;
        u_axi.abort = 1'b1;
      end
    join
    for (int k = 0; k < axi_reset_edges; k++) begin
      tick_until_axi_edge();
    end
    u_axi.abort = 1'b0;
    u_axi.forget();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic run_reset_axi();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] kept [0:COUNTERS-1];
    logic [31:0] after [0:COUNTERS-1];
    logic [11:0] address;
    power_on();
    load_case(case_for("reset"));
    set_ctrl();
    set_gaps(10, 3);
    u_cands.mode = READY_RANDOM;
    u_cands.random_percent = 85;
    start_traffic();

    // AXI resets in each cycle of writes and reads while the core runs
    previous = 0;
    for (int offset = 0; offset < 12; offset++) begin
      address = (offset % 3 == 0) ? CTRL : (offset % 3 == 1) ? ERROR : 12'h040;
      axi_reset_during(offset, 1'b1, address, (address == CTRL) ? meta[9] : 32'h0);
      u_axi.read_expect(CTRL, meta[9] & 32'h1, "CTRL read first after an AXI reset");
      axi_reset_during(offset, 1'b0, PRISMS, 32'h0);
      u_axi.read_ok(PRISMS, value);
      if (value < previous) begin
        fail($sformatf("PRISMS fell from %0d to %0d across an AXI reset", previous, value));
      end
      previous = value;
      tick(next_random() % 40);
    end
    drain("reset_axi");
    check_case_counters("reset_axi");
    check_error("reset_axi");

    // Counters kept through AXI resets. We hold the pipeline here, so STALL_CYCLES keeps the counter
    // clock running and a wrong clear would show, while the other counters stay frozen.
    u_cands.mode = READY_LOW;
    tick(STALL_EDGES + 4);
    read_counters(kept);
    if (kept[6] == 0) begin
      fail("REFUSED_CYCLES is 0 after the case, so an AXI reset can't be seen to keep it");
    end
    for (int offset = 0; offset < 3; offset++) begin
      axi_reset_during(2 * offset, 1'b0, REFUSED_CYCLES, 32'h0);
      read_counters(after);
      for (int k = 0; k < COUNTERS; k++) begin
        if (k != 5 && after[k] !== kept[k]) begin
          fail($sformatf("counter %0d reads %0d after an AXI reset, %0d before", k, after[k], kept[k]));
        end
      end
    end
    u_cands.mode = READY_HIGH;
    tick(STALL_EDGES + 4);

    // CTRL keeps a value that differs from its reset value
    u_axi.write_ok(CTRL, 32'h1, 4'b1111);
    for (int offset = 0; offset < 6; offset++) begin
      axi_reset_during(offset, 1'b1, ERROR, 32'h0);
      u_axi.read_expect(CTRL, 32'h1, "CTRL after an AXI reset");
    end
    u_axi.write_ok(CTRL, 32'h0, 4'b1111);
  endtask

  // random port values before the reset, the state being unknown
  task automatic randomize_ports(input int cycles);
    random_start = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      start_ray_valid = next_random() % 2 == 1;
      start_ray = 129'({next_random(), next_random(), next_random(), next_random(), next_random()});
      start_tri_valid = next_random() % 2 == 1;
      start_tri = 129'({next_random(), next_random(), next_random(), next_random(), next_random()});
      start_cand_ready = next_random() % 2 == 1;
      start_axi = 5'(next_random());
      tick(1);
    end
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    int length;
    length = core_reset_cycles > 2 * axi_reset_edges + 2 ? core_reset_cycles : 2 * axi_reset_edges + 2;
    load_case(case_for("reset"));
    u_cands.mode = READY_RANDOM;
    u_cands.random_percent = 80;
    set_gaps(10, 3);

    // from a random state
    randomize_ports(10 + next_random() % 20);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tick(length);
    random_start = 1'b0;
    u_axi.release_all();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    monitor_on = 1'b1;
    u_axi.checking = 1'b1;
    start_traffic();
    u_axi.read_expect(ID, ID_VALUE, "ID read from the first cycle after both resets");
    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES after both resets from a random state");
    set_ctrl();

    // again from mid-traffic with random port values
    while (u_cands.received < meta[2] / 3) begin
      tick(1);
    end
    u_cands.checking = 1'b0;
    u_axi.checking = 1'b0;
    randomize_ports(1 + next_random() % 4);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tick(length);
    random_start = 1'b0;
    u_axi.release_all();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    u_axi.forget();
    u_axi.checking = 1'b1;
    u_cands.forget_held();
    start_traffic();
    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES read first after both resets");
    u_axi.read_expect(CTRL, 32'h0, "CTRL after both resets");
    set_ctrl();
    drain("reset_both");
    check_case_counters("reset_both");
    check_error("reset_both");

    // again while cull_bypass makes the culler refuse prisms
    load_case(case_for("survivors"));
    if (meta[9][0] !== 1'b1) begin
      fail("the survivors case must set cull_bypass");
    end
    set_ctrl();
    set_gaps(0, 0);
    u_cands.mode = READY_HIGH;
    start_traffic();
    while (u_cands.received < meta[2] / 5) begin
      tick(1);
    end
    u_axi.read_ok(REFUSED_CYCLES, value);
    if (value == 0 || $isunknown(value)) begin
      fail($sformatf("REFUSED_CYCLES %0d before the resets, so their clear is not seen", value));
    end
    u_rays.stop(1'b1);
    u_tris.stop(1'b1);
    u_cands.checking = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tick(length);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    u_axi.forget();
    u_cands.forget_held();
    u_axi.read_expect(REFUSED_CYCLES, 32'h0, "REFUSED_CYCLES read first after both resets in refusals");
    set_ctrl();
    start_traffic();
    drain("reset_both in refusals");
    check_case_counters("reset_both in refusals");
    check_error("reset_both in refusals");
  endtask

  task automatic run_groups();
    power_on();
    set_gaps(25, 4);
    run_case(case_for("groups"), READY_RANDOM, "groups");

    // Triangle beats one at a time with gaps, so that the walker waits on a slot being written
    set_gaps(0, 0);
    u_tris.gap_percent = 100;
    u_tris.gap_max = 6;
    run_next_case(case_for("basic"), READY_HIGH, "basic with slow triangles");

    // Back-to-back triangles keep both walker contexts busy over the thin shell
    set_gaps(0, 0);
    run_next_case("shell", READY_RANDOM, "shell");
  endtask

  // Triangle header beat of a record that is never walked
  function automatic logic [128:0] skip_header(input logic [23:0] tag, input bit last_beat);
    logic [128:0] beat;
    beat = '0;
    beat[128] = last_beat;
    beat[23:0] = tag;
    beat[24] = 1'b1;
    beat[25] = 1'b1;
    return beat;
  endfunction

  function automatic logic [128:0] plain_ray(input bit last_ray);
    logic [128:0] beat;
    beat = '0;
    beat[128] = last_ray;
    beat[127:112] = 16'h7fff;
    return beat;
  endfunction

  // Send rays and triangle beats set up with set_beat and wait until both are taken
  task automatic send_crafted(input int rays, input int beats, input bit phase);
    while (axi_phase !== phase) begin
      tick(1);
    end
    u_rays.restart(rays);
    u_tris.restart(beats);
    while (!(u_rays.done() && u_tris.done())) begin
      tick(1);
    end
    tick(60);
  endtask

  // One error event of a kind, landing on a clk cycle of the given axi_clk phase
  task automatic error_event(input int kind, input bit want, output bit phase);
    int index;
    index = 0;
    case (kind)
      // early tri_last on the header of a one-ray group
      0: begin
        u_rays.set_beat(0, plain_ray(1'b1));
        u_tris.set_beat(0, skip_header(24'hee0000, 1'b1));
        send_crafted(1, 1, want);
        phase = u_tris.fire_phase[0];
      end
      // missing tri_last: 45 beats without it, then one discarded beat with it
      1: begin
        u_rays.set_beat(0, plain_ray(1'b1));
        u_tris.set_beat(0, skip_header(24'hee0001, 1'b0));
        for (int k = 1; k < 45; k++) begin
          u_tris.set_beat(k, '0);
        end
        u_tris.set_beat(45, {1'b1, 128'h0});
        send_crafted(1, 46, want);
        phase = u_tris.fire_phase[44];
      end
      // 65 rays without ray_last: two groups, each closed by a skip record
      default: begin
        for (int k = 0; k < 64; k++) begin
          u_rays.set_beat(k, plain_ray(1'b0));
        end
        u_rays.set_beat(64, plain_ray(1'b1));
        for (int r = 0; r < 2; r++) begin
          u_tris.set_beat(45 * r, skip_header(24'hee0002 + 24'(r), 1'b0));
          for (int k = 1; k < 45; k++) begin
            u_tris.set_beat(45 * r + k, {k == 44, 128'h0});
          end
        end
        send_crafted(65, 90, want ^ 1'b1);
        phase = u_rays.fire_phase[63];
      end
    endcase
  endtask

  task automatic run_errors();
    logic [31:0] value;
    bit phase;
    bit seen_low;
    bit seen_high;
    power_on();
    set_gaps(15, 3);
    run_case(case_for("errors"), READY_RANDOM, "errors");

    // write-one-to-clear, one flag at a time
    u_axi.write_ok(ERROR, 32'h0, 4'b1111);
    u_axi.read_expect(ERROR, meta[8], "ERROR after writing 0");
    u_axi.write_ok(ERROR, 32'h1, 4'b0000);
    u_axi.read_expect(ERROR, meta[8], "ERROR after a write without strobes");
    u_axi.write_ok(ERROR, 32'h1, 4'b1111);
    u_axi.read_expect(ERROR, meta[8] & 32'h2, "ERROR after clearing tri_framing");
    u_axi.write_ok(ERROR, 32'h2, 4'b1111);
    u_axi.read_expect(ERROR, 32'h0, "ERROR after clearing group_overflow");

    // each flag set on both axi_clk phases, and cleared; no candidate comes from these groups
    u_cands.load("", 0, 0);
    u_cands.checking = 1'b1;
    u_cands.mode = READY_HIGH;
    set_gaps(0, 0);
    for (int kind = 0; kind < 3; kind++) begin
      seen_low = 1'b0;
      seen_high = 1'b0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        if (seen_low && seen_high) begin
          break;
        end
        error_event(kind, attempt % 2 == 1, phase);
        if (phase) begin
          seen_high = 1'b1;
        end else begin
          seen_low = 1'b1;
        end
        u_axi.read_expect(ERROR, (kind == 2) ? 32'h2 : 32'h1, $sformatf("ERROR after error event %0d on axi_phase %0d", kind, phase));
        u_axi.write_ok(ERROR, (kind == 2) ? 32'h2 : 32'h1, 4'b0001);
        u_axi.read_expect(ERROR, 32'h0, $sformatf("ERROR cleared after error event %0d on axi_phase %0d", kind, phase));
      end
      if (!(seen_low && seen_high)) begin
        fail($sformatf("error event %0d not placed on both axi_clk phases", kind));
      end
    end
    tick(200);
    u_cands.final_check("error events");
    u_axi.read_expect(STATUS, 32'h1, "STATUS after the error events");
  endtask

  // Two reads of every counter in one long stall. Apart from STALL_CYCLES they must agree, and
  // with clear_refused set a clear of counter 6 alone between them must leave the rest as they were.
  task automatic check_held_counters(input string label, input bit clear_refused);
    logic [31:0] first [0:COUNTERS-1];
    logic [31:0] second [0:COUNTERS-1];
    logic [31:0] expected;
    u_cands.mode = READY_LOW;
    tick(STALL_EDGES + 4);
    read_counters(first);
    check_relation(label, first[0], first[1], first[6]);
    if (clear_refused) begin
      u_axi.write_ok(COUNTER_CLEAR, 32'h40, 4'b1111);
    end
    tick(100);
    read_counters(second);
    for (int k = 0; k < COUNTERS; k++) begin
      expected = (k == 6 && clear_refused) ? 32'h0 : first[k];
      if (k != 5 && second[k] !== expected) begin
        fail($sformatf("%s: counter %0d reads %0d, then %0d in the same stall, expected %0d", label, k, first[k], second[k], expected));
      end
    end
    $display("%s: PRISMS %0d OFFERED_CYCLES %0d REFUSED_CYCLES %0d in a stall", label, first[0], first[1], first[6]);
    u_cands.mode = READY_HIGH;
  endtask

  task automatic run_counters();
    logic [31:0] old_value [0:COUNTERS-1];
    logic [31:0] new_value [0:COUNTERS-1];
    logic [31:0] value;
    bit [COUNTERS-1:0] cleared;
    int low_samples;
    int k;
    power_on();
    load_case(case_for("stall"));
    set_ctrl();
    set_gaps(10, 3);
    u_cands.mode = READY_HIGH;
    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
    tick(12);
    low_samples = cand_ready_low_samples;
    u_cands.mode = READY_RANDOM;
    u_cands.random_percent = 75;
    start_traffic();
    drain("counters");
    u_cands.mode = READY_HIGH;
    tick(12);
    low_samples = cand_ready_low_samples - low_samples;
    check_case_counters("counters");
    u_axi.read_expect(STALL_CYCLES, low_samples, "STALL_CYCLES against the cycles with cand_ready low");
    check_error("counters");

    // refusals forced by cull_bypass, which sends every prism to the tiles, with long stalls
    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b1111);
    load_case(case_for("survivors"));
    if (meta[9][0] !== 1'b1) begin
      fail("the survivors case must set cull_bypass");
    end
    set_ctrl();
    set_gaps(0, 0);
    u_cands.mode = READY_HIGH;
    start_traffic();
    for (int round = 1; round < 5; round++) begin
      while (u_cands.received < round * meta[2] / 5) begin
        tick(1);
      end
      check_held_counters($sformatf("stall %0d of the refusals", round), round == 4);
    end
    drain("refusals");
    u_cands.mode = READY_HIGH;
    tick(STALL_EDGES + 4);
    check_case_counters("refusals");
    check_error("refusals");
    u_axi.read_ok(REFUSED_CYCLES, value);
    if (value == 0 || $isunknown(value)) begin
      fail($sformatf("REFUSED_CYCLES %0d after the last stall of the refusals", value));
    end

    // one counter cleared at a time while idle, counter 6 first
    read_counters(old_value);
    cleared = '0;
    for (int step = 0; step < COUNTERS; step++) begin
      k = (step + COUNTERS - 1) % COUNTERS;
      u_axi.write_ok(COUNTER_CLEAR, 32'h1 << k, 4'b1111);
      cleared[k] = 1'b1;
      read_counters(new_value);
      for (int j = 0; j < COUNTERS; j++) begin
        value = cleared[j] ? 32'h0 : old_value[j];
        if (new_value[j] !== value) begin
          fail($sformatf("counter %0d reads %0d after clearing counter %0d, expected %0d", j, new_value[j], k, value));
        end
      end
    end
    u_axi.write_ok(COUNTER_CLEAR, 32'h7f, 4'b0000);
    u_axi.read_expect(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");

    // STALL_CYCLES counts every stalled cycle and a clear restarts it
    u_cands.mode = READY_LOW;
    tick(40);
    u_axi.write_ok(COUNTER_CLEAR, 32'h20, 4'b1111);
    u_axi.read_ok(STALL_CYCLES, value);
    u_cands.mode = READY_HIGH;
    tick(12);
    u_axi.read_ok(STALL_CYCLES, new_value[5]);
    $display("STALL_CYCLES %0d just after a clear under a stall, %0d at its end", value, new_value[5]);
    if (value > 12 || new_value[5] < value || new_value[5] > 20) begin
      fail($sformatf("STALL_CYCLES after a clear under a stall: %0d then %0d", value, new_value[5]));
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    monitor_on = 1'b0;
    idle_watch = 1'b0;
    ready_history = '1;
    rst_history = '1;
    axi_edges_since_reset = 0;
    release_cycle = 0;
    cand_ready_low_samples = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    random_start = 1'b0;
    start_ray_valid = 1'b0;
    start_ray = '0;
    start_tri_valid = 1'b0;
    start_tri = '0;
    start_cand_ready = 1'b1;
    start_axi = '0;

    core_reset_cycles = CORE_RESET_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    axi_reset_edges = AXI_RESET_EDGES;
    void'($value$plusargs("axi_reset_edges=%d", axi_reset_edges));
    test = "basic";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ seed;
    control_delay = period_ns * 0.1 * 1ns;
    drive_delay = period_ns * 0.2 * 1ns;
    u_rays.configure(seed * 3 + 1, 20, 3, drive_delay);
    u_tris.configure(seed * 5 + 2, 20, 3, drive_delay);
    u_cands.drive_delay = drive_delay;
    u_cands.random_state = seed * 7 + 3;
    u_axi.drive_delay = drive_delay;
    u_axi.random_state = seed * 11 + 4;

    case (test)
      "workload": run_workload();
      "survivors": run_survivors();
      "idle": run_idle();
      "stall_toggle": run_stall_toggle();
      "stall_phase": run_stall_phase();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "errors": run_errors();
      "groups": run_groups();
      "counters": run_counters();
      "basic": run_basic();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
