// Candidate receiver and checker against the expected candidates of a case
module dsc_tb_candidates (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [31:0] cand_id,
  input  logic [63:0] cand_mask
);

  localparam int DEPTH = 1 << 16;
  localparam int GROUP_DEPTH = 1 << 12;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_PHASE = 4;
  localparam int READY_SWAP = 5;
  localparam int READY_FILL = 6;
  localparam int READY_FILL_SWAP = 7;

  // steps of a stall with single-cycle releases
  localparam int FILL_RUN = 0;
  localparam int FILL_DROP = 1;
  localparam int FILL_HOLD = 2;
  localparam int FILL_RELEASE = 3;

  // The gates close 4 edges after cand_ready is sampled low, so after 5 low samples nothing reaches the
  // output from the edge before a release until 4 edges after it, and releases 2 edges apart see only
  // what was held there.
  localparam int FILL_HOLD_CYCLES = 5;
  localparam int FILL_RELEASE_EDGES = 5;
  localparam int FILL_SWAP_OFFSETS = 24;
  localparam int HELD_CANDIDATES = 2;

  logic [111:0] expected [0:DEPTH-1];
  bit taken [0:DEPTH-1];
  int group_start [0:GROUP_DEPTH-1];
  int group_end [0:GROUP_DEPTH-1];
  int group_left [0:GROUP_DEPTH-1];
  int expected_count = 0;
  int group_count = 0;
  int current_group = 0;

  int received = 0;
  int arrival_cycle [0:DEPTH-1];
  int errors = 0;
  bit checking = 1'b0;
  int cycle = 0;

  int mode = READY_HIGH;
  int random_percent = 50;
  logic [31:0] random_state = 32'h2545_f491;
  realtime drive_delay = 0.2;

  // phase sweep state
  int phase_offset = 0;
  int phase_wait = -1;
  int phase_low = 0;
  int phase_lengths [0:8] = '{1, 2, 3, 4, 5, 6, 8, 13, 40};
  int phase_stalls = 0;

  // stalls between the last candidate of a group and the first of the next
  bit group_closed = 1'b0;
  int swap_wait = -1;
  int swap_low = 0;
  int swap_stalls = 0;

  // stalls released one cycle at a time
  int fill_step = FILL_RUN;
  int fill_settle = 0;
  int fill_wait = 0;
  int fill_held = 0;
  int fill_release = 0;
  int fill_taken = 0;
  bit fill_phase = 1'b0;
  int fill_group = -1;
  int fill_stalls = 0;
  int fill_swaps = 0;
  int fill_doubles [0:1] = '{0, 0};

  // valid/ready rule
  bit held = 1'b0;
  logic [95:0] held_value = '0;

  initial begin
    cand_ready = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] candidate check: %s", $realtime, message);
    $error("candidate check: %s", message);
  endfunction

  // case loading
  task automatic load(input string path, input int count, input int groups);
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = 'x;
      taken[i] = 1'b0;
    end
    if (count > 0) begin
      $readmemh(path, expected);
    end
    expected_count = count;
    group_count = groups;
    for (int g = 0; g < GROUP_DEPTH; g++) begin
      group_start[g] = 0;
      group_end[g] = 0;
      group_left[g] = 0;
    end
    for (int i = 0; i < count; i++) begin
      int g;
      g = int'(expected[i][111:96]);
      if ($isunknown(expected[i]) || g >= groups || g >= GROUP_DEPTH) begin
        fail($sformatf("expected line %0d unreadable or out of range (group %0d of %0d)", i, g, groups));
        continue;
      end
      if (i > 0 && g < int'(expected[i-1][111:96])) begin
        fail($sformatf("expected line %0d out of group order", i));
      end
      if (group_left[g] == 0) begin
        group_start[g] = i;
      end
      group_end[g] = i + 1;
      group_left[g]++;
    end
    restart();
  endtask

  task automatic restart();
    for (int i = 0; i < DEPTH; i++) begin
      taken[i] = 1'b0;
    end
    for (int g = 0; g < GROUP_DEPTH; g++) begin
      group_left[g] = (g < group_count) ? group_end[g] - group_start[g] : 0;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (i > group_start[int'(expected[i][111:96])] && expected[i][95:64] == expected[i-1][95:64]) begin
        group_left[int'(expected[i][111:96])] = group_left[int'(expected[i][111:96])];
      end
    end
    current_group = 0;
    received = 0;
    held = 1'b0;
    group_closed = 1'b0;
    swap_wait = -1;
    swap_low = 0;
    fill_step = FILL_RUN;
    fill_settle = 2;
    fill_group = -1;
  endtask

  // After a reset the port may drop a presented candidate.
  task automatic forget_held();
    held = 1'b0;
  endtask

  function automatic bit complete();
    return received == expected_count;
  endfunction

  function automatic int missing();
    return expected_count - received;
  endfunction

  // Every expected candidate arrived and nothing else: call once traffic has drained.
  function automatic void final_check(input string label);
    if (received != expected_count) begin
      for (int i = 0, shown = 0; i < expected_count && shown < 4; i++) begin
        if (!taken[i]) begin
          fail($sformatf("%s: missing candidate group %0d id %h mask %h", label, expected[i][111:96], expected[i][95:64], expected[i][63:0]));
          shown++;
        end
      end
      fail($sformatf("%s: %0d of %0d candidates received", label, received, expected_count));
    end
  endfunction

  function automatic void accept(input logic [31:0] id, input logic [63:0] mask);
    int found;
    if ($isunknown({id, mask})) begin
      fail($sformatf("unknown candidate id %h mask %h", id, mask));
      return;
    end
    while (current_group < group_count && group_left[current_group] == 0) begin
      current_group++;
    end
    if (current_group >= group_count) begin
      fail($sformatf("extra candidate id %h mask %h after the last group", id, mask));
      return;
    end

    found = -1;
    for (int i = group_start[current_group]; i < group_end[current_group]; i++) begin
      if (!taken[i] && expected[i][95:64] == id && expected[i][63:0] == mask) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      taken[found] = 1'b1;
      group_left[current_group]--;
      group_closed = group_left[current_group] == 0;
      arrival_cycle[received] = cycle;
      received++;
      return;
    end

    // diagnose
    for (int i = group_start[current_group]; i < group_end[current_group]; i++) begin
      if (!taken[i] && expected[i][95:64] == id) begin
        fail($sformatf("group %0d id %h: mask %h, expected %h", current_group, id, mask, expected[i][63:0]));
        return;
      end
    end
    for (int g = current_group + 1; g < group_count; g++) begin
      for (int i = group_start[g]; i < group_end[g]; i++) begin
        if (!taken[i] && expected[i][95:64] == id && expected[i][63:0] == mask) begin
          fail($sformatf("candidate id %h of group %0d came while group %0d still lacks %0d", id, g, current_group, group_left[current_group]));
          return;
        end
      end
    end
    fail($sformatf("unexpected or repeated candidate id %h mask %h in group %0d", id, mask, current_group));
  endfunction

  // Start a stall whose first low sample comes a given number of edges after a transfer
  task automatic start_fill(input int index);
    fill_wait = index % 4;
    fill_phase = 1'((index + index / 4) % 2);
    fill_step = FILL_DROP;
  endtask

  task automatic end_release();
    if (fill_taken > HELD_CANDIDATES) begin
      fail($sformatf("%0d candidates left the output while the pipeline was held, at most %0d may be in flight", fill_taken, HELD_CANDIDATES));
    end
    if (fill_taken == HELD_CANDIDATES) begin
      fill_doubles[fill_phase]++;
    end
  endtask

  // receive and check
  initial begin
    bit fire;
    forever begin
      @(negedge clk);
      fire = cand_valid === 1'b1 && cand_ready;
      if (checking) begin
        if ($isunknown(cand_valid)) begin
          fail("cand_valid unknown");
        end
        if (held && cand_valid !== 1'b1) begin
          fail($sformatf("cand_valid fell without a transfer, id %h", held_value[95:64]));
        end else if (held && {cand_id, cand_mask} !== held_value) begin
          fail($sformatf("candidate changed while waiting: %h to %h", held_value, {cand_id, cand_mask}));
        end
        if (fire) begin
          accept(cand_id, cand_mask);
        end
        held = cand_valid === 1'b1 && !cand_ready;
        held_value = {cand_id, cand_mask};
      end

      @(posedge clk);
      cycle++;
      #(drive_delay);
      if (fire && mode == READY_PHASE && phase_wait < 0 && phase_low == 0) begin
        phase_wait = phase_offset;
        phase_offset = (phase_offset + 1) % 16;
      end
      if (mode == READY_SWAP && group_closed && swap_wait < 0 && swap_low == 0) begin
        group_closed = 1'b0;
        swap_wait = swap_stalls % 12;
      end

      // fill stalls: after settling, or at a set distance from the end of each group
      if (fire && mode == READY_FILL && fill_step == FILL_RUN) begin
        if (fill_settle > 0) begin
          fill_settle--;
        end else begin
          start_fill(fill_stalls);
          fill_stalls++;
        end
      end
      if (fire && mode == READY_FILL_SWAP && fill_step == FILL_RUN && current_group != fill_group
          && group_left[current_group] == (fill_swaps % FILL_SWAP_OFFSETS) / 4) begin
        fill_group = current_group;
        start_fill(fill_swaps);
        fill_swaps++;
      end
      case (mode)
        READY_HIGH: cand_ready = 1'b1;
        READY_SWAP: begin
          if (swap_low > 0) begin
            cand_ready = 1'b0;
            swap_low--;
          end else if (swap_wait == 0) begin
            cand_ready = 1'b0;
            swap_wait = -1;
            swap_low = swap_stalls % 7;
            swap_stalls++;
          end else begin
            if (swap_wait > 0) begin
              swap_wait--;
            end
            cand_ready = 1'b1;
          end
        end
        READY_FILL, READY_FILL_SWAP: begin
          case (fill_step)
            FILL_DROP: begin
              cand_ready = fill_wait > 0;
              if (fill_wait > 0) begin
                fill_wait--;
              end else begin
                fill_held = 1;
                fill_step = FILL_HOLD;
              end
            end
            FILL_HOLD: begin
              // axi_phase now tells whether the next edge is an axi_clk edge
              if (fill_held >= FILL_HOLD_CYCLES && axi_phase === fill_phase) begin
                cand_ready = 1'b1;
                fill_release = 0;
                fill_taken = 0;
                fill_step = FILL_RELEASE;
              end else begin
                cand_ready = 1'b0;
                fill_held++;
              end
            end
            FILL_RELEASE: begin
              if (fill_release % 2 == 0) begin
                fill_taken += int'(fire);
              end
              fill_release++;
              cand_ready = fill_release % 2 == 0 && fill_release < FILL_RELEASE_EDGES;
              if (fill_release == FILL_RELEASE_EDGES) begin
                end_release();
                fill_settle = 2;
                fill_step = FILL_RUN;
              end
            end
            default: cand_ready = 1'b1;
          endcase
        end
        READY_LOW: cand_ready = 1'b0;
        READY_TOGGLE: cand_ready = !cand_ready;
        READY_RANDOM: cand_ready = (next_random() % 100) < random_percent;
        READY_PHASE: begin
          if (phase_low > 0) begin
            cand_ready = 1'b0;
            phase_low--;
          end else if (phase_wait == 0) begin
            cand_ready = 1'b0;
            phase_wait = -1;
            phase_low = phase_lengths[phase_stalls % 9] - 1;
            phase_stalls++;
          end else begin
            if (phase_wait > 0) begin
              phase_wait--;
            end
            cand_ready = 1'b1;
          end
        end
        default: cand_ready = 1'b1;
      endcase
    end
  end

endmodule
