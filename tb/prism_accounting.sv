// Cycle accounting of the culler's input over the workload run's steady window
module prism_accounting_top;

  dsc_tb bench ();

  prism_accounting u_accounting ();

endmodule

module prism_accounting;

  // cycle classes
  localparam int ACCEPTED = 0;
  localparam int REFUSED_BOTH_FULL = 1;
  localparam int REFUSED_OUTPUT_FULL = 2;
  localparam int REFUSED_OTHER = 3;
  localparam int TOKEN = 4;
  localparam int RESERVATION = 5;
  localparam int HELD_BACK = 6;
  localparam int ALL_BUSY = 7;
  localparam int GROUP_CLOSE = 8;
  localparam int QUEUED_BEHIND_FETCH = 9;
  localparam int FETCH = 10;
  localparam int HEADER = 11;
  localparam int ROUND_TRIP_ALL = 12;
  localparam int ROUND_TRIP_PORT = 13;
  localparam int ROUND_TRIP_SOURCE = 14;
  localparam int DESCRIPTOR = 15;
  localparam int INPUT_SOURCE = 16;
  localparam int INPUT_LOADING = 17;
  localparam int INPUT_HELD = 18;
  localparam int STALLED = 19;
  localparam int OTHER = 20;
  localparam int CLASSES = 21;

  // emitter to culler input: item register and four box stages
  localparam int STAGES = 5;

  // largest queue depth in the histograms
  localparam int MAX_DEPTH = 64;

  string class_name [CLASSES] = '{
    "accepted",
    "refused: output queue full, broadcast queue full",
    "refused: output queue full, broadcast queue not full",
    "refused: other",
    "end-of-group token",
    "waiting: node queued, pop blocked by reservation",
    "waiting: leaf-producing node held back",
    "waiting: triangle loaded, every context busy",
    "waiting: triangle loaded, group still closing",
    "latency: store read, more nodes queued",
    "latency: store read, nothing queued",
    "latency: header read of a new triangle",
    "round trip: every context live, nothing queued",
    "round trip: a context free, record arriving",
    "round trip: a context free, source idle",
    "input: triangle loaded, no group descriptor",
    "input: no triangle, source idle",
    "input: no triangle, record arriving",
    "input: no triangle, port held by the loader",
    "stalled",
    "other"
  };

  // probes
  logic       clk;
  logic       run;
  logic       prism_valid;
  logic       prism_ready;
  logic       prism_token;
  logic       advance;
  logic       inject;
  logic [4:0] stage_valid;
  int         out_count;
  logic       head_done;
  int         queue_used;
  logic       tri_valid;
  logic       tri_ready;
  logic [4:0] slot_loaded;
  logic [2:0] read_slot;
  logic       loaded;
  int         live_contexts;
  int         contexts;
  logic [1:0] desc_held;
  logic       parity;
  logic       closing;
  logic [2:0] start_state;
  logic       start_go;
  logic       fetch_valid;
  logic       pop_any;
  logic       fetch_free;
  logic [3:0] queued;
  logic       can3;
  logic       reserve_blocked;
  int         queued_nodes;

  assign clk = bench.clk;
  assign run = bench.dut.u_prism_path.run_q;
  assign prism_valid = bench.dut.u_prism_path.prism_valid;
  assign prism_ready = bench.dut.u_prism_path.prism_ready;
  assign prism_token = bench.dut.u_prism_path.prism_token;
  assign advance = bench.dut.u_prism_path.u_walker.advance;
  assign inject = bench.dut.u_prism_path.u_walker.emit_valid | bench.dut.u_prism_path.u_walker.root_any
                  | bench.dut.u_prism_path.u_walker.token_now;
  assign stage_valid = {bench.dut.u_prism_path.u_walker.u_box.valid4, bench.dut.u_prism_path.u_walker.u_box.valid3,
                        bench.dut.u_prism_path.u_walker.u_box.valid2, bench.dut.u_prism_path.u_walker.u_box.valid1,
                        bench.dut.u_prism_path.u_walker.item_valid};
  assign out_count = int'(bench.dut.u_prism_path.u_culler.out_count);
  assign head_done = bench.dut.u_prism_path.u_culler.head_done;
  assign queue_used = int'(bench.dut.u_tile_bus.q_used);
  assign tri_valid = bench.dut.tri_valid;
  assign tri_ready = bench.dut.tri_ready;
  assign slot_loaded = bench.dut.u_prism_path.u_walker.slot_loaded;
  assign read_slot = bench.dut.u_prism_path.u_walker.read_slot;
  assign loaded = (read_slot < 3'd5) && slot_loaded[read_slot];
  assign live_contexts = $countones(bench.dut.u_prism_path.u_walker.ctx_valid);
  assign contexts = $bits(bench.dut.u_prism_path.u_walker.ctx_valid);
  assign desc_held = bench.dut.u_prism_path.u_walker.desc_usable;
  assign parity = bench.dut.u_prism_path.u_walker.parity;
  assign closing = bench.dut.u_prism_path.u_walker.closing;
  assign start_state = bench.dut.u_prism_path.u_walker.start_state;
  assign start_go = bench.dut.u_prism_path.u_walker.start_go;
  assign fetch_valid = bench.dut.u_prism_path.u_walker.fetch_valid;
  assign pop_any = bench.dut.u_prism_path.u_walker.pop_any;
  assign fetch_free = bench.dut.u_prism_path.u_walker.fetch_free;
  assign queued = {bench.dut.u_prism_path.u_walker.ready3, bench.dut.u_prism_path.u_walker.ready2,
                   bench.dut.u_prism_path.u_walker.ready1, bench.dut.u_prism_path.u_walker.ready0};
  assign can3 = bench.dut.u_prism_path.u_walker.can3;
  assign reserve_blocked = (queued[0] & ~bench.dut.u_prism_path.u_walker.can0)
                           | (queued[1] & ~bench.dut.u_prism_path.u_walker.can1)
                           | (queued[2] & ~bench.dut.u_prism_path.u_walker.can2);

  assign queued_nodes = int'(bench.dut.u_prism_path.u_walker.u_queue0.count)
                        + int'(bench.dut.u_prism_path.u_walker.u_queue1.count)
                        + int'(bench.dut.u_prism_path.u_walker.u_queue2.count)
                        + int'(bench.dut.u_prism_path.u_walker.u_queue3.count);

  // why the emitter injects nothing this cycle
  function automatic int bubble_reason();
    if (queued != 4'd0 && fetch_free && !pop_any) begin
      if (queued[3] && !can3)
        return HELD_BACK;
      if (reserve_blocked)
        return RESERVATION;
      return OTHER;
    end
    if (loaded && start_state == 3'd0 && !start_go && desc_held[closing ? ~parity : parity]) begin
      if (live_contexts == contexts)
        return ALL_BUSY;
      if (closing)
        return GROUP_CLOSE;
      return OTHER;
    end
    if (queued_nodes > int'(pop_any))
      return QUEUED_BEHIND_FETCH;
    if (fetch_valid || pop_any)
      return FETCH;
    if (start_state != 3'd0 || start_go)
      return HEADER;
    if (live_contexts == contexts)
      return ROUND_TRIP_ALL;
    if (live_contexts != 0)
      return tri_valid ? ROUND_TRIP_PORT : ROUND_TRIP_SOURCE;
    if (loaded)
      return DESCRIPTOR;
    if (!tri_valid)
      return INPUT_SOURCE;
    return tri_ready ? INPUT_LOADING : INPUT_HELD;
  endfunction

  // window from the counter clear to the 85% point
  bit          armed = 1'b0;
  bit          in_window = 1'b0;
  bit          window_done = 1'b0;
  int          window_cycles = 0;
  int          counts [CLASSES];
  int          out_depth;
  int          queue_depth;
  int          out_histogram [MAX_DEPTH+1];
  int          queue_histogram [MAX_DEPTH+1];
  int          burst_histogram [int];
  int          burst = 0;
  int          bursts = 0;
  int          longest_burst = 0;
  int          port_histogram [4];
  int          loader_no_slot = 0;
  int          fetch_reads = 0;
  int          repeat_reads = 0;
  int          last_fetch_address = -1;
  int          loader_store_busy = 0;
  int          slots_histogram [6];
  int          store_histogram [4];
  int          offered_events = 0;
  int          prism_events = 0;
  int          refused_events = 0;
  bit          refused_cleared = 1'b0;
  bit          refused_sampled = 1'b0;
  logic [31:0] refused_counter = 'x;
  int          mismatches = 0;
  int          shadow_reason [STAGES];
  bit          shadow_valid [STAGES];
  bit          report_done = 1'b0;

  initial begin
    for (int k = 0; k < CLASSES; k++)
      counts[k] = 0;
    out_depth = bench.dut.u_prism_path.u_culler.OUT_DEPTH;
    queue_depth = bench.dut.u_tile_bus.QUEUE_DEPTH;
    for (int k = 0; k <= MAX_DEPTH; k++) begin
      out_histogram[k] = 0;
      queue_histogram[k] = 0;
    end
    for (int k = 0; k < 6; k++)
      slots_histogram[k] = 0;
    for (int k = 0; k < 4; k++) begin
      port_histogram[k] = 0;
      store_histogram[k] = 0;
    end
    for (int k = 0; k < STAGES; k++) begin
      shadow_reason[k] = OTHER;
      shadow_valid[k] = 1'b0;
    end
  end

  function automatic void close_burst();
    if (burst > 0) begin
      bursts++;
      if (burst > longest_burst)
        longest_burst = burst;
      if (burst_histogram.exists(burst))
        burst_histogram[burst]++;
      else
        burst_histogram[burst] = 1;
    end
    burst = 0;
  endfunction

  // Sampled in the low half of the cycle, where the values are those that the next edge takes.
  always @(negedge clk) begin
    int cycle_class;
    bit refused;

    // shadow of the valid bits of the five stages
    for (int k = 0; k < STAGES; k++) begin
      if (shadow_valid[k] !== stage_valid[k] && bench.test == "workload" && in_window) begin
        mismatches++;
        if (mismatches <= 5)
          $display("prism accounting: stage %0d valid %b in the shadow, %b in the walker", k, shadow_valid[k], stage_valid[k]);
      end
    end

    // class of this cycle at the culler input
    refused = 1'b0;
    if (!run) begin
      cycle_class = STALLED;
    end else if (prism_valid && prism_token) begin
      cycle_class = TOKEN;
    end else if (prism_valid && prism_ready) begin
      cycle_class = ACCEPTED;
    end else if (prism_valid) begin
      refused = 1'b1;
      if (out_count == out_depth && queue_used == queue_depth)
        cycle_class = REFUSED_BOTH_FULL;
      else if (out_count == out_depth)
        cycle_class = REFUSED_OUTPUT_FULL;
      else
        cycle_class = REFUSED_OTHER;
    end else begin
      cycle_class = shadow_valid[STAGES-1] ? OTHER : shadow_reason[STAGES-1];
    end

    if (in_window) begin
      window_cycles++;
      counts[cycle_class]++;
      out_histogram[out_count]++;
      queue_histogram[queue_used]++;
      port_histogram[{tri_valid, tri_ready}]++;
      slots_histogram[$countones(bench.dut.u_prism_path.u_loader.slot_busy)]++;
      if (bench.dut.u_prism_path.u_walker.fetch_read) begin
        fetch_reads++;
        if (int'(bench.dut.u_prism_path.u_walker.fetch_addr) == last_fetch_address)
          repeat_reads++;
        last_fetch_address = int'(bench.dut.u_prism_path.u_walker.fetch_addr);
      end
      if (bench.dut.u_prism_path.u_loader.head_valid && !bench.dut.u_prism_path.u_loader.discarding) begin
        if (!bench.dut.u_prism_path.u_loader.write_request)
          loader_no_slot++;
        else if (bench.dut.u_prism_path.mem_read)
          loader_store_busy++;
      end
      store_histogram[{bench.dut.u_prism_path.mem_read, bench.dut.u_prism_path.write_request}]++;
      offered_events += int'(bench.dut.ev_offered);
      prism_events += int'(bench.dut.ev_prism);
      refused_events += int'(bench.dut.ev_refused);
      if (refused)
        burst++;
      else
        close_burst();
    end

    // shift the shadow with the walker
    if (run && advance) begin
      for (int k = STAGES - 1; k > 0; k--) begin
        shadow_reason[k] = shadow_reason[k-1];
        shadow_valid[k] = shadow_valid[k-1];
      end
      shadow_valid[0] = inject;
      shadow_reason[0] = inject ? OTHER : bubble_reason();
    end

    // window edges
    // Counter 6 is sampled one cycle after the window's last cycle, once the edge that ends that
    // cycle has counted its refusal. The clear that opens the window must also clear counter 6.
    if (bench.test == "workload") begin
      if (window_done && !refused_sampled) begin
        refused_counter = bench.dut.u_regs.counter[6];
        refused_sampled = 1'b1;
      end
      if (in_window && bench.u_cands.received >= bench.meta[2] * 85 / 100) begin
        in_window = 1'b0;
        window_done = 1'b1;
        close_burst();
      end
      if (!armed && bench.dut.u_regs.counter_clear[1]) begin
        armed = 1'b1;
        in_window = 1'b1;
        refused_cleared = bench.dut.u_regs.counter_clear[6];
      end
    end
  end

  function automatic string share(input int count, input int total);
    return $sformatf("%6.2f%%", 100.0 * real'(count) / real'(total));
  endfunction

  final begin
    int total;
    int offered;
    int waiting;
    int latency;
    int input_limited;
    int round_trip;
    int refused;
    int failures;
    failures = 0;
    if (bench.test != "workload") begin
      $display("PRISM ACCOUNTING FAIL: the accounting needs +test=workload");
    end else if (!window_done || window_cycles == 0) begin
      $display("PRISM ACCOUNTING FAIL: the steady window never %s", armed ? "ended" : "started");
    end else begin
      total = 0;
      for (int k = 0; k < CLASSES; k++)
        total += counts[k];
      refused = counts[REFUSED_BOTH_FULL] + counts[REFUSED_OUTPUT_FULL] + counts[REFUSED_OTHER];
      offered = counts[ACCEPTED] + refused;
      waiting = counts[RESERVATION] + counts[HELD_BACK] + counts[ALL_BUSY] + counts[GROUP_CLOSE];
      latency = counts[QUEUED_BEHIND_FETCH] + counts[FETCH] + counts[HEADER];
      round_trip = counts[ROUND_TRIP_ALL] + counts[ROUND_TRIP_PORT] + counts[ROUND_TRIP_SOURCE];
      input_limited = counts[DESCRIPTOR] + counts[INPUT_SOURCE] + counts[INPUT_LOADING] + counts[INPUT_HELD];

      $display("prism accounting over %0d cycles", window_cycles);
      $display("  %-56s %8s %8s", "class", "cycles", "share");
      for (int k = 0; k < CLASSES; k++)
        $display("  %-56s %8d %s", class_name[k], counts[k], share(counts[k], window_cycles));
      $display("  %-56s %8d %s", "offered, non-token", offered, share(offered, window_cycles));
      $display("  %-56s %8d %s", "waiting work, nothing emitted", waiting, share(waiting, window_cycles));
      $display("  %-56s %8d %s", "fetch and header latency", latency, share(latency, window_cycles));
      $display("  %-56s %8d %s", "round trips with nothing queued", round_trip, share(round_trip, window_cycles));
      $display("  %-56s %8d %s", "input-limited", input_limited, share(input_limited, window_cycles));
      $display("  %-56s %8d", "sum of the classes", total);
      $display("prism accounting events: ev_prism %0d ev_offered %0d ev_refused %0d", prism_events, offered_events, refused_events);
      $display("prism accounting figure, refused cycles per accepted prism: %0.4f", real'(refused) / real'(counts[ACCEPTED]));
      $display("prism accounting figure, offered: %0.4f", real'(offered) / real'(counts[ACCEPTED]));
      $display("prism accounting figure, offered and waiting work: %0.4f",
               real'(offered + waiting) / real'(counts[ACCEPTED]));
      $display("prism accounting figure, offered, waiting work and latency: %0.4f",
               real'(offered + waiting + latency) / real'(counts[ACCEPTED]));
      $display("prism accounting figure, every cycle with a live or loaded triangle: %0.4f",
               real'(offered + waiting + latency + round_trip) / real'(counts[ACCEPTED]));

      $display("output queue occupancy, %0d entries (entries: cycles)", out_depth);
      for (int k = 0; k <= out_depth; k++)
        $display("  %0d: %8d %s", k, out_histogram[k], share(out_histogram[k], window_cycles));
      $display("broadcast queue occupancy, %0d entries (entries: cycles)", queue_depth);
      for (int k = 0; k <= queue_depth; k++)
        $display("  %0d: %8d %s", k, queue_histogram[k], share(queue_histogram[k], window_cycles));
      $display("triangle port (cycles)");
      $display("  beat taken:             %8d %s", port_histogram[3], share(port_histogram[3], window_cycles));
      $display("  beat held, ready low:   %8d %s", port_histogram[2], share(port_histogram[2], window_cycles));
      $display("  no beat, ready high:    %8d %s", port_histogram[1], share(port_histogram[1], window_cycles));
      $display("  no beat, ready low:     %8d %s", port_histogram[0], share(port_histogram[0], window_cycles));
      $display("  loader beat waits for a free slot:   %8d %s", loader_no_slot, share(loader_no_slot, window_cycles));
      $display("  loader beat waits for a walker read: %8d %s", loader_store_busy, share(loader_store_busy, window_cycles));
      $display("slots in use (slots: cycles)");
      for (int k = 0; k < 6; k++)
        $display("  %0d: %8d %s", k, slots_histogram[k], share(slots_histogram[k], window_cycles));
      $display("pyramid store port (cycles)");
      $display("  walker read:            %8d %s", store_histogram[2] + store_histogram[3],
               share(store_histogram[2] + store_histogram[3], window_cycles));
      $display("  loader write:           %8d %s", store_histogram[1], share(store_histogram[1], window_cycles));
      $display("  write waiting on a read:%8d %s", store_histogram[3], share(store_histogram[3], window_cycles));
      $display("  unused:                 %8d %s", store_histogram[0], share(store_histogram[0], window_cycles));
      $display("  fetch reads:            %8d, of them the word of the previous fetch: %0d", fetch_reads, repeat_reads);
      $display("refusal bursts: %0d, longest %0d cycles", bursts, longest_burst);
      foreach (burst_histogram[length])
        $display("  length %0d: %0d", length, burst_histogram[length]);

      // checks
      if (total != window_cycles) begin
        $display("classes sum to %0d, window has %0d cycles", total, window_cycles);
        failures++;
      end
      if (counts[OTHER] != 0 || counts[REFUSED_OTHER] != 0) begin
        $display("%0d cycles left unclassified", counts[OTHER] + counts[REFUSED_OTHER]);
        failures++;
      end
      if (mismatches != 0) begin
        $display("the shadow pipeline lost step with the walker in %0d cycles", mismatches);
        failures++;
      end
      if (offered_events == offered + waiting && waiting != 0)
        $display("ev_offered counts offered cycles and waiting work");
      else if (offered_events == offered)
        $display("ev_offered counts offered cycles");
      else begin
        $display("ev_offered gives %0d, the classes %0d offered and %0d waiting", offered_events, offered, waiting);
        failures++;
      end
      if (counts[ACCEPTED] != prism_events) begin
        $display("the classes give %0d accepted, ev_prism %0d", counts[ACCEPTED], prism_events);
        failures++;
      end

      // REFUSED_CYCLES over the window against the refused classes
      $display("REFUSED_CYCLES %0d at the window end, the refused classes %0d", refused_counter, refused);
      if (!refused_cleared) begin
        $display("the clear that opened the window left counter 6 counting");
        failures++;
      end
      if (!refused_sampled || refused_counter !== 32'(refused)) begin
        $display("REFUSED_CYCLES differs from the refused classes");
        failures++;
      end
      if (failures == 0)
        $display("PRISM ACCOUNTING PASS");
      else
        $display("PRISM ACCOUNTING FAIL");
    end
  end

endmodule
