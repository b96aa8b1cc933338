// Pyramid walker. It reads a loaded slot's three header words into one of three
// triangle contexts, emits the root prism, and then expands every interior
// node that the culler returns: one store read fetches the heights of all four
// children, which are emitted on four consecutive cycles while the next parent
// is fetched. Each context counts its undecided nodes and frees its slot when
// the count reaches zero. The end-of-group token goes out once every undecided
// node of the group is a leaf that has left the walker.
module dsc_pyramid_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,

  // slots of the pyramid store
  input  logic [4:0]   slot_loaded,
  input  logic [4:0]   slot_error,
  output logic [4:0]   slot_release,
  output logic         mem_read,
  output logic [7:0]   mem_addr,
  input  logic [127:0] mem_rdata,

  // prisms and tokens to the culler
  output logic         prism_valid,
  input  logic         prism_ready,
  output logic         prism_withheld,
  output logic         prism_token,
  output logic         prism_parity,
  output logic [dsc_pkg::CONTEXT_BITS-1:0] prism_ctx,
  output logic [2:0]   prism_level,
  output logic [7:0]   prism_index,
  output logic [95:0]  prism_box,
  output logic [31:0]  prism_id,

  // decisions from the culler
  input  logic         ret_valid,
  input  logic         ret_survive,
  input  logic [dsc_pkg::CONTEXT_BITS-1:0] ret_ctx,
  input  logic [2:0]   ret_level,
  input  logic [5:0]   ret_index,
  input  logic [1:0]   desc_held,

  output logic         idle
);

  // Node queues, one per level, served deepest first. Expanding a node of
  // level L-1 reserves four entries in queue L before its children are
  // emitted, because a decided child can never wait. Level-3 nodes expand
  // into leaves and reserve nothing. When the deepest non-empty queue is L,
  // queue L+1 is empty, so once the children in flight are decided it has
  // at least four free entries and the walk cannot deadlock with any depth
  // of four or more. Level 0 holds one root per context. Level 1 gets 8 so
  // that two triangles' root expansions never wait. Levels 2 and 3
  // get 16: a reservation lives about 18 cycles from pop to the last
  // child's decision, four expansions at one per 4 cycles.
  localparam int CONTEXTS = dsc_pkg::CONTEXTS;
  localparam int CONTEXT_BITS = dsc_pkg::CONTEXT_BITS;
  localparam int DEPTH1 = 8;
  localparam int DEPTH2 = 16;
  localparam int DEPTH3 = 16;

  localparam logic [2:0] START_IDLE = 3'd0;
  localparam logic [2:0] START_READ = 3'd1;
  localparam logic [2:0] START_WAIT = 3'd2;
  localparam logic [2:0] START_COMPARE = 3'd3;
  localparam logic [2:0] START_SELECT = 3'd4;

  localparam logic [1:0] FETCH_READ = 2'd0;
  localparam logic [1:0] FETCH_CAPTURE = 2'd1;
  localparam logic [1:0] FETCH_READY = 2'd2;

  logic gclk;
  logic work;
  logic advance;

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    return 8'(slot * 45);
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd4) ? 3'd0 : slot + 3'd1;
  endfunction

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable((run & work) | reset),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // triangle contexts
  logic [CONTEXTS-1:0]                         ctx_valid;
  logic [CONTEXTS-1:0]                         ctx_root_pending;
  logic [CONTEXTS-1:0][8:0]                    ctx_live;
  logic [CONTEXTS-1:0][3:0]                    ctx_leaves_in_flight;
  logic [CONTEXTS-1:0]                         ctx_drained;
  logic [CONTEXTS-1:0][2:0]                    ctx_slot;
  logic [CONTEXTS-1:0][23:0]                   ctx_tag;
  logic [CONTEXTS-1:0]                         ctx_last;
  logic [CONTEXTS-1:0]                         ctx_skip;
  logic [CONTEXTS-1:0][15:0]                   ctx_root_heights;
  logic [CONTEXTS-1:0][31:0]                   ctx_level1_min;
  logic [CONTEXTS-1:0][31:0]                   ctx_level1_max;
  logic [CONTEXTS-1:0][2:0][2:0][15:0]         ctx_vertex;
  logic [CONTEXTS-1:0][2:0][15:0]              ctx_disp;
  logic [CONTEXTS-1:0][2:0][15:0]              ctx_vmin;
  logic [CONTEXTS-1:0][2:0][15:0]              ctx_vmax;

  // group state
  logic closing;
  logic parity;
  logic [1:0] desc_stale;
  logic [1:0] desc_usable;
  logic token_now;
  logic leaf_emitted;
  logic [CONTEXT_BITS-1:0] leaf_emitted_ctx;

  // header reader
  logic [2:0] start_state;
  logic [CONTEXT_BITS-1:0] start_ctx;
  logic [1:0] start_beat;
  logic [2:0] read_slot;
  logic       capture_valid;
  logic [1:0] capture_beat;
  logic [2:0][2:0] order_flags;
  logic       header_read;
  logic       start_go;
  logic [CONTEXT_BITS-1:0] free_ctx;
  logic       start_done;
  logic       start_dropped;
  logic [7:0] loaded_padded;
  logic [4:0] slot_taken;
  logic [7:0] error_padded;

  // decisions and retirement
  logic [CONTEXTS-1:0] retire;
  logic [4:0] release_next;

  // node queues
  logic       push0;
  logic       push1;
  logic       push2;
  logic       push3;
  logic       culled1;
  logic       culled2;
  logic       culled3;
  logic       pop0;
  logic       pop1;
  logic       pop2;
  logic       pop3;
  logic [CONTEXT_BITS-1:0]   head0;
  logic [CONTEXT_BITS+1:0]   head1;
  logic [CONTEXT_BITS+3:0]   head2;
  logic [CONTEXT_BITS+5:0]   head3;
  logic       ready0;
  logic       ready1;
  logic       ready2;
  logic       ready3;
  logic [4:0] avail1;
  logic [4:0] avail2;
  logic [4:0] avail3;
  logic       can0;
  logic       can1;
  logic       can2;
  logic       can3;

  // fetch and emit stages
  logic       fetch_valid;
  logic [1:0] fetch_phase;
  logic [CONTEXT_BITS-1:0] fetch_ctx;
  logic [1:0] fetch_level;
  logic [5:0] fetch_index;
  logic [63:0] fetch_heights;
  logic       fetch_free;
  logic       fetch_move;
  logic       fetch_read;
  logic [7:0] fetch_addr;
  logic       pop_any;
  logic [CONTEXT_BITS-1:0] pop_ctx;
  logic [1:0] pop_level;
  logic [5:0] pop_index;

  // other half of the last word read, the heights of the sibling's children
  logic        spare_valid;
  logic [CONTEXT_BITS-1:0] spare_ctx;
  logic [1:0]  spare_level;
  logic [5:0]  spare_index;
  logic [63:0] spare_heights;
  logic        spare_hit;
  logic        fetch_capture;
  logic        sibling_now;
  logic [63:0] word_heights;
  logic [63:0] sibling_heights;

  logic       emit_valid;
  logic [CONTEXT_BITS-1:0] emit_ctx;
  logic [1:0] emit_level;
  logic [5:0] emit_index;
  logic [63:0] emit_heights;
  logic [1:0] emit_child;
  logic       emit_last_child;

  // emitted item
  logic       item_valid;
  logic       item_token;
  logic       item_parity;
  logic [CONTEXT_BITS-1:0] item_ctx;
  logic [2:0] item_level;
  logic [7:0] item_index;
  logic [7:0] item_hmin;
  logic [7:0] item_hmax;
  logic [CONTEXT_BITS-1:0] root_ctx;
  logic       root_any;
  logic       root_now;
  logic       box_busy;
  logic       node_waiting;
  logic       start_waiting;
  logic       item_withheld;

  assign advance = ~prism_valid | prism_ready;

  // store reads: fetch first, header words when the port is free
  assign fetch_read = fetch_valid & (fetch_phase == FETCH_READ) & (fetch_level != 2'd0);
  assign fetch_addr = slot_base(ctx_slot[fetch_ctx])
                      + ((fetch_level == 2'd1) ? 8'(dsc_pkg::LEVEL2_BEAT) : (fetch_level == 2'd2) ? 8'(dsc_pkg::LEVEL3_BEAT) : 8'(dsc_pkg::LEVEL4_BEAT))
                      + 8'(fetch_index >> 1);
  assign header_read = (start_state == START_READ) & ~fetch_read;
  assign mem_read = fetch_read | header_read;
  assign mem_addr = fetch_read ? fetch_addr : slot_base(read_slot) + 8'(start_beat);

  // header reader
  always_comb begin
    free_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (!ctx_valid[c])
        free_ctx = CONTEXT_BITS'(c);
  end

  // A slot stays loaded until the loader sees its release, two edges after
  // the triangle retires, and the read pointer can come round to a slot whose
  // triangle is still walked once the records between were dropped. So a slot
  // is taken from its start until its release has reached the loader.
  always_ff @(posedge gclk) begin
    if (reset)
      slot_taken <= 5'd0;
    else
      slot_taken <= (slot_taken & ~slot_release) | (start_go ? 5'(1 << read_slot) : 5'd0);
  end

  assign loaded_padded = {3'b000, slot_loaded & ~slot_taken};
  assign error_padded = {3'b000, slot_error};
  assign start_go = (start_state == START_IDLE) & loaded_padded[read_slot] & ~closing
                    & desc_usable[parity] & ~(&ctx_valid);
  assign start_dropped = ctx_skip[start_ctx] | error_padded[read_slot];
  assign start_done = (start_state == START_SELECT);

  always_ff @(posedge gclk) begin
    if (reset) begin
      start_state <= START_IDLE;
      start_ctx <= '0;
      start_beat <= 2'd0;
      read_slot <= 3'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= header_read;
      case (start_state)
        START_IDLE: begin
          if (start_go) begin
            start_state <= START_READ;
            start_ctx <= free_ctx;
            start_beat <= 2'd0;
          end
        end
        START_READ: begin
          if (header_read) begin
            start_beat <= start_beat + 2'd1;
            if (start_beat == 2'd2)
              start_state <= START_WAIT;
          end
        end
        START_WAIT:
          start_state <= START_COMPARE;
        START_COMPARE:
          start_state <= START_SELECT;
        default: begin
          start_state <= START_IDLE;
          read_slot <= next_slot(read_slot);
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (header_read)
      capture_beat <= start_beat;
  end

  // header fields
  always_ff @(posedge gclk) begin
    if (capture_valid) begin
      case (capture_beat)
        2'd0: begin
          ctx_tag[start_ctx] <= mem_rdata[23:0];
          ctx_last[start_ctx] <= mem_rdata[24];
          ctx_skip[start_ctx] <= mem_rdata[25];
          ctx_root_heights[start_ctx] <= mem_rdata[47:32];
          ctx_level1_min[start_ctx] <= mem_rdata[79:48];
          ctx_level1_max[start_ctx] <= mem_rdata[111:80];
        end
        2'd1: begin
          ctx_vertex[start_ctx][0][0] <= mem_rdata[15:0];
          ctx_vertex[start_ctx][0][1] <= mem_rdata[31:16];
          ctx_vertex[start_ctx][0][2] <= mem_rdata[47:32];
          ctx_vertex[start_ctx][1][0] <= mem_rdata[63:48];
          ctx_vertex[start_ctx][1][1] <= mem_rdata[79:64];
          ctx_vertex[start_ctx][1][2] <= mem_rdata[95:80];
          ctx_vertex[start_ctx][2][0] <= mem_rdata[111:96];
          ctx_vertex[start_ctx][2][1] <= mem_rdata[127:112];
        end
        default: begin
          ctx_vertex[start_ctx][2][2] <= mem_rdata[15:0];
          ctx_disp[start_ctx][0] <= mem_rdata[31:16];
          ctx_disp[start_ctx][1] <= mem_rdata[47:32];
          ctx_disp[start_ctx][2] <= mem_rdata[63:48];
        end
      endcase
    end
  end

  // vertex extent of the whole triangle
  always_ff @(posedge gclk) begin
    if (start_state == START_COMPARE) begin
      for (int a = 0; a < 3; a++) begin
        order_flags[a][0] <= $signed(ctx_vertex[start_ctx][0][a]) < $signed(ctx_vertex[start_ctx][1][a]);
        order_flags[a][1] <= $signed(ctx_vertex[start_ctx][0][a]) < $signed(ctx_vertex[start_ctx][2][a]);
        order_flags[a][2] <= $signed(ctx_vertex[start_ctx][1][a]) < $signed(ctx_vertex[start_ctx][2][a]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_done) begin
      for (int a = 0; a < 3; a++) begin
        if (order_flags[a][0]) begin
          ctx_vmin[start_ctx][a] <= order_flags[a][1] ? ctx_vertex[start_ctx][0][a] : ctx_vertex[start_ctx][2][a];
          ctx_vmax[start_ctx][a] <= order_flags[a][2] ? ctx_vertex[start_ctx][2][a] : ctx_vertex[start_ctx][1][a];
        end else begin
          ctx_vmin[start_ctx][a] <= order_flags[a][2] ? ctx_vertex[start_ctx][1][a] : ctx_vertex[start_ctx][2][a];
          ctx_vmax[start_ctx][a] <= order_flags[a][1] ? ctx_vertex[start_ctx][2][a] : ctx_vertex[start_ctx][0][a];
        end
      end
    end
  end

  // context life: one count per undecided node
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      retire[c] = ret_valid & (ret_ctx == CONTEXT_BITS'(c)) & ~(ret_survive & (ret_level != 3'(dsc_pkg::LEAF_LEVEL)))
                  & (ctx_live[c] == 9'd1);
  end

  always_comb begin
    release_next = 5'd0;
    for (int c = 0; c < CONTEXTS; c++)
      if (retire[c])
        release_next[ctx_slot[c]] = 1'b1;
    if (start_done & start_dropped)
      release_next[read_slot] = 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      ctx_valid <= '0;
      ctx_root_pending <= '0;
      slot_release <= 5'd0;
    end else begin
      slot_release <= release_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (retire[c])
          ctx_valid[c] <= 1'b0;
        if (root_now & (root_ctx == CONTEXT_BITS'(c)))
          ctx_root_pending[c] <= 1'b0;
      end
      if (start_done & ~start_dropped) begin
        ctx_valid[start_ctx] <= 1'b1;
        ctx_root_pending[start_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (start_done & (start_ctx == CONTEXT_BITS'(c)))
        ctx_live[c] <= 9'd1;
      else if (ret_valid & (ret_ctx == CONTEXT_BITS'(c)))
        ctx_live[c] <= (ret_survive & (ret_level != 3'(dsc_pkg::LEAF_LEVEL))) ? ctx_live[c] + 9'd3 : ctx_live[c] - 9'd1;
    end
    if (start_done)
      ctx_slot[start_ctx] <= read_slot;
  end

  // Leaves that have left the emitter but are not decided yet. A context whose
  // live nodes are all such leaves will emit nothing more, so the group token
  // may follow them down the in-order pipeline before they are decided. The
  // count takes an emitted leaf one cycle late, to keep the adder off the
  // advance path; a late count can only delay the token.
  always_ff @(posedge gclk) begin
    if (reset)
      leaf_emitted <= 1'b0;
    else
      leaf_emitted <= advance & emit_valid & (emit_level == 2'd3);
    leaf_emitted_ctx <= emit_ctx;
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (start_done & (start_ctx == CONTEXT_BITS'(c)))
        ctx_leaves_in_flight[c] <= 4'd0;
      else
        ctx_leaves_in_flight[c] <= ctx_leaves_in_flight[c]
                                   + 4'(leaf_emitted & (leaf_emitted_ctx == CONTEXT_BITS'(c)))
                                   - 4'(ret_valid & (ret_ctx == CONTEXT_BITS'(c)) & (ret_level == 3'(dsc_pkg::LEAF_LEVEL)));
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      ctx_drained[c] = ~ctx_valid[c] | (ctx_live[c] == 9'(ctx_leaves_in_flight[c]));
  end

  // group order
  assign token_now = advance & ~emit_valid & ~root_any & closing & (&ctx_drained)
                     & (start_state == START_IDLE);

  // The culler frees a group's descriptor only when it decides the group's
  // token, so until then the held bit of that parity still shows the old
  // group, and a triangle of the group after next must not start on it.
  always_ff @(posedge gclk) begin
    if (reset) begin
      desc_stale <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (token_now & (parity == 1'(p)))
          desc_stale[p] <= 1'b1;
        else if (~desc_held[p])
          desc_stale[p] <= 1'b0;
      end
    end
  end

  assign desc_usable = desc_held & ~desc_stale;

  always_ff @(posedge gclk) begin
    if (reset) begin
      closing <= 1'b0;
      parity <= 1'b0;
    end else if (token_now) begin
      closing <= 1'b0;
      parity <= ~parity;
    end else if (start_done & ctx_last[start_ctx]) begin
      closing <= 1'b1;
    end
  end

  // node queues
  assign push0 = ret_valid & ret_survive & (ret_level == 3'd0);
  assign push1 = ret_valid & ret_survive & (ret_level == 3'd1);
  assign push2 = ret_valid & ret_survive & (ret_level == 3'd2);
  assign push3 = ret_valid & ret_survive & (ret_level == 3'd3);
  assign culled1 = ret_valid & ~ret_survive & (ret_level == 3'd1);
  assign culled2 = ret_valid & ~ret_survive & (ret_level == 3'd2);
  assign culled3 = ret_valid & ~ret_survive & (ret_level == 3'd3);

  dsc_node_fifo #(.WIDTH(CONTEXT_BITS), .DEPTH(4)) u_queue0 (
    .clk(gclk), .reset(reset), .push(push0), .push_data(ret_ctx),
    .pop(pop0), .head(head0), .not_empty(ready0)
  );

  dsc_node_fifo #(.WIDTH(CONTEXT_BITS + 2), .DEPTH(DEPTH1)) u_queue1 (
    .clk(gclk), .reset(reset), .push(push1), .push_data({ret_ctx, ret_index[1:0]}),
    .pop(pop1), .head(head1), .not_empty(ready1)
  );

  dsc_node_fifo #(.WIDTH(CONTEXT_BITS + 4), .DEPTH(DEPTH2)) u_queue2 (
    .clk(gclk), .reset(reset), .push(push2), .push_data({ret_ctx, ret_index[3:0]}),
    .pop(pop2), .head(head2), .not_empty(ready2)
  );

  dsc_node_fifo #(.WIDTH(CONTEXT_BITS + 6), .DEPTH(DEPTH3)) u_queue3 (
    .clk(gclk), .reset(reset), .push(push3), .push_data({ret_ctx, ret_index[5:0]}),
    .pop(pop3), .head(head3), .not_empty(ready3)
  );

  // deepest allowed level first
  assign can3 = ready3;
  assign can2 = ready2 & (avail3 >= 5'd4);
  assign can1 = ready1 & (avail2 >= 5'd4);
  assign can0 = ready0 & (avail1 >= 5'd4);
  assign fetch_free = ~fetch_valid | fetch_move;
  assign pop_any = fetch_free & (can0 | can1 | can2 | can3);
  assign pop3 = fetch_free & can3;
  assign pop2 = fetch_free & ~can3 & can2;
  assign pop1 = fetch_free & ~can3 & ~can2 & can1;
  assign pop0 = fetch_free & ~can3 & ~can2 & ~can1 & can0;

  always_ff @(posedge gclk) begin
    if (reset) begin
      avail1 <= 5'(DEPTH1);
      avail2 <= 5'(DEPTH2);
      avail3 <= 5'(DEPTH3);
    end else begin
      avail1 <= avail1 - (pop0 ? 5'd4 : 5'd0) + 5'(pop1)
                + 5'(culled1);
      avail2 <= avail2 - (pop1 ? 5'd4 : 5'd0) + 5'(pop2)
                + 5'(culled2);
      avail3 <= avail3 - (pop2 ? 5'd4 : 5'd0) + 5'(pop3)
                + 5'(culled3);
    end
  end

  // fetch stage: pop, read, capture
  assign emit_last_child = emit_valid & advance & (emit_child == 2'd3);
  assign fetch_capture = fetch_valid & (fetch_phase == FETCH_CAPTURE);
  assign fetch_move = fetch_valid & ((fetch_phase == FETCH_CAPTURE) | (fetch_phase == FETCH_READY))
                      & (~emit_valid | emit_last_child);

  always_ff @(posedge gclk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_phase <= FETCH_READ;
    end else if (pop_any) begin
      fetch_valid <= 1'b1;
      fetch_phase <= spare_hit ? FETCH_READY : FETCH_READ;
    end else begin
      if (fetch_move)
        fetch_valid <= 1'b0;
      if (fetch_valid & (fetch_phase != FETCH_READY))
        fetch_phase <= fetch_phase + 2'd1;
    end
  end

  always_comb begin
    if (pop3) begin
      pop_ctx = head3[CONTEXT_BITS+5:6];
      pop_level = 2'd3;
      pop_index = head3[5:0];
    end else if (pop2) begin
      pop_ctx = head2[CONTEXT_BITS+3:4];
      pop_level = 2'd2;
      pop_index = {2'd0, head2[3:0]};
    end else if (pop1) begin
      pop_ctx = head1[CONTEXT_BITS+1:2];
      pop_level = 2'd1;
      pop_index = {4'd0, head1[1:0]};
    end else begin
      pop_ctx = head0;
      pop_level = 2'd0;
      pop_index = 6'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_any) begin
      fetch_ctx <= pop_ctx;
      fetch_level <= pop_level;
      fetch_index <= pop_index;
    end
  end

  // heights of the four children from the header or the store word, min in
  // the low byte of each pair, and those of the sibling's children
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (fetch_level == 2'd0)
        word_heights[16*c +: 16] = {ctx_level1_max[fetch_ctx][8*c +: 8], ctx_level1_min[fetch_ctx][8*c +: 8]};
      else if (fetch_index[0])
        word_heights[16*c +: 16] = {mem_rdata[64 + 32 + 8*c +: 8], mem_rdata[32 + 8*c +: 8]};
      else
        word_heights[16*c +: 16] = {mem_rdata[64 + 8*c +: 8], mem_rdata[8*c +: 8]};
      if (fetch_index[0])
        sibling_heights[16*c +: 16] = {mem_rdata[64 + 8*c +: 8], mem_rdata[8*c +: 8]};
      else
        sibling_heights[16*c +: 16] = {mem_rdata[64 + 32 + 8*c +: 8], mem_rdata[32 + 8*c +: 8]};
    end
  end

  // Siblings 2k and 2k+1 share one store word and often pop one after the
  // other, so the half that a fetch does not use is kept and the sibling's
  // fetch skips the store read.
  assign sibling_now = fetch_capture & (fetch_level != 2'd0) & (pop_ctx == fetch_ctx)
                       & (pop_level == fetch_level) & (pop_index == (fetch_index ^ 6'd1));
  assign spare_hit = sibling_now
                     | (spare_valid & (pop_level != 2'd0) & (pop_ctx == spare_ctx)
                        & (pop_level == spare_level) & (pop_index == spare_index));

  always_ff @(posedge gclk) begin
    if (reset)
      spare_valid <= 1'b0;
    else if (fetch_capture & (fetch_level != 2'd0))
      spare_valid <= 1'b1;
    else if ((pop_any & spare_hit) | retire[spare_ctx])
      spare_valid <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (fetch_capture & (fetch_level != 2'd0)) begin
      spare_ctx <= fetch_ctx;
      spare_level <= fetch_level;
      spare_index <= fetch_index ^ 6'd1;
      spare_heights <= sibling_heights;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_any & spare_hit)
      fetch_heights <= sibling_now ? sibling_heights : spare_heights;
    else if (fetch_capture)
      fetch_heights <= word_heights;
  end

  // emit stage
  always_ff @(posedge gclk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      emit_child <= 2'd0;
    end else if (fetch_move) begin
      emit_valid <= 1'b1;
      emit_child <= 2'd0;
    end else if (emit_valid & advance) begin
      emit_child <= emit_child + 2'd1;
      if (emit_child == 2'd3)
        emit_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_move) begin
      emit_ctx <= fetch_ctx;
      emit_level <= fetch_level;
      emit_index <= fetch_index;
      emit_heights <= fetch_capture ? word_heights : fetch_heights;
    end
  end

  // emitter: children first, then a new root, then the group token
  assign root_any = |ctx_root_pending;
  always_comb begin
    root_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (ctx_root_pending[c])
        root_ctx = CONTEXT_BITS'(c);
  end

  assign root_now = advance & ~emit_valid & root_any;

  // Work that the walker holds but does not emit: a queued node with the fetch
  // stage free, or a loaded triangle that waits for a context, for the previous
  // group to close or for its descriptor to be freed of the group before last.
  // The last case counts even when the new descriptor has not yet arrived,
  // which the walker cannot see. The empty slot carries this mark to the
  // culler, which counts it as an offered cycle.
  assign node_waiting = (ready0 | ready1 | ready2 | ready3) & fetch_free & ~pop_any;
  assign start_waiting = loaded_padded[read_slot] & (start_state == START_IDLE) & ~start_go
                         & desc_held[closing ? ~parity : parity];

  always_ff @(posedge gclk) begin
    if (reset) begin
      item_valid <= 1'b0;
      item_withheld <= 1'b0;
    end else if (advance) begin
      item_valid <= emit_valid | root_any | token_now;
      item_withheld <= ~(emit_valid | root_any | token_now) & (node_waiting | start_waiting);
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      item_parity <= parity;
      if (emit_valid) begin
        item_token <= 1'b0;
        item_ctx <= emit_ctx;
        item_level <= 3'(emit_level) + 3'd1;
        item_index <= {emit_index, emit_child};
        item_hmin <= emit_heights[16*emit_child +: 8];
        item_hmax <= emit_heights[16*emit_child + 8 +: 8];
      end else begin
        item_token <= ~root_any;
        item_ctx <= root_ctx;
        item_level <= 3'd0;
        item_index <= 8'd0;
        item_hmin <= ctx_root_heights[root_ctx][7:0];
        item_hmax <= ctx_root_heights[root_ctx][15:8];
      end
    end
  end

  dsc_prism_box u_box (
    .clk(gclk),
    .reset(reset),
    .advance(advance),
    .in_valid(item_valid),
    .in_withheld(item_withheld),
    .in_token(item_token),
    .in_parity(item_parity),
    .in_ctx(item_ctx),
    .in_level(item_level),
    .in_index(item_index),
    .in_hmin(item_hmin),
    .in_hmax(item_hmax),
    .ctx_vertex(ctx_vertex),
    .ctx_disp(ctx_disp),
    .ctx_vmin(ctx_vmin),
    .ctx_vmax(ctx_vmax),
    .out_valid(prism_valid),
    .out_withheld(prism_withheld),
    .out_token(prism_token),
    .out_parity(prism_parity),
    .out_ctx(prism_ctx),
    .out_level(prism_level),
    .out_index(prism_index),
    .out_box(prism_box),
    .busy(box_busy)
  );

  assign prism_id = {ctx_tag[prism_ctx], prism_index};

  assign idle = (ctx_valid == '0) & (desc_stale == 2'b00) & (start_state == START_IDLE) & ~closing
                & ~fetch_valid & ~emit_valid & ~item_valid & ~item_withheld & ~box_busy
                & ~ready0 & ~ready1 & ~ready2 & ~ready3 & (slot_release == 5'd0);
  assign work = ~idle | loaded_padded[read_slot] | ret_valid;

endmodule
