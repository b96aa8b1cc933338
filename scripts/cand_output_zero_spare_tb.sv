// Directed test of the candidate output: the stall pattern that leaves its buffer and credits no spare
module cand_output_zero_spare_tb #(
  parameter int TESTERS_PER_TILE = dsc_pkg::TESTERS_PER_TILE
);
  import dsc_pkg::*;

  localparam int WRITE_SPACING = RAYS_PER_TILE / TESTERS_PER_TILE;
  localparam int FIRST_WRITE = 6;
  localparam int CANDIDATES = 8;
  localparam int LAST_EDGE = 120;

  // Edges are numbered so that cand_ready is sampled high up to edge 10, low at 11 to 14 and high
  // from 15. The first candidate is written at edge 6, so it reaches the output register at edge 10.
  localparam int READY_LOW_FIRST = 11;
  localparam int READY_LOW_LAST = 14;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int edge_number = -8;
  int errors = 0;

  always @(posedge clk) edge_number <= edge_number + 1;

  // reset and stall tree, as the top builds it
  logic reset_entry = 1'b1;
  logic core_rst = 1'b1;
  logic port_reset;
  logic cand_ready = 1'b1;
  logic run_east;
  logic run_mid;
  logic run;

  always @(posedge clk) core_rst <= reset_entry;

  assign port_reset = reset_entry | core_rst;

  always @(posedge clk) begin
    if (core_rst) begin
      run_east <= 1'b1;
      run_mid <= 1'b1;
      run <= 1'b1;
    end else begin
      run_east <= cand_ready;
      run_mid <= run_east;
      run <= run_mid;
    end
  end

  // inputs for the next edge, set in the low half of the cycle
  always @(negedge clk) begin
    reset_entry <= (edge_number <= -5);
    cand_ready <= !(edge_number >= READY_LOW_FIRST && edge_number <= READY_LOW_LAST);
  end

  // candidate contents
  function automatic logic [31:0] candidate_id(input int k);
    return 32'hCA00_0000 | 32'(k);
  endfunction

  function automatic logic [63:0] candidate_mask(input int k);
    return {32'(k + 1) * 32'h9E37_79B9, ~(32'(k + 1) * 32'h85EB_CA6B)};
  endfunction

  function automatic string name(input int k);
    return $sformatf("%c", 8'(65 + k));
  endfunction

  // Candidate FIFO model in the held region. It writes once every 8/T running edges, and reads in
  // every running edge without a write while the unit grants a read, as mask merge does.
  logic        fifo_rst2;
  logic        fifo_run3;
  logic        running;
  int          running_edges = 0;
  int          written = 0;
  int          read_count = 0;
  logic        write_now;
  logic        cand_pending;
  logic        read_enable;
  logic        read_fire;
  logic [31:0] read_id = '0;
  logic [63:0] read_mask = '0;

  always @(posedge clk) begin
    fifo_rst2 <= core_rst;
    fifo_run3 <= core_rst ? 1'b1 : run;
  end

  assign running = fifo_run3 && !fifo_rst2 && edge_number >= 0;
  assign write_now = running && written < CANDIDATES && running_edges >= FIRST_WRITE
                     && (running_edges - FIRST_WRITE) % WRITE_SPACING == 0;
  assign cand_pending = written > read_count;
  assign read_fire = read_enable && cand_pending && !write_now;

  always @(posedge clk) begin
    if (running) begin
      running_edges <= running_edges + 1;
      if (write_now) begin
        written <= written + 1;
      end
      if (read_fire) begin
        read_id <= candidate_id(read_count);
        read_mask <= candidate_mask(read_count);
        read_count <= read_count + 1;
      end
    end
  end

  // unit under test
  logic        cand_valid;
  logic [31:0] cand_id;
  logic [63:0] cand_mask;
  logic        output_idle;

  dsc_cand_output #(.TESTERS_PER_TILE(TESTERS_PER_TILE)) u_cand_output (
    .clk(clk), .core_rst(core_rst), .run(run), .scan_en(1'b0), .port_reset(port_reset),
    .cand_pending(cand_pending), .read_enable(read_enable), .read_fire(read_fire),
    .read_id(read_id), .read_mask(read_mask),
    .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_id(cand_id), .cand_mask(cand_mask),
    .idle(output_idle)
  );

  // events seen, by name
  int    seen [string];
  string order [$];

  function automatic void note(input string event_name, input int at);
    if (!seen.exists(event_name)) begin
      seen[event_name] = at;
      order.push_back(event_name);
    end
  endfunction

  function automatic int index_of(input logic [31:0] id);
    return int'(id & 32'hFF);
  endfunction

  // Sampled at each edge, before it takes effect
  int          left = 0;
  int          credits_back = 0;
  logic        offered = 1'b0;
  logic [95:0] offered_value;

  always @(posedge clk) begin
    if (edge_number >= 0) begin
      if (running && read_fire) begin
        note({name(read_count), " read"}, edge_number);
      end
      if (u_cand_output.arrive && !u_cand_output.out_free
          && int'(u_cand_output.buf_used) == u_cand_output.BUFFER_WORDS) begin
        $display("edge %0d: %s arrived at a full output stage", edge_number, name(index_of(u_cand_output.mid.id)));
        errors++;
      end else if (u_cand_output.arrive && u_cand_output.buf_push && !u_cand_output.out_free) begin
        note({name(index_of(u_cand_output.mid.id)), " into the buffer word behind ", name(index_of(u_cand_output.out_q.id))},
             edge_number);
      end else if (u_cand_output.arrive && u_cand_output.buf_push) begin
        note({name(index_of(u_cand_output.mid.id)), " into the buffer word"}, edge_number);
      end else if (u_cand_output.arrive) begin
        note({name(index_of(u_cand_output.mid.id)), " into the output register"}, edge_number);
      end

      // credit count at the read side, one a transfer
      if (int'(u_cand_output.credit_west) != credits_back % (1 << $bits(u_cand_output.credit_west))) begin
        note({name(credits_back), "'s credit back"}, edge_number);
        credits_back++;
      end

      // valid/ready rule and order at the port
      if (offered && {cand_valid, cand_id, cand_mask} !== {1'b1, offered_value}) begin
        $display("edge %0d: the offered candidate changed before it was taken", edge_number);
        errors++;
      end
      offered = cand_valid && !cand_ready;
      offered_value = {cand_id, cand_mask};
      if (cand_valid && cand_ready) begin
        if (left >= CANDIDATES || cand_id !== candidate_id(left) || cand_mask !== candidate_mask(left)) begin
          $display("edge %0d: candidate %0d left as id %h mask %h, expected id %h mask %h", edge_number, left,
                   cand_id, cand_mask, candidate_id(left), candidate_mask(left));
          errors++;
        end
        note({name(index_of(cand_id)), " leaves"}, edge_number);
        left++;
      end
    end
  end

  // Expected edges of the pattern. At T = 2 the candidate read last before the stall, B, waits
  // in the buffer word and C is read one edge after A's credit is back. At T = 1 there is no word, and
  // B itself is read one edge after A's credit is back.
  string expected_names [$];
  int    expected_edges [$];

  function automatic void expect_at(input string event_name, input int at);
    expected_names.push_back(event_name);
    expected_edges.push_back(at);
  endfunction

  initial begin
    expect_at("A read", 7);
    expect_at("A into the output register", 10);
    if (TESTERS_PER_TILE == 2) begin
      expect_at("B read", 11);
      expect_at("B into the buffer word behind A", 14);
      expect_at("A leaves", 15);
      expect_at("B leaves", 16);
      expect_at("A's credit back", 18);
      expect_at("C read", 19);
    end else begin
      expect_at("A leaves", 15);
      expect_at("A's credit back", 18);
      expect_at("B read", 19);
      expect_at("B into the output register", 22);
      expect_at("B leaves", 23);
    end

    wait (edge_number == LAST_EDGE);

    $display("zero-spare pattern at T = %0d, %0d credits, %0d buffer words, a write every %0d running edges",
             TESTERS_PER_TILE, u_cand_output.CREDITS, u_cand_output.BUFFER_WORDS, WRITE_SPACING);
    $display("edges seen:");
    foreach (order[k])
      $display("  %3d  %s", seen[order[k]], order[k]);

    foreach (expected_names[k]) begin
      if (!seen.exists(expected_names[k])) begin
        $display("expected %s at edge %0d, not seen", expected_names[k], expected_edges[k]);
        errors++;
      end else if (seen[expected_names[k]] != expected_edges[k]) begin
        $display("expected %s at edge %0d, seen at edge %0d", expected_names[k], expected_edges[k], seen[expected_names[k]]);
        errors++;
      end
    end
    if (left != CANDIDATES) begin
      $display("%0d of %0d candidates left the port", left, CANDIDATES);
      errors++;
    end

    if (errors == 0) begin
      $display("ZERO SPARE PASS");
    end else begin
      $display("ZERO SPARE FAIL: %0d differences", errors);
      $error("zero-spare pattern: %0d differences", errors);
    end
    $finish;
  end

endmodule
