// Pyramid walker. It reads a loaded slot's three header words into one of two
// triangle contexts, emits the root prism, and then expands every interior
// node that the culler returns: one store read fetches the heights of all four
// children, which are emitted on four consecutive cycles while the next parent
// is fetched. Each context counts its undecided nodes and frees its slot when
// the count reaches zero; the end-of-group token follows the last retirement.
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
  output logic         prism_token,
  output logic         prism_parity,
  output logic         prism_ctx,
  output logic [2:0]   prism_level,
  output logic [7:0]   prism_index,
  output logic [95:0]  prism_box,
  output logic [31:0]  prism_id,

  // decisions from the culler
  input  logic         ret_valid,
  input  logic         ret_survive,
  input  logic         ret_ctx,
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
  // of four or more. Level 0 holds one root per context (2). Level 1 gets
  // 8 so that both triangles' root expansions never wait. Levels 2 and 3
  // get 16: a reservation lives about 18 cycles from pop to the last
  // child's decision, four expansions at one per 4 cycles.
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
  logic [1:0]                 ctx_valid;
  logic [1:0]                 ctx_root_pending;
  logic [1:0][8:0]            ctx_live;
  logic [1:0][2:0]            ctx_slot;
  logic [1:0][23:0]           ctx_tag;
  logic [1:0]                 ctx_last;
  logic [1:0]                 ctx_skip;
  logic [1:0][15:0]           ctx_root_heights;
  logic [1:0][31:0]           ctx_level1_min;
  logic [1:0][31:0]           ctx_level1_max;
  logic [1:0][2:0][2:0][15:0] ctx_vertex;
  logic [1:0][2:0][15:0]      ctx_disp;
  logic [1:0][2:0][15:0]      ctx_vmin;
  logic [1:0][2:0][15:0]      ctx_vmax;

  // group state
  logic closing;
  logic parity;
  logic token_now;

  // header reader
  logic [2:0] start_state;
  logic       start_ctx;
  logic [1:0] start_beat;
  logic [2:0] read_slot;
  logic       capture_valid;
  logic [1:0] capture_beat;
  logic [2:0][2:0] order_flags;
  logic       header_read;
  logic       start_go;
  logic       free_ctx;
  logic       start_done;
  logic       start_dropped;
  logic [7:0] loaded_padded;
  logic [7:0] error_padded;

  // decisions and retirement
  logic [1:0] retire;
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
  logic [0:0] head0;
  logic [2:0] head1;
  logic [4:0] head2;
  logic [6:0] head3;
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
  logic       fetch_ctx;
  logic [1:0] fetch_level;
  logic [5:0] fetch_index;
  logic [63:0] fetch_heights;
  logic       fetch_free;
  logic       fetch_move;
  logic       fetch_read;
  logic [7:0] fetch_addr;
  logic       pop_any;

  logic       emit_valid;
  logic       emit_ctx;
  logic [1:0] emit_level;
  logic [5:0] emit_index;
  logic [63:0] emit_heights;
  logic [1:0] emit_child;
  logic       emit_last_child;

  // emitted item
  logic       item_valid;
  logic       item_token;
  logic       item_parity;
  logic       item_ctx;
  logic [2:0] item_level;
  logic [7:0] item_index;
  logic [7:0] item_hmin;
  logic [7:0] item_hmax;
  logic       root_ctx;
  logic       root_any;
  logic       root_now;
  logic       box_busy;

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
  assign free_ctx = ctx_valid[0];
  assign loaded_padded = {3'b000, slot_loaded};
  assign error_padded = {3'b000, slot_error};
  assign start_go = (start_state == START_IDLE) & loaded_padded[read_slot] & ~closing
                    & desc_held[parity] & ~(ctx_valid[0] & ctx_valid[1]);
  assign start_dropped = ctx_skip[start_ctx] | error_padded[read_slot];
  assign start_done = (start_state == START_SELECT);

  always_ff @(posedge gclk) begin
    if (reset) begin
      start_state <= START_IDLE;
      start_ctx <= 1'b0;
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
    for (int c = 0; c < 2; c++)
      retire[c] = ret_valid & (ret_ctx == 1'(c)) & ~(ret_survive & (ret_level != 3'(dsc_pkg::LEAF_LEVEL)))
                  & (ctx_live[c] == 9'd1);
  end

  always_comb begin
    release_next = 5'd0;
    for (int c = 0; c < 2; c++)
      if (retire[c])
        release_next[ctx_slot[c]] = 1'b1;
    if (start_done & start_dropped)
      release_next[read_slot] = 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      ctx_valid <= 2'b00;
      ctx_root_pending <= 2'b00;
      slot_release <= 5'd0;
    end else begin
      slot_release <= release_next;
      for (int c = 0; c < 2; c++) begin
        if (retire[c])
          ctx_valid[c] <= 1'b0;
        if (root_now & (root_ctx == 1'(c)))
          ctx_root_pending[c] <= 1'b0;
      end
      if (start_done & ~start_dropped) begin
        ctx_valid[start_ctx] <= 1'b1;
        ctx_root_pending[start_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 2; c++) begin
      if (start_done & (start_ctx == 1'(c)))
        ctx_live[c] <= 9'd1;
      else if (ret_valid & (ret_ctx == 1'(c)))
        ctx_live[c] <= (ret_survive & (ret_level != 3'(dsc_pkg::LEAF_LEVEL))) ? ctx_live[c] + 9'd3 : ctx_live[c] - 9'd1;
    end
    if (start_done)
      ctx_slot[start_ctx] <= read_slot;
  end

  // group order
  assign token_now = advance & ~emit_valid & ~root_any & closing & (ctx_valid == 2'b00)
                     & (start_state == START_IDLE);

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

  dsc_node_fifo #(.WIDTH(1), .DEPTH(2)) u_queue0 (
    .clk(gclk), .reset(reset), .push(push0), .push_data(ret_ctx),
    .pop(pop0), .head(head0), .not_empty(ready0)
  );

  dsc_node_fifo #(.WIDTH(3), .DEPTH(DEPTH1)) u_queue1 (
    .clk(gclk), .reset(reset), .push(push1), .push_data({ret_ctx, ret_index[1:0]}),
    .pop(pop1), .head(head1), .not_empty(ready1)
  );

  dsc_node_fifo #(.WIDTH(5), .DEPTH(DEPTH2)) u_queue2 (
    .clk(gclk), .reset(reset), .push(push2), .push_data({ret_ctx, ret_index[3:0]}),
    .pop(pop2), .head(head2), .not_empty(ready2)
  );

  dsc_node_fifo #(.WIDTH(7), .DEPTH(DEPTH3)) u_queue3 (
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
  assign fetch_move = fetch_valid & (fetch_phase == FETCH_READY) & (~emit_valid | emit_last_child);

  always_ff @(posedge gclk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_phase <= FETCH_READ;
    end else if (pop_any) begin
      fetch_valid <= 1'b1;
      fetch_phase <= FETCH_READ;
    end else begin
      if (fetch_move)
        fetch_valid <= 1'b0;
      if (fetch_valid & (fetch_phase != FETCH_READY))
        fetch_phase <= fetch_phase + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop3) begin
      fetch_ctx <= head3[6];
      fetch_level <= 2'd3;
      fetch_index <= head3[5:0];
    end else if (pop2) begin
      fetch_ctx <= head2[4];
      fetch_level <= 2'd2;
      fetch_index <= {2'd0, head2[3:0]};
    end else if (pop1) begin
      fetch_ctx <= head1[2];
      fetch_level <= 2'd1;
      fetch_index <= {4'd0, head1[1:0]};
    end else if (pop0) begin
      fetch_ctx <= head0[0];
      fetch_level <= 2'd0;
      fetch_index <= 6'd0;
    end
  end

  // heights of the four children, min in the low byte of each pair
  always_ff @(posedge gclk) begin
    if (fetch_valid & (fetch_phase == FETCH_CAPTURE)) begin
      for (int c = 0; c < 4; c++) begin
        if (fetch_level == 2'd0)
          fetch_heights[16*c +: 16] <= {ctx_level1_max[fetch_ctx][8*c +: 8], ctx_level1_min[fetch_ctx][8*c +: 8]};
        else if (fetch_index[0])
          fetch_heights[16*c +: 16] <= {mem_rdata[64 + 32 + 8*c +: 8], mem_rdata[32 + 8*c +: 8]};
        else
          fetch_heights[16*c +: 16] <= {mem_rdata[64 + 8*c +: 8], mem_rdata[8*c +: 8]};
      end
    end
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
      emit_heights <= fetch_heights;
    end
  end

  // emitter: children first, then a new root, then the group token
  assign root_any = |ctx_root_pending;
  assign root_ctx = ~ctx_root_pending[0];

  assign root_now = advance & ~emit_valid & root_any;

  always_ff @(posedge gclk) begin
    if (reset)
      item_valid <= 1'b0;
    else if (advance)
      item_valid <= emit_valid | root_any | token_now;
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
    .out_token(prism_token),
    .out_parity(prism_parity),
    .out_ctx(prism_ctx),
    .out_level(prism_level),
    .out_index(prism_index),
    .out_box(prism_box),
    .busy(box_busy)
  );

  assign prism_id = {ctx_tag[prism_ctx], prism_index};

  assign idle = (ctx_valid == 2'b00) & (start_state == START_IDLE) & ~closing
                & ~fetch_valid & ~emit_valid & ~item_valid & ~box_busy
                & ~ready0 & ~ready1 & ~ready2 & ~ready3 & (slot_release == 5'd0);
  assign work = ~idle | loaded_padded[read_slot] | ret_valid;

endmodule
