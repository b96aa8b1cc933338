// Tile bus. Surviving leaves and end-of-group tokens wait in the broadcast queue, and the scheduler fills
// the bus register bank every cycle with a prism, a swap, a ray for the shadow banks or idle. Prisms are
// at least RAYS_PER_TILE / TESTERS_PER_TILE cycles apart and leave their IDs in an in-order FIFO for the mask merge; rays
// take the cycles that neither a prism nor a swap uses. A token at the queue head retires the active group.
module dsc_tile_bus
  import dsc_pkg::*;
#(
  parameter int TESTERS_PER_TILE = dsc_pkg::TESTERS_PER_TILE
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         run,
  input  logic         scan_en,

  input  logic         bq_valid,
  output logic         bq_ready,
  input  logic         bq_token,
  input  logic [95:0]  bq_box,
  input  logic [31:0]  bq_id,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [5:0]   load_slot,
  input  logic         load_last,
  input  logic [127:0] load_data,

  output logic [1:0]   bus_kind,
  output logic [5:0]   bus_slot,
  output logic [127:0] bus_data,

  output logic         id_pending,
  output logic [31:0]  id_head,
  input  logic         mask_done,
  input  logic [8:0]   cand_free,

  output logic         idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ID_DEPTH = 8;
  localparam int PRISM_SPACING = RAYS_PER_TILE / TESTERS_PER_TILE;
  localparam int COOL_BITS = $clog2(PRISM_SPACING);

  // reset and stall levels
  logic rst2;
  logic run3;

  always_ff @(posedge clk) begin
    rst2 <= core_rst;
    if (core_rst) begin
      run3 <= 1'b1;
    end else begin
      run3 <= run;
    end
  end

  // unit clock
  logic work;
  logic gclk;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable((run3 & work) | rst2),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // broadcast queue
  logic        q_token [QUEUE_DEPTH];
  logic [95:0] q_box [QUEUE_DEPTH];
  logic [31:0] q_id [QUEUE_DEPTH];
  logic [1:0]  q_wptr;
  logic [1:0]  q_rptr;
  logic [2:0]  q_used;
  logic        q_push;
  logic        q_pop;
  logic        head_valid;
  logic        head_token;

  assign bq_ready = (q_used != 3'(QUEUE_DEPTH));
  assign q_push = bq_valid & bq_ready;
  assign head_valid = (q_used != 3'd0);
  assign head_token = q_token[q_rptr];

  always_ff @(posedge gclk) begin
    if (q_push) begin
      q_token[q_wptr] <= bq_token;
      q_box[q_wptr] <= bq_box;
      q_id[q_wptr] <= bq_id;
    end
  end

  // prism ID FIFO
  logic [31:0] id_fifo [ID_DEPTH];
  logic [2:0]  id_wptr;
  logic [2:0]  id_rptr;
  logic [3:0]  id_used;

  assign id_pending = (id_used != 4'd0);
  assign id_head = id_fifo[id_rptr];

  // bank and group state
  logic                 active;
  logic                 shadow_busy;
  logic                 shadow_full;
  logic [COOL_BITS-1:0] cool;
  logic                 spaced;
  logic                 room;
  logic [3:0]           id_used_next;
  logic                 send_swap;
  logic                 send_prism;
  logic                 send_ray;
  logic                 token_pop;

  assign spaced = (cool == '0);

  assign send_swap = shadow_full & ~active & spaced;
  assign send_prism = head_valid & ~head_token & active & spaced & room;
  assign token_pop = head_valid & head_token & active;
  assign send_ray = load_valid & ~shadow_full & ~send_swap & ~send_prism;
  assign load_ready = send_ray;
  assign q_pop = send_prism | token_pop;
  assign id_used_next = id_used + {3'd0, send_prism} - {3'd0, mask_done};

  // A prism goes out only if the candidate FIFO can take it on top of every prism still in flight, which
  // is the ID FIFO occupancy. The check is registered against the FIFO room of the current cycle, which
  // a write can lower by one, so it keeps one word in reserve.
  always_ff @(posedge gclk) begin
    if (rst2) begin
      room <= 1'b1;
    end else begin
      room <= (id_used_next != 4'(ID_DEPTH)) & ({5'd0, id_used_next} + 9'd1 < cand_free);
    end
  end

  // bus register bank
  logic [1:0]   kind_q;
  logic [5:0]   slot_q;
  logic [127:0] data_q;

  assign bus_kind = kind_q;
  assign bus_slot = slot_q;
  assign bus_data = data_q;

  always_ff @(posedge gclk) begin
    if (send_prism) begin
      data_q <= {32'd0, q_box[q_rptr]};
    end else if (send_ray) begin
      data_q <= load_data;
    end
    if (send_ray) begin
      slot_q <= load_slot;
    end
    if (send_prism) begin
      id_fifo[id_wptr] <= q_id[q_rptr];
    end
  end

  // control state
  always_ff @(posedge gclk) begin
    if (rst2) begin
      q_wptr <= '0;
      q_rptr <= '0;
      q_used <= '0;
      id_wptr <= '0;
      id_rptr <= '0;
      id_used <= '0;
      active <= 1'b0;
      shadow_busy <= 1'b0;
      shadow_full <= 1'b0;
      cool <= '0;
      kind_q <= BUS_IDLE;
    end else begin
      if (q_push) begin
        q_wptr <= q_wptr + 2'd1;
      end
      if (q_pop) begin
        q_rptr <= q_rptr + 2'd1;
      end
      q_used <= q_used + {2'd0, q_push} - {2'd0, q_pop};

      if (send_prism) begin
        id_wptr <= id_wptr + 3'd1;
      end
      if (mask_done) begin
        id_rptr <= id_rptr + 3'd1;
      end
      id_used <= id_used_next;

      if (send_swap) begin
        active <= 1'b1;
      end else if (token_pop) begin
        active <= 1'b0;
      end

      if (send_swap) begin
        shadow_busy <= 1'b0;
        shadow_full <= 1'b0;
      end else if (send_ray) begin
        shadow_busy <= 1'b1;
        shadow_full <= load_last;
      end

      if (send_prism) begin
        cool <= COOL_BITS'(PRISM_SPACING - 1);
      end else if (!spaced) begin
        cool <= cool - 1'b1;
      end

      if (send_swap) begin
        kind_q <= BUS_SWAP;
      end else if (send_prism) begin
        kind_q <= BUS_PRISM;
      end else if (send_ray) begin
        kind_q <= BUS_RAY;
      end else begin
        kind_q <= BUS_IDLE;
      end
    end
  end

  assign work = bq_valid | head_valid | load_valid | id_pending | (kind_q != BUS_IDLE) | ~spaced
              | (shadow_full & ~active);

  assign idle = ~active & ~shadow_busy & ~head_valid & ~id_pending & (kind_q == BUS_IDLE);

endmodule
