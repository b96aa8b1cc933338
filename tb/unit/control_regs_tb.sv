// Unit testbench of the reset and stall control and the register interface

// The control and register units for the power-up runs, with a task that sets their start state.
module control_regs_copy
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cand_ready,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rready,
  output logic        axi_clk,
  output logic        axi_phase,
  output logic        s_axi_awready,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        cull_bypass,
  output logic [47:0] outputs
);

  logic core_rst;
  logic port_reset;
  logic run;
  logic stalled;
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
    .ev_prism(1'b0),
    .ev_offered(1'b0),
    .ev_survivor(1'b0),
    .ev_refused(1'b0),
    .ev_candidate(1'b0),
    .ev_dropped(1'b0),
    .stalled(stalled),
    .err_tri_framing(1'b0),
    .err_group_overflow(1'b0),
    .idle(1'b1),
    .cull_bypass(cull_bypass)
  );

  assign outputs = {core_rst, port_reset, run, stalled, axi_phase, axi_rst, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, cull_bypass};

  // A generator of its own (xorshift), because $random with a seed argument reseeds the simulator's
  // shared generator, which would change the draws of every other test in the run.
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // all zeros, all ones or random bits, a third of the time each
  function automatic logic [31:0] draw(inout logic [31:0] state);
    case (next_random(state) % 3)
      0: return '0;
      1: return '1;
      default: return next_random(state);
    endcase
  endfunction

  // Every register and clock-gate latch of the two units, which are the targets of their always
  // blocks. The latches are set first and the registers one time unit later, because a latch set while
  // clk is high can give a gated clock edge, and that edge would load registers already set.
  task automatic deposit(input logic [31:0] seed);
    logic [31:0] draw_seed;
    draw_seed = (seed == '0) ? 32'd1 : seed;
    u_control.u_axi_clock_gate.u_icg.enable_latched = draw(draw_seed) != '0;
    u_regs.u_status_clock_gate.u_icg.enable_latched = draw(draw_seed) != '0;
    #1;

    // reset, stall and clock control
    u_control.reset_entry = 1'(draw(draw_seed));
    u_control.reset_delay = 7'(draw(draw_seed));
    u_control.core_rst = 1'(draw(draw_seed));
    u_control.axi_rst_seen = 1'(draw(draw_seed));
    u_control.divider = 1'(draw(draw_seed));
    u_control.axi_rst = 1'(draw(draw_seed));
    u_control.run_east = 1'(draw(draw_seed));
    u_control.run_mid = 1'(draw(draw_seed));
    u_control.run = 1'(draw(draw_seed));
    u_control.stalled = 1'(draw(draw_seed));

    // AXI channels and write holding registers
    u_regs.aresetn_entry = 1'(draw(draw_seed));
    u_regs.address_full = 1'(draw(draw_seed));
    u_regs.data_full = 1'(draw(draw_seed));
    u_regs.write_response = 1'(draw(draw_seed));
    u_regs.read_response = 1'(draw(draw_seed));
    u_regs.s_axi_rdata = draw(draw_seed);
    u_regs.write_address = 12'(draw(draw_seed));
    u_regs.write_data = COUNTERS'(draw(draw_seed));
    u_regs.write_low_byte = 1'(draw(draw_seed));

    // toggles, their clk copies and CTRL's holding register
    u_regs.ctrl_toggle = 1'(draw(draw_seed));
    u_regs.error_toggle = 2'(draw(draw_seed));
    u_regs.counter_toggle = COUNTERS'(draw(draw_seed));
    u_regs.ctrl_value = 1'(draw(draw_seed));
    u_regs.ctrl_seen = 1'(draw(draw_seed));
    u_regs.error_seen = 2'(draw(draw_seed));
    u_regs.counter_seen = COUNTERS'(draw(draw_seed));

    // status bank
    u_regs.status_reset = 1'(draw(draw_seed));
    u_regs.cull_bypass = 1'(draw(draw_seed));
    u_regs.error_flags = 2'(draw(draw_seed));
    for (int i = 0; i < COUNTERS; i++) begin
      u_regs.counter[i] = draw(draw_seed);
    end
  endtask

endmodule

module control_regs_tb;
  import dsc_pkg::*;

  localparam int MAX_EDGES = 40000;
  localparam logic [31:0] RELEASE_ID = 32'h4453_4302;

  // clock and stimulus
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        cand_ready = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;
  logic        ev_prism = 1'b0;
  logic        ev_offered = 1'b0;
  logic        ev_survivor = 1'b0;
  logic        ev_candidate = 1'b0;
  logic        ev_dropped = 1'b0;
  logic        ev_refused = 1'b0;
  logic        err_tri_framing = 1'b0;
  logic        err_group_overflow = 1'b0;
  logic        idle = 1'b1;

  // design outputs
  logic        core_rst;
  logic        run;
  logic        stalled;
  logic        axi_clk;
  logic        axi_phase;
  logic        axi_rst;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        cull_bypass;

  always #5 clk = ~clk;

  dsc_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cand_ready(cand_ready),
    .core_rst(core_rst),
    .port_reset(),
    .run(run),
    .stalled(stalled),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .axi_rst(axi_rst)
  );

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

  // A unit as the design expects it: run and core_rst registered once more, and a root gate
  // enabled by run3 or rst2 with work always present.
  logic unit_run3;
  logic unit_rst2;
  logic unit_clk;
  int   unit_edges = 0;

  always @(posedge clk) begin
    unit_run3 <= run;
    unit_rst2 <= core_rst;
  end

  dsc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_run3 | unit_rst2),
    .test_enable(1'b0),
    .gclk(unit_clk)
  );

  always @(posedge unit_clk) unit_edges++;

  int errors = 0;
  int reads_checked = 0;
  int checks_on = 0;
  int cycle = 0;
  string phase_name = "power-up";

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t [%s] edge %0d: %s", $time, phase_name, cycle, message);
  endtask

  // Cycle model. The edge counter, the reset history and every expected register value advance at
  // each clk rising edge. Stimulus changes at the falling edge, the master one unit later.
  bit          rst_low [0:MAX_EDGES];
  bit          model_divider = 1'b0;
  bit          model_core_rst = 1'b0;
  bit          model_axi_rst = 1'b0;
  bit          model_aresetn = 1'b1;
  bit          model_run_east = 1'b1;
  bit          model_run_mid = 1'b1;
  bit          model_run = 1'b1;
  bit          model_stalled = 1'b0;
  bit          model_ctrl = 1'b0;
  bit [1:0]    model_errors = '0;
  logic [31:0] model_counter [COUNTERS];
  bit          phase_sampled = 1'b0;
  bit          stalled_sampled = 1'b0;
  int          effect_edge = -1;
  logic [11:0] effect_addr;
  logic [31:0] effect_data;
  logic [3:0]  effect_strb;
  int          axi_edges_expected = 0;
  int          axi_edges_seen = 0;
  int          axi_reset_edges = 0;

  function automatic bit low_between(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      if (k >= 0 && k <= MAX_EDGES && rst_low[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit channel_in_reset();
    return model_axi_rst | ~model_aresetn;
  endfunction

  always @(posedge axi_clk) axi_edges_seen++;

  always @(posedge clk) begin
    bit axi_edge;
    bit [COUNTERS-1:0] events;
    bit [1:0] error_events;
    bit status_clear;
    bit prior_core_rst;

    cycle++;
    rst_low[cycle] = ~rst_n;
    axi_edge = phase_sampled | scan_en;
    prior_core_rst = model_core_rst;
    if (axi_edge) begin
      axi_edges_expected++;
      if (channel_in_reset()) axi_reset_edges++;
      model_axi_rst = prior_core_rst | rst_low[cycle];
      model_aresetn = s_axi_aresetn;
    end

    model_stalled = ~model_run & ~prior_core_rst;
    if (prior_core_rst) begin
      model_run = 1'b1;
      model_run_mid = 1'b1;
      model_run_east = 1'b1;
    end else begin
      model_run = model_run_mid;
      model_run_mid = model_run_east;
      model_run_east = cand_ready;
    end
    model_core_rst = low_between(cycle - 8, cycle - 1);
    model_divider = ~model_divider & ~low_between(cycle - 7, cycle - 7);

    events = {ev_refused, stalled_sampled, ev_dropped, ev_candidate, ev_survivor, ev_offered, ev_prism};
    error_events = {err_group_overflow, err_tri_framing};
    status_clear = low_between(cycle - 10, cycle - 3);
    for (int i = 0; i < COUNTERS; i++) begin
      if (status_clear || (cycle == effect_edge && effect_addr == REG_COUNTER_CLEAR && effect_strb[0] && effect_data[i])) begin
        model_counter[i] = '0;
      end else if (events[i]) begin
        model_counter[i] = model_counter[i] + 32'd1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (status_clear) begin
        model_errors[i] = 1'b0;
      end else if (error_events[i]) begin
        model_errors[i] = 1'b1;
      end else if (cycle == effect_edge && effect_addr == REG_ERROR && effect_strb[0] && effect_data[i]) begin
        model_errors[i] = 1'b0;
      end
    end
    if (status_clear) begin
      model_ctrl = 1'b0;
    end else if (cycle == effect_edge && effect_addr == REG_CTRL && effect_strb[0]) begin
      model_ctrl = effect_data[0];
    end
  end

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr)
      REG_CTRL: return {31'd0, model_ctrl};
      REG_STATUS: return {30'd0, stalled_sampled, idle};
      REG_ERROR: return {30'd0, model_errors};
      REG_PRISMS: return model_counter[0];
      REG_OFFERED_CYCLES: return model_counter[1];
      REG_SURVIVORS: return model_counter[2];
      REG_CANDIDATES: return model_counter[3];
      REG_DROPPED: return model_counter[4];
      REG_STALL_CYCLES: return model_counter[5];
      REG_REFUSED_CYCLES: return model_counter[6];
      REG_ID: return ID_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  // monitors
  int unit_edges_before = 0;
  bit stalled_before = 1'b0;

  always @(negedge clk) begin
    phase_sampled = axi_phase;
    #2;
    if (checks_on == 0) axi_edges_seen = axi_edges_expected;
    if (checks_on != 0) begin
      if ($isunknown({core_rst, run, stalled, axi_phase, axi_rst, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, cull_bypass})) begin
        fail("unknown output");
      end
      if (core_rst !== model_core_rst) fail($sformatf("core_rst %b, expected %b", core_rst, model_core_rst));
      if (axi_phase !== model_divider) fail($sformatf("axi_phase %b, expected %b", axi_phase, model_divider));
      if (axi_rst !== model_axi_rst) fail($sformatf("axi_rst %b, expected %b", axi_rst, model_axi_rst));
      if (run !== model_run) fail($sformatf("run %b, expected %b", run, model_run));
      if (stalled !== model_stalled) fail($sformatf("stalled %b, expected %b", stalled, model_stalled));
      if (cull_bypass !== model_ctrl) fail($sformatf("cull_bypass %b, expected %b", cull_bypass, model_ctrl));
      if (axi_edges_seen != axi_edges_expected) begin
        fail($sformatf("axi_clk edges %0d, expected %0d", axi_edges_seen, axi_edges_expected));
        axi_edges_seen = axi_edges_expected;
      end
      if (channel_in_reset() && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
        fail("ready or valid while the register interface is in reset");
      end
      if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00) fail("response other than OKAY");
      if (stalled_before !== (unit_edges == unit_edges_before)) begin
        fail($sformatf("stalled was %b but the unit gate %s the edge", stalled_before,
                       unit_edges == unit_edges_before ? "suppressed" : "passed"));
      end
    end
    unit_edges_before = unit_edges;
    stalled_before = stalled;
  end

  always @(negedge clk) stalled_sampled = stalled;

  // event stimulus
  int event_rate = 0;
  int error_rate = 0;
  int cand_rate = 0;
  bit error_pulse = 1'b0;
  bit pulse_with_clear = 1'b0;
  int refused_pulses = 0;
  bit refused_with_clear = 1'b0;
  int refused_clear_edge = -1;

  always @(negedge clk) begin
    ev_prism <= ($urandom_range(99) < event_rate);
    ev_offered <= ($urandom_range(99) < event_rate);
    ev_survivor <= ($urandom_range(99) < event_rate);
    ev_candidate <= ($urandom_range(99) < event_rate);
    ev_dropped <= ($urandom_range(99) < event_rate);
    ev_refused <= ($urandom_range(99) < event_rate) || refused_pulses > 0;
    if (refused_pulses > 0) refused_pulses--;
    if (refused_with_clear && cycle + 1 == effect_edge) begin
      ev_refused <= 1'b1;
      refused_clear_edge = effect_edge;
    end
    err_tri_framing <= ($urandom_range(999) < error_rate) || error_pulse;
    err_group_overflow <= ($urandom_range(999) < error_rate) || error_pulse;
    if (pulse_with_clear && cycle + 1 == effect_edge) begin
      err_tri_framing <= 1'b1;
      err_group_overflow <= 1'b1;
    end
    error_pulse = 1'b0;
    idle <= ($urandom_range(1) == 0);
    if (cand_rate > 0) cand_ready <= ($urandom_range(99) >= cand_rate);
  end

  // master
  task automatic master_tick();
    @(negedge clk);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, input bit abort_on_reset, output bit done);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit committed = 1'b0;
    int commit_edge = -1;
    int n = 0;
    done = 1'b0;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    while (!done) begin
      if (abort_on_reset && channel_in_reset()) break;
      if (committed && cycle >= commit_edge && !channel_in_reset() && !s_axi_bvalid) begin
        fail("bvalid missing after the write was performed");
      end
      s_axi_awvalid = !aw_done && n >= aw_delay;
      s_axi_wvalid = !w_done && n >= w_delay;
      s_axi_bready = committed && ($urandom_range(2) != 0);
      if (!committed && s_axi_bvalid) fail("bvalid before the write was performed");
      if (phase_sampled || scan_en) begin
        if (aw_done && w_done && !committed && !channel_in_reset()) begin
          committed = 1'b1;
          commit_edge = cycle + 1;
          effect_edge = cycle + 2;
          effect_addr = addr;
          effect_data = data;
          effect_strb = strb;
        end
        if (s_axi_bvalid && s_axi_bready) done = 1'b1;
        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      end
      master_tick();
      n++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ar_delay, input bit abort_on_reset,
                          output logic [31:0] data, output bit done);
    bit accepted = 1'b0;
    logic [31:0] expected = '0;
    int accept_edge = -1;
    int n = 0;
    done = 1'b0;
    data = '0;
    s_axi_araddr = addr;
    while (!done) begin
      if (abort_on_reset && channel_in_reset()) break;
      if (accepted && cycle >= accept_edge && !channel_in_reset() && !s_axi_rvalid) begin
        fail("rvalid missing after the read was accepted");
      end
      s_axi_arvalid = !accepted && n >= ar_delay;
      s_axi_rready = accepted && ($urandom_range(2) != 0);
      if (phase_sampled || scan_en) begin
        if (s_axi_rvalid && s_axi_rready) begin
          done = 1'b1;
          data = s_axi_rdata;
          reads_checked++;
          if (s_axi_rdata !== expected) begin
            fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, s_axi_rdata, expected));
          end
        end
        if (s_axi_arvalid && s_axi_arready) begin
          accepted = 1'b1;
          accept_edge = cycle + 1;
          expected = model_read(addr);
        end
      end
      master_tick();
      n++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    bit done;
    axi_write(addr, data, strb, $urandom_range(3), $urandom_range(3), 1'b0, done);
  endtask

  task automatic read_check(input logic [11:0] addr);
    logic [31:0] data;
    bit done;
    axi_read(addr, $urandom_range(2), 1'b0, data, done);
  endtask

  function automatic logic [11:0] counter_address(input int i);
    return (i < 6) ? REG_PRISMS + 12'(4 * i) : REG_REFUSED_CYCLES;
  endfunction

  task automatic read_all();
    read_check(REG_CTRL);
    read_check(REG_STATUS);
    read_check(REG_ERROR);
    for (int i = 0; i < COUNTERS; i++) read_check(counter_address(i));
    read_check(REG_ID);
  endtask

  // counter 6 against a given value, the others unchanged
  task automatic check_refused(input logic [31:0] expected, input logic [31:0] kept [COUNTERS], input string label);
    logic [31:0] data;
    bit done;
    for (int i = 0; i < COUNTERS; i++) begin
      axi_read(counter_address(i), 0, 1'b0, data, done);
      if (i == 6 && data !== expected) fail($sformatf("%s: counter 6 reads %0d, expected %0d", label, data, expected));
      if (i != 6 && data !== kept[i]) fail($sformatf("%s: counter %0d reads %0d, %0d before", label, i, data, kept[i]));
    end
  endtask

  task automatic read_counters(output logic [31:0] value [COUNTERS]);
    bit done;
    for (int i = 0; i < COUNTERS; i++) axi_read(counter_address(i), 0, 1'b0, value[i], done);
  endtask

  // waits until the register interface is out of reset and the first handshake can happen
  task automatic wait_interface();
    while (channel_in_reset() || model_core_rst || low_between(cycle - 10, cycle)) master_tick();
  endtask

  // resets
  int reset_first_edge;
  int reset_release_edge;

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_first_edge = cycle + 1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    reset_release_edge = cycle + 1;
  endtask

  task automatic interface_reset(input int axi_cycles);
    @(negedge clk);
    while (!axi_phase) @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (2 * axi_cycles) @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  // core reset timing, counted in clk edges from the first edge that samples rst_n low
  task automatic check_core_reset_timing(input int length);
    int base;
    int before_hold = 0;
    int after_restart = 0;
    int first_reset_edge = -1;
    int handshake_edge = -1;
    bit done = 1'b0;
    bit aw_done = 1'b0;

    phase_name = $sformatf("core reset timing, rst_n %0d cycles", length);
    // leave a write response pending, so that awready is low when the reset comes
    s_axi_awaddr = 12'h030;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(phase_sampled && s_axi_awready && s_axi_wready)) master_tick();
    master_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) master_tick();
    repeat ($urandom_range(3)) master_tick();
    fork
      core_reset(length);
    join_none
    @(negedge clk);
    #1;
    base = reset_first_edge;
    // master holds awvalid and wvalid through the reset
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!done) begin
      if (phase_sampled && axi_rst === 1'b1) begin
        if (cycle + 1 <= base + 7) before_hold++;
        if (cycle + 1 >= base + length + 7) after_restart++;
      end
      if (phase_sampled && first_reset_edge < 0 && model_axi_rst) first_reset_edge = cycle;
      if (phase_sampled && s_axi_awready && s_axi_awvalid) begin
        if (cycle + 1 < base + length + 12) fail($sformatf("handshake at edge %0d, before the interface left reset", cycle + 1));
        handshake_edge = cycle + 1;
        aw_done = 1'b1;
      end
      master_tick();
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        done = 1'b1;
      end
      if (cycle > base + length + 40) begin
        fail("no handshake after the reset");
        done = 1'b1;
      end
    end
    if (before_hold < 2) fail($sformatf("%0d axi_clk edges with axi_rst before the divider hold", before_hold));
    if (after_restart != 2) fail($sformatf("%0d axi_clk edges with axi_rst after the restart", after_restart));
    if (handshake_edge != base + length + 12) fail($sformatf("first handshake at edge %0d, expected %0d", handshake_edge, base + length + 12));
    // finish the write started across the reset
    s_axi_bready = 1'b1;
    while (!(phase_sampled && s_axi_bvalid)) master_tick();
    master_tick();
    s_axi_bready = 1'b0;
  endtask

  // stall timing
  task automatic check_stall_timing(input int low_cycles);
    int fall_edge;
    phase_name = $sformatf("stall timing, cand_ready low %0d cycles", low_cycles);
    @(negedge clk);
    cand_ready = 1'b0;
    fall_edge = cycle + 1;
    for (int k = 0; k < low_cycles + 6; k++) begin
      @(negedge clk);
      #3;
      if (k == low_cycles) cand_ready = 1'b1;
      if (cycle == fall_edge + 2 && stalled !== 1'b0) fail("stalled before the fourth edge");
      if (cycle == fall_edge + 3 && stalled !== 1'b1) fail("stalled not set after the fourth edge");
      if (cycle == fall_edge + 2 && run !== 1'b0) fail("run not low after the third edge");
    end
  endtask

  // traffic with resets arriving at a chosen offset
  task automatic traffic_with_reset(input int offset, input int kind);
    bit done;
    logic [31:0] data;
    phase_name = $sformatf("reset kind %0d at offset %0d of a write", kind, offset);
    fork
      begin
        repeat (offset) @(negedge clk);
        if (kind == 0 || kind == 2) begin
          fork
            core_reset(2 + $urandom_range(2));
          join_none
        end
        if (kind == 1 || kind == 2) interface_reset(1 + $urandom_range(1));
      end
      begin
        master_tick();
        axi_write(REG_CTRL, {31'd0, ~model_ctrl}, 4'h1, $urandom_range(2), $urandom_range(2), 1'b1, done);
      end
    join
    repeat (20) master_tick();
    wait_interface();
    axi_read(REG_CTRL, 0, 1'b0, data, done);
    read_all();
  endtask

  // Power-ups from random start states, at the minimum rst_n of 8 cycles, with s_axi_aresetn high or
  // low together with rst_n, and a master offering on AW, W and AR with BREADY and RREADY high from the
  // first cycle. Two copies get the same start state after different histories, so a register that
  // is missing from the start state and can change an output shows as a difference between them. The
  // power-ups run on the same clk beside the other tests.
  localparam int POWER_UPS = 4000;

  typedef struct packed {
    logic        rst_n;
    logic        scan_en;
    logic        cand_ready;
    logic        s_axi_aresetn;
    logic        s_axi_awvalid;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bready;
    logic        s_axi_arvalid;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rready;
  } copy_inputs_t;

  // The master drives both copies in a power-up, and each copy has random inputs of its own in its
  // history.
  copy_inputs_t power_in = '{rst_n: 1'b1, cand_ready: 1'b1, s_axi_aresetn: 1'b1, default: '0};
  copy_inputs_t history_in [2];
  copy_inputs_t copy_in [2];
  bit           history = 1'b0;

  assign copy_in[0] = history ? history_in[0] : power_in;
  assign copy_in[1] = history ? history_in[1] : power_in;

  logic        copy_axi_clk [2];
  logic        copy_axi_phase [2];
  logic        copy_awready [2];
  logic        copy_wready [2];
  logic        copy_bvalid [2];
  logic [1:0]  copy_bresp [2];
  logic        copy_arready [2];
  logic        copy_rvalid [2];
  logic [31:0] copy_rdata [2];
  logic [1:0]  copy_rresp [2];
  logic        copy_cull_bypass [2];
  logic [47:0] copy_outputs [2];

  control_regs_copy u_first (
    .clk(clk),
    .rst_n(copy_in[0].rst_n),
    .scan_en(copy_in[0].scan_en),
    .cand_ready(copy_in[0].cand_ready),
    .s_axi_aresetn(copy_in[0].s_axi_aresetn),
    .s_axi_awvalid(copy_in[0].s_axi_awvalid),
    .s_axi_awaddr(copy_in[0].s_axi_awaddr),
    .s_axi_wvalid(copy_in[0].s_axi_wvalid),
    .s_axi_wdata(copy_in[0].s_axi_wdata),
    .s_axi_wstrb(copy_in[0].s_axi_wstrb),
    .s_axi_bready(copy_in[0].s_axi_bready),
    .s_axi_arvalid(copy_in[0].s_axi_arvalid),
    .s_axi_araddr(copy_in[0].s_axi_araddr),
    .s_axi_rready(copy_in[0].s_axi_rready),
    .axi_clk(copy_axi_clk[0]),
    .axi_phase(copy_axi_phase[0]),
    .s_axi_awready(copy_awready[0]),
    .s_axi_wready(copy_wready[0]),
    .s_axi_bvalid(copy_bvalid[0]),
    .s_axi_bresp(copy_bresp[0]),
    .s_axi_arready(copy_arready[0]),
    .s_axi_rvalid(copy_rvalid[0]),
    .s_axi_rdata(copy_rdata[0]),
    .s_axi_rresp(copy_rresp[0]),
    .cull_bypass(copy_cull_bypass[0]),
    .outputs(copy_outputs[0])
  );

  control_regs_copy u_second (
    .clk(clk),
    .rst_n(copy_in[1].rst_n),
    .scan_en(copy_in[1].scan_en),
    .cand_ready(copy_in[1].cand_ready),
    .s_axi_aresetn(copy_in[1].s_axi_aresetn),
    .s_axi_awvalid(copy_in[1].s_axi_awvalid),
    .s_axi_awaddr(copy_in[1].s_axi_awaddr),
    .s_axi_wvalid(copy_in[1].s_axi_wvalid),
    .s_axi_wdata(copy_in[1].s_axi_wdata),
    .s_axi_wstrb(copy_in[1].s_axi_wstrb),
    .s_axi_bready(copy_in[1].s_axi_bready),
    .s_axi_arvalid(copy_in[1].s_axi_arvalid),
    .s_axi_araddr(copy_in[1].s_axi_araddr),
    .s_axi_rready(copy_in[1].s_axi_rready),
    .axi_clk(copy_axi_clk[1]),
    .axi_phase(copy_axi_phase[1]),
    .s_axi_awready(copy_awready[1]),
    .s_axi_wready(copy_wready[1]),
    .s_axi_bvalid(copy_bvalid[1]),
    .s_axi_bresp(copy_bresp[1]),
    .s_axi_arready(copy_arready[1]),
    .s_axi_rvalid(copy_rvalid[1]),
    .s_axi_rdata(copy_rdata[1]),
    .s_axi_rresp(copy_rresp[1]),
    .cull_bypass(copy_cull_bypass[1]),
    .outputs(copy_outputs[1])
  );

  int copy_axi_edges [2] = '{0, 0};

  always @(posedge copy_axi_clk[0]) copy_axi_edges[0]++;
  always @(posedge copy_axi_clk[1]) copy_axi_edges[1]++;

  // failures by kind, the first few printed
  typedef enum int {
    POWER_EDGE_PATTERN,
    POWER_READY_IN_RESET,
    POWER_FIRST_TRANSFER,
    POWER_RESPONSE,
    POWER_UNANSWERED,
    POWER_CTRL,
    POWER_ERROR,
    POWER_COPIES_DIFFER,
    POWER_KINDS
  } power_check_t;

  int          power_failures [POWER_KINDS];
  int          power_failed_runs = 0;
  int          power_runs_done = 0;
  int          power_first_edge_count [0:8];
  int          power_exempt_requests = 0;
  int          power_exempt_responses = 0;
  logic [31:0] power_state = 32'd1;
  bit          power_done = 1'b0;
  string       power_case;

  // The power-ups draw from a generator of their own, seeded by +power_seed=N, so that the tests above
  // keep their draws.
  function automatic logic [31:0] power_bits();
    power_state ^= power_state << 13;
    power_state ^= power_state >> 17;
    power_state ^= power_state << 5;
    return power_state;
  endfunction

  function automatic int power_random(input int range);
    return int'(power_bits() % 32'(range));
  endfunction

  task automatic power_fail(input power_check_t kind, input int entry_edge, input string message);
    errors++;
    power_failures[kind]++;
    if (power_failures[kind] <= 3 && entry_edge < 0) begin
      $display("ERROR %0t [%s] after the reads: %s", $time, power_case, message);
    end else if (power_failures[kind] <= 3) begin
      $display("ERROR %0t [%s] entry edge %0d, release edge %0d: %s", $time, power_case, entry_edge,
               entry_edge - 8, message);
    end
  endtask

  function automatic bit any_ready_or_valid();
    return copy_awready[0] | copy_wready[0] | copy_bvalid[0] | copy_arready[0] | copy_rvalid[0];
  endfunction

  // random inputs of each copy in its history
  task automatic power_history();
    logic [95:0] bits;
    for (int k = 0; k < 2; k++) begin
      bits = {power_bits(), power_bits(), power_bits()};
      history_in[k] = bits[$bits(copy_inputs_t)-1:0];
    end
  endtask

  task automatic power_up(input int index, input bit aresetn_low);
    logic [31:0] seed;
    int first_axi_edge = -1;
    int edges_before [2];
    int reads_sent = 0;
    int reads_answered = 0;
    int read_open = 0;
    bit write_address_sent = 1'b0;
    bit write_data_sent = 1'b0;
    bit write_answered = 1'b0;
    bit axi_edge = 1'b0;
    bit finished = 1'b0;
    int failures_before = 0;
    logic [11:0] read_order [3] = '{REG_CTRL, REG_ERROR, REG_CTRL};

    power_case = $sformatf("power-up %0d, s_axi_aresetn high", index);
    if (aresetn_low) power_case = $sformatf("power-up %0d, s_axi_aresetn low with rst_n", index);
    for (int k = 0; k < POWER_KINDS; k++) failures_before += power_failures[k];

    // different histories
    @(posedge clk);
    #2;
    history = 1'b1;
    power_history();
    fork
      u_first.deposit(power_bits());
      u_second.deposit(power_bits());
    join
    repeat (3) begin
      @(negedge clk);
      #1;
      power_history();
    end

    // power-up in the high phase of clk, the master offering everything
    @(posedge clk);
    #2;
    seed = power_bits();
    history = 1'b0;
    power_in.rst_n = 1'b0;
    power_in.scan_en = 1'b0;
    power_in.cand_ready = 1'b1;
    power_in.s_axi_aresetn = ~aresetn_low;
    power_in.s_axi_awvalid = 1'b1;
    power_in.s_axi_awaddr = (power_random(2) == 0) ? REG_ID : REG_STATUS;
    power_in.s_axi_wvalid = 1'b1;
    power_in.s_axi_wdata = power_bits();
    power_in.s_axi_wstrb = 4'(power_random(16));
    power_in.s_axi_bready = 1'b1;
    power_in.s_axi_arvalid = 1'b1;
    power_in.s_axi_araddr = read_order[0];
    power_in.s_axi_rready = 1'b1;
    fork
      u_first.deposit(seed);
      u_second.deposit(seed);
    join
    edges_before = copy_axi_edges;

    for (int entry = 0; !finished; entry++) begin
      int release_edge;
      release_edge = entry - 8;
      @(negedge clk);
      #1;
      if (entry == 8) begin
        power_in.rst_n = 1'b1;
        power_in.s_axi_aresetn = 1'b1;
      end
      #1;

      // the edge before this one as axi_phase showed it, and the two copies
      if (copy_axi_edges[0] - edges_before[0] != int'(axi_edge)) begin
        power_fail(POWER_EDGE_PATTERN, entry - 1, $sformatf("%0d axi_clk edges where axi_phase was %0b",
                                                            copy_axi_edges[0] - edges_before[0], axi_edge));
      end
      if (copy_axi_edges[1] - edges_before[1] != copy_axi_edges[0] - edges_before[0]) begin
        power_fail(POWER_COPIES_DIFFER, entry - 1, "the copies differ in axi_clk edges");
      end
      edges_before = copy_axi_edges;
      if (copy_outputs[0] !== copy_outputs[1]) begin
        power_fail(POWER_COPIES_DIFFER, entry, $sformatf("the copies differ, outputs %h and %h", copy_outputs[0],
                                                         copy_outputs[1]));
      end

      // this edge
      axi_edge = copy_axi_phase[0];
      if (release_edge >= 0 && release_edge <= 12 && axi_edge != (release_edge >= 8 && release_edge[0] == 1'b0)) begin
        power_fail(POWER_EDGE_PATTERN, entry, axi_edge ? "axi_clk edge" : "no axi_clk edge");
      end
      if (release_edge == 12 && !(axi_edge && power_in.s_axi_awvalid && copy_awready[0] &&
                                  power_in.s_axi_wvalid && copy_wready[0] &&
                                  power_in.s_axi_arvalid && copy_arready[0])) begin
        power_fail(POWER_FIRST_TRANSFER, entry, $sformatf("axi_clk edge %0b, awready %b wready %b arready %b",
                                                          axi_edge, copy_awready[0], copy_wready[0], copy_arready[0]));
      end
      if (axi_edge) begin
        bit exempt;
        bit aw_fire;
        bit w_fire;
        bit ar_fire;
        bit b_fire;
        bit r_fire;
        if (first_axi_edge < 0) first_axi_edge = entry;
        // A transfer on the first axi_clk edge of the reset completes and is discarded. From a power-up
        // state that edge can come after edge 1, because the stretcher may hold the divider at once.
        exempt = (entry == first_axi_edge && entry < 8);
        aw_fire = power_in.s_axi_awvalid & copy_awready[0];
        w_fire = power_in.s_axi_wvalid & copy_wready[0];
        ar_fire = power_in.s_axi_arvalid & copy_arready[0];
        b_fire = copy_bvalid[0] & power_in.s_axi_bready;
        r_fire = copy_rvalid[0] & power_in.s_axi_rready;
        if (exempt && (aw_fire | w_fire | ar_fire)) power_exempt_requests++;
        if (exempt && (b_fire | r_fire)) power_exempt_responses++;
        if (!exempt && release_edge < 12 && any_ready_or_valid()) begin
          power_fail(POWER_READY_IN_RESET, entry, $sformatf("awready %b wready %b bvalid %b arready %b rvalid %b",
                                                            copy_awready[0], copy_wready[0], copy_bvalid[0],
                                                            copy_arready[0], copy_rvalid[0]));
        end
        if (!exempt && b_fire) begin
          if (!(write_address_sent && write_data_sent) || write_answered) begin
            power_fail(POWER_RESPONSE, entry, "write response without a write");
          end else if (copy_bresp[0] !== 2'b00) begin
            power_fail(POWER_RESPONSE, entry, "write response other than OKAY");
          end
          write_answered = 1'b1;
        end
        if (!exempt && r_fire) begin
          if (read_open == 0) begin
            power_fail(POWER_RESPONSE, entry, $sformatf("read response 0x%08h without a read", copy_rdata[0]));
          end else begin
            if (copy_rresp[0] !== 2'b00) begin
              power_fail(POWER_RESPONSE, entry, "read response other than OKAY");
            end
            if (copy_rdata[0] !== 32'd0) begin
              power_fail(read_order[reads_answered] == REG_CTRL ? POWER_CTRL : POWER_ERROR, entry,
                         $sformatf("read 0x%03h gave 0x%08h, expected 0x00000000", read_order[reads_answered],
                                   copy_rdata[0]));
            end
            read_open--;
            reads_answered++;
          end
        end
        // the master moves on after the edge
        if (release_edge >= 12) begin
          if (aw_fire) write_address_sent = 1'b1;
          if (w_fire) write_data_sent = 1'b1;
          if (ar_fire) begin
            read_open++;
            reads_sent++;
          end
        end
      end
      @(posedge clk);
      #1;
      if (write_address_sent) power_in.s_axi_awvalid = 1'b0;
      if (write_data_sent) power_in.s_axi_wvalid = 1'b0;
      if (reads_sent == 3) begin
        power_in.s_axi_arvalid = 1'b0;
      end else begin
        power_in.s_axi_araddr = read_order[reads_sent];
      end

      if (reads_answered == 3 && write_answered) finished = 1'b1;
      if (release_edge >= 40) begin
        power_fail(POWER_UNANSWERED, entry, $sformatf("%0d of 3 reads and %0d of 1 write answered", reads_answered,
                                                      int'(write_answered)));
        finished = 1'b1;
      end
    end
    if (copy_cull_bypass[0] !== 1'b0) power_fail(POWER_CTRL, -1, "cull_bypass is 1 after the reads");
    if (first_axi_edge >= 0 && first_axi_edge < 8) begin
      power_first_edge_count[first_axi_edge]++;
    end else begin
      power_first_edge_count[8]++;
    end
    begin
      int failures_after = 0;
      for (int k = 0; k < POWER_KINDS; k++) failures_after += power_failures[k];
      if (failures_after != failures_before) power_failed_runs++;
    end
    power_runs_done++;
  endtask

  initial begin
    for (int k = 0; k < POWER_KINDS; k++) power_failures[k] = 0;
    for (int k = 0; k <= 8; k++) power_first_edge_count[k] = 0;
    if ($value$plusargs("power_seed=%d", power_state) && power_state == '0) power_state = 32'd1;
    for (int index = 0; index < POWER_UPS; index++) begin
      power_up(index, index[0]);
    end
    $display("power-ups %0d, %0d failed: axi_clk edges %0d, ready or valid in reset %0d, first transfer %0d,",
             power_runs_done, power_failed_runs, power_failures[POWER_EDGE_PATTERN],
             power_failures[POWER_READY_IN_RESET], power_failures[POWER_FIRST_TRANSFER]);
    $display("  unasked or bad responses %0d, unanswered %0d, CTRL %0d, ERROR %0d, copies differ %0d",
             power_failures[POWER_RESPONSE], power_failures[POWER_UNANSWERED], power_failures[POWER_CTRL],
             power_failures[POWER_ERROR], power_failures[POWER_COPIES_DIFFER]);
    begin
      string counts;
      counts = "";
      for (int k = 0; k < 8; k++) counts = {counts, $sformatf(" %0d", power_first_edge_count[k])};
      $display("  first axi_clk edge at entry edges 0 to 7:%s, none in reset %0d", counts,
               power_first_edge_count[8]);
      $display("  on that edge, requests taken and dropped in %0d, responses taken in %0d", power_exempt_requests,
               power_exempt_responses);
    end
    power_done = 1'b1;
  end

  initial begin
    bit done;
    logic [31:0] data;
    logic [31:0] kept [COUNTERS];
    int release_edge;

    for (int i = 0; i < COUNTERS; i++) model_counter[i] = '0;

    // power-up with the shortest core reset
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (14) @(negedge clk);
    checks_on = 1;
    master_tick();

    phase_name = "register map";
    axi_read(REG_ID, 0, 1'b0, data, done);
    if (data !== ID_VALUE) fail("ID value");
    if (data !== RELEASE_ID) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, RELEASE_ID));
    read_all();
    write_ok(REG_CTRL, 32'hffff_ffff, 4'he);
    read_check(REG_CTRL);
    write_ok(REG_CTRL, 32'h0000_0001, 4'h1);
    read_check(REG_CTRL);
    write_ok(12'h02c, 32'hffff_ffff, 4'hf);
    write_ok(REG_STATUS, 32'hffff_ffff, 4'hf);
    write_ok(REG_ID, 32'h0, 4'hf);
    write_ok(12'h001, 32'h0, 4'hf);
    read_check(12'h02c);
    write_ok(12'h030, 32'hffff_ffff, 4'hf);
    read_check(12'h030);
    read_check(12'hffc);
    read_check(12'h001);
    read_all();
    // address before data and data before address
    axi_write(REG_CTRL, 32'h0, 4'hf, 6, 0, 1'b0, done);
    axi_write(REG_CTRL, 32'h1, 4'hf, 0, 7, 1'b0, done);
    read_check(REG_CTRL);

    phase_name = "counters and flags";
    event_rate = 50;
    error_rate = 30;
    for (int round = 0; round < 40; round++) begin
      read_all();
      write_ok(REG_COUNTER_CLEAR, 32'($urandom_range((1 << COUNTERS) - 1)), 4'($urandom_range(15)));
      read_all();
      write_ok(REG_ERROR, 32'($urandom_range(3)), 4'($urandom_range(15)));
      read_check(REG_ERROR);
      write_ok(REG_CTRL, 32'($urandom_range(1)), 4'hf);
    end
    // an error event in the cycle of its clear keeps the flag
    event_rate = 0;
    error_rate = 0;
    pulse_with_clear = 1'b1;
    for (int round = 0; round < 4; round++) begin
      error_pulse = 1'b1;
      repeat (2) master_tick();
      write_ok(REG_ERROR, 32'h3, 4'h1);
      read_check(REG_ERROR);
      if (model_errors != 2'b11) fail("error flags not modelled as kept by the event");
    end
    pulse_with_clear = 1'b0;
    event_rate = 50;
    // every cycle an event, so every clear meets one in the same cycle
    event_rate = 100;
    for (int round = 0; round < 10; round++) begin
      write_ok(REG_COUNTER_CLEAR, 32'h7f, 4'h1);
      read_all();
    end

    // counter 6 counts ev_refused, and its own clear leaves the other counters
    phase_name = "counter 6";
    event_rate = 0;
    repeat (4) master_tick();
    read_counters(kept);
    write_ok(REG_COUNTER_CLEAR, 32'h40, 4'h1);
    check_refused(32'd0, kept, "after a clear of counter 6");
    refused_pulses = 5;
    repeat (8) master_tick();
    check_refused(32'd5, kept, "after 5 refusals");

    // a clear of counter 6 and a refusal in the same cycle, the clear winning
    refused_with_clear = 1'b1;
    for (int round = 0; round < 4; round++) begin
      refused_pulses = 3 + round;
      repeat (8) master_tick();
      refused_clear_edge = -1;
      write_ok(REG_COUNTER_CLEAR, 32'h40, 4'h1);
      if (refused_clear_edge < 0) fail("no refusal driven in the cycle of the clear");
      if (model_counter[6] != 0) fail("counter 6 not modelled as cleared by the clear");
      check_refused(32'd0, kept, "after a clear with a refusal in its cycle");
    end
    refused_with_clear = 1'b0;

    // a clear of counter 6 alone while nothing else happens, so only the clear enables the status clock
    refused_pulses = 7;
    repeat (40) master_tick();
    check_refused(32'd7, kept, "before the clear while idle");
    write_ok(REG_COUNTER_CLEAR, 32'h40, 4'h1);
    check_refused(32'd0, kept, "after a clear of counter 6 alone while idle");

    // error flags raised on each axi_clk phase
    event_rate = 0;
    error_rate = 0;
    for (int phase = 0; phase < 2; phase++) begin
      write_ok(REG_ERROR, 32'h3, 4'h1);
      read_check(REG_ERROR);
      while (phase_sampled != phase[0]) master_tick();
      error_pulse = 1'b1;
      master_tick();
      master_tick();
      if (model_errors != 2'b11) fail("error flags not modelled as set");
      read_check(REG_ERROR);
    end

    // stall tree
    for (int low = 1; low < 6; low++) check_stall_timing(low);
    check_stall_timing(12);
    phase_name = "core reset during a stall";
    @(negedge clk);
    cand_ready = 1'b0;
    repeat (6) @(negedge clk);
    core_reset(2);
    repeat (20) @(negedge clk);
    cand_ready = 1'b1;
    master_tick();
    wait_interface();
    phase_name = "random stall";
    cand_rate = 40;
    event_rate = 30;
    repeat (200) master_tick();
    read_all();
    cand_rate = 0;
    cand_ready = 1'b1;

    // core reset sequence, shortest and longer, with a master holding its valids
    for (int length = 2; length < 12; length++) begin
      check_core_reset_timing(length);
      read_all();
    end

    // interface reset alone keeps the control register and counters
    phase_name = "interface reset alone";
    event_rate = 50;
    write_ok(REG_CTRL, 32'h1, 4'h1);
    write_ok(REG_COUNTER_CLEAR, 32'h15, 4'h1);
    write_ok(REG_ERROR, 32'h1, 4'h1);
    repeat (20) master_tick();
    interface_reset(1);
    wait_interface();
    read_check(REG_CTRL);
    read_all();

    // first access right after an interface reset
    phase_name = "access after interface reset";
    @(negedge clk);
    while (!axi_phase) @(negedge clk);
    s_axi_aresetn = 1'b0;
    @(negedge clk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    release_edge = cycle + 1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    #1;
    while (!(phase_sampled && s_axi_arready)) master_tick();
    if (cycle + 1 != release_edge + 2) fail($sformatf("read accepted at edge %0d, expected %0d", cycle + 1, release_edge + 2));
    master_tick();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    master_tick();
    while (!(phase_sampled && s_axi_rvalid)) master_tick();
    if (s_axi_rdata !== ID_VALUE) fail("ID after interface reset");
    master_tick();
    s_axi_rready = 1'b0;

    // resets in each cycle of a write crossing into clk
    event_rate = 30;
    error_rate = 20;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        traffic_with_reset(offset, kind);
      end
    end

    // both resets together at the shortest length
    phase_name = "both resets";
    fork
      core_reset(2);
      interface_reset(1);
    join
    wait_interface();
    read_all();

    // scan shift, axi_clk follows clk whatever the divider holds
    phase_name = "scan shift";
    @(negedge clk);
    scan_en = 1'b1;
    repeat (10) @(negedge clk);
    core_reset(3);
    repeat (30) @(negedge clk);
    cand_rate = 50;
    repeat (30) @(negedge clk);
    cand_rate = 0;
    cand_ready = 1'b1;
    scan_en = 1'b0;
    core_reset(2);
    master_tick();
    wait_interface();
    read_all();

    wait (power_done);
    $display("control_regs_tb: %0d reads checked, %0d axi_clk edges in reset, %0d errors", reads_checked, axi_reset_edges, errors);
    if (errors != 0) $fatal(1, "control_regs_tb FAILED");
    $display("control_regs_tb PASSED");
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "control_regs_tb timed out in %s at edge %0d", phase_name, cycle);
  end

endmodule
