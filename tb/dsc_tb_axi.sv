// AXI4-Lite master and protocol monitor, stepping on the axi_clk edges that axi_phase marks
module dsc_tb_axi (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  realtime drive_delay = 0.2;
  logic [31:0] random_state = 32'h6a09_e667;
  int errors = 0;
  bit checking = 1'b0;
  bit abort = 1'b0;
  int cycle = 0;
  int edges = 0;

  // handshakes at the coming axi_clk edge, sampled before it
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  logic [1:0] sampled_bresp;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;
  int aw_fire_cycle = 0;

  // outstanding requests for the monitor
  int writes_addressed = 0;
  int writes_data = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [33:0] r_held_value = '0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] register interface: %s", $realtime, message);
    $error("register interface: %s", message);
  endfunction

  // A reset of either side ends every open request.
  task automatic forget();
    writes_addressed = 0;
    writes_data = 0;
    writes_open = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
  endtask

  // Drop every request at the next drive point
  task automatic release_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // sample and monitor
  always @(negedge clk) begin
    aw_fire = axi_phase === 1'b1 && awvalid && awready === 1'b1;
    w_fire = axi_phase === 1'b1 && wvalid && wready === 1'b1;
    ar_fire = axi_phase === 1'b1 && arvalid && arready === 1'b1;
    b_fire = axi_phase === 1'b1 && bready && bvalid === 1'b1;
    r_fire = axi_phase === 1'b1 && rready && rvalid === 1'b1;
    sampled_bresp = bresp;
    sampled_rdata = rdata;
    sampled_rresp = rresp;
    if (aw_fire) begin
      aw_fire_cycle = cycle;
    end

    if (checking && axi_phase === 1'b1 && aresetn) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        fail($sformatf("unknown handshake output aw %b w %b ar %b b %b r %b", awready, wready, arready, bvalid, rvalid));
      end
      if (b_held && bvalid !== 1'b1) begin
        fail("bvalid fell before bready");
      end
      if (r_held && (rvalid !== 1'b1 || {rresp, rdata} !== r_held_value)) begin
        fail($sformatf("read response changed before rready: %h to %b %h", r_held_value, rvalid, {rresp, rdata}));
      end
      if (bvalid === 1'b1 && writes_open == 0) begin
        fail("bvalid with no open write");
      end
      if (rvalid === 1'b1 && reads_open == 0) begin
        fail("rvalid with no open read");
      end
      b_held = bvalid === 1'b1 && !bready;
      r_held = rvalid === 1'b1 && !rready;
      r_held_value = {rresp, rdata};
      if (aw_fire) begin
        writes_addressed++;
      end
      if (w_fire) begin
        writes_data++;
      end
      while (writes_addressed > 0 && writes_data > 0) begin
        writes_addressed--;
        writes_data--;
        writes_open++;
      end
      if (b_fire) begin
        writes_open--;
      end
      if (ar_fire) begin
        reads_open++;
      end
      if (r_fire) begin
        reads_open--;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (axi_phase === 1'b1) begin
      edges++;
    end
  end

  // Step to the drive point after the next clk edge; returns 1 when that edge was an axi_clk edge.
  task automatic step(output bit axi_edge);
    bit phase;
    @(negedge clk);
    phase = axi_phase === 1'b1;
    @(posedge clk);
    #(drive_delay);
    axi_edge = phase;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    bit aw_done;
    bit w_done;
    bit axi_edge;
    int order;
    int wait_b;
    aborted = 1'b0;
    response = 2'bxx;
    order = next_random() % 4;
    wait_b = next_random() % 3;

    // address and data, in either order or together
    awaddr = address;
    wdata = value;
    wstrb = strobe;
    awvalid = order != 2;
    wvalid = order != 1;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      step(axi_edge);
      if (abort) begin
        release_all();
        aborted = 1'b1;
        return;
      end
      if (aw_fire && awvalid) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_fire && wvalid) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (axi_edge && aw_done && !w_done) begin
        wvalid = 1'b1;
      end
      if (axi_edge && w_done && !aw_done) begin
        awvalid = 1'b1;
      end
    end

    // response
    bready = wait_b == 0;
    forever begin
      step(axi_edge);
      if (abort) begin
        release_all();
        aborted = 1'b1;
        return;
      end
      if (b_fire && bready) begin
        bready = 1'b0;
        response = sampled_bresp;
        break;
      end
      if (axi_edge) begin
        if (wait_b > 0) begin
          wait_b--;
        end
        bready = wait_b == 0;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                      output bit aborted);
    bit axi_edge;
    int wait_r;
    aborted = 1'b0;
    value = 'x;
    response = 2'bxx;
    wait_r = next_random() % 3;

    araddr = address;
    arvalid = 1'b1;
    forever begin
      step(axi_edge);
      if (abort) begin
        release_all();
        aborted = 1'b1;
        return;
      end
      if (ar_fire && arvalid) begin
        arvalid = 1'b0;
        break;
      end
    end

    rready = wait_r == 0;
    forever begin
      step(axi_edge);
      if (abort) begin
        release_all();
        aborted = 1'b1;
        return;
      end
      if (r_fire && rready) begin
        rready = 1'b0;
        value = sampled_rdata;
        response = sampled_rresp;
        break;
      end
      if (axi_edge) begin
        if (wait_r > 0) begin
          wait_r--;
        end
        rready = wait_r == 0;
      end
    end
  endtask

  // checked accesses
  task automatic write_ok(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    logic [1:0] response;
    bit aborted;
    write(address, value, strobe, response, aborted);
    if (!aborted && response !== 2'b00) begin
      fail($sformatf("write %h: response %b", address, response));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    read(address, value, response, aborted);
    if (!aborted && response !== 2'b00) begin
      fail($sformatf("read %h: response %b", address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_ok(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
    end
  endtask

endmodule
