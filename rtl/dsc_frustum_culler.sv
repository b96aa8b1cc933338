// Frustum culler. Each prism is tested once against the frustum of its group
// (two descriptors are held, picked by the prism's parity bit) in a five-stage
// pipeline that never stalls. Leaves and tokens take an entry of the output
// queue when they are accepted, and the decision later marks the entry kept
// or dropped, so the queue can never overflow. Interior decisions go straight
// back to the walker, which has reserved room for them.
module dsc_frustum_culler (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,
  input  logic         cull_bypass,

  // group descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc,
  output logic [1:0]   desc_held,

  // prisms and tokens from the walker
  input  logic         prism_valid,
  output logic         prism_ready,
  input  logic         prism_withheld,
  input  logic         prism_token,
  input  logic         prism_parity,
  input  logic [dsc_pkg::CONTEXT_BITS-1:0] prism_ctx,
  input  logic [2:0]   prism_level,
  input  logic [7:0]   prism_index,
  input  logic [95:0]  prism_box,
  input  logic [31:0]  prism_id,

  // decisions to the walker
  output logic         ret_valid,
  output logic         ret_survive,
  output logic [dsc_pkg::CONTEXT_BITS-1:0] ret_ctx,
  output logic [2:0]   ret_level,
  output logic [5:0]   ret_index,

  // broadcast queue
  output logic         bq_valid,
  input  logic         bq_ready,
  output logic         bq_token,
  output logic [95:0]  bq_box,
  output logic [31:0]  bq_id,

  output logic         ev_prism,
  output logic         ev_offered,
  output logic         ev_survivor,
  output logic         ev_refused,
  output logic         idle
);

  // Eight output entries cover the accept-to-pop loop of about seven cycles,
  // so a run of culled leaves still enters at one per cycle.
  localparam int OUT_DEPTH = 8;

  logic gclk;
  logic work;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable((run & work) | reset),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  typedef struct packed {
    logic       token;
    logic       parity;
    logic [dsc_pkg::CONTEXT_BITS-1:0] ctx;
    logic [2:0] level;
    logic [7:0] index;
    logic [2:0] slot;
  } meta_t;

  // descriptors
  logic [1:0]                  held;
  logic                        load_parity;
  logic [1:0][2:0][9:0]        omin10;
  logic [1:0][2:0][10:0]       omax10;
  logic [1:0][2:0][15:0]       imin;
  logic [1:0][2:0][15:0]       imax;
  logic [1:0][15:0]            tmin;
  logic [1:0][15:0]            tmax;
  logic [1:0]                  t_order;
  logic                        desc_take;
  logic [1:0]                  desc_free;

  assign desc_ready = run & ~reset & ~held[load_parity];
  assign desc_take = desc_valid & desc_ready;
  assign desc_held = held;

  always_ff @(posedge gclk) begin
    if (reset) begin
      held <= 2'b00;
      load_parity <= 1'b0;
    end else begin
      held <= held & ~desc_free;
      if (desc_take) begin
        held[load_parity] <= 1'b1;
        load_parity <= ~load_parity;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (desc_take) begin
      for (int a = 0; a < 3; a++) begin
        omin10[load_parity][a] <= desc[16*a + 15 -: 10];
        omax10[load_parity][a] <= 11'(($signed(17'(signed'(desc[48 + 16*a +: 16]))) + 17'sd63) >>> 6);
        imin[load_parity][a] <= desc[96 + 16*a +: 16];
        imax[load_parity][a] <= desc[144 + 16*a +: 16];
      end
      tmin[load_parity] <= desc[207:192];
      tmax[load_parity] <= desc[223:208];
      t_order[load_parity] <= (desc[207:192] <= desc[223:208]);
    end
  end

  // output queue
  logic [OUT_DEPTH-1:0][95:0] out_box;
  logic [OUT_DEPTH-1:0][31:0] out_id;
  logic [OUT_DEPTH-1:0]       out_token;
  logic [OUT_DEPTH-1:0]       out_done;
  logic [OUT_DEPTH-1:0]       out_keep;
  logic [2:0]                 alloc_ptr;
  logic [2:0]                 head_ptr;
  logic [3:0]                 out_count;
  logic [3:0]                 out_count_next;
  logic                       room;
  logic                       needs_entry;
  logic                       accept;
  logic                       allocate;
  logic                       head_done;
  logic                       head_keep;
  logic                       retire_head;

  assign needs_entry = prism_token | (prism_level == 3'd4);
  assign prism_ready = ~needs_entry | room;
  assign accept = prism_valid & prism_ready;
  assign allocate = accept & needs_entry;

  assign head_done = (out_count != 4'd0) & out_done[head_ptr];
  assign head_keep = out_keep[head_ptr];
  assign retire_head = head_done & (~head_keep | bq_ready);
  assign out_count_next = out_count + 4'(allocate) - 4'(retire_head);

  assign bq_valid = run & head_done & head_keep;
  assign bq_token = out_token[head_ptr];
  assign bq_box = out_box[head_ptr];
  assign bq_id = out_id[head_ptr];

  always_ff @(posedge gclk) begin
    if (reset) begin
      alloc_ptr <= 3'd0;
      head_ptr <= 3'd0;
      out_count <= 4'd0;
      room <= 1'b1;
    end else begin
      if (allocate)
        alloc_ptr <= alloc_ptr + 3'd1;
      if (retire_head)
        head_ptr <= head_ptr + 3'd1;
      out_count <= out_count_next;
      room <= (out_count_next != 4'(OUT_DEPTH));
    end
  end

  // stage 1: bounds rounded outward to 10 bits
  logic        valid1;
  meta_t       meta1;
  logic [2:0][9:0]  lo10;
  logic [2:0][10:0] hi10;

  always_ff @(posedge gclk) begin
    if (reset)
      valid1 <= 1'b0;
    else
      valid1 <= accept;
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      meta1 <= '{token: prism_token, parity: prism_parity, ctx: prism_ctx,
                 level: prism_level, index: prism_index, slot: alloc_ptr};
      for (int a = 0; a < 3; a++) begin
        lo10[a] <= prism_box[16*a + 15 -: 10];
        hi10[a] <= 11'(($signed(17'(signed'(prism_box[48 + 16*a +: 16]))) + 17'sd63) >>> 6);
      end
    end
  end

  // stage 2: entry and exit distances, and the inverse direction for each
  logic        valid2;
  meta_t       meta2;
  logic signed [11:0] enter_dist_next [3];
  logic signed [11:0] exit_dist_next [3];
  logic signed [11:0] enter_dist2 [3];
  logic signed [11:0] exit_dist2 [3];
  logic [2:0][15:0]   enter_dir2;
  logic [2:0][15:0]   exit_dir2;
  logic [2:0]         straddle2;
  logic signed [11:0] dist_low [3];
  logic signed [11:0] dist_high [3];
  logic [2:0]         positive;
  logic [2:0]         negative;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      dist_low[a] = 12'(signed'(lo10[a])) - 12'(signed'(omax10[meta1.parity][a]));
      dist_high[a] = 12'(signed'(hi10[a])) - 12'(signed'(omin10[meta1.parity][a]));
      positive[a] = ~imin[meta1.parity][a][11];
      negative[a] = imax[meta1.parity][a][11];
      enter_dist_next[a] = positive[a] ? dist_low[a] : dist_high[a];
      exit_dist_next[a] = positive[a] ? dist_high[a] : dist_low[a];
    end
  end

  always_ff @(posedge gclk) begin
    if (reset)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge gclk) begin
    if (valid1) begin
      meta2 <= meta1;
      for (int a = 0; a < 3; a++) begin
        enter_dist2[a] <= enter_dist_next[a];
        exit_dist2[a] <= exit_dist_next[a];
        enter_dir2[a] <= enter_dist_next[a][11] ? imax[meta1.parity][a] : imin[meta1.parity][a];
        exit_dir2[a] <= exit_dist_next[a][11] ? imin[meta1.parity][a] : imax[meta1.parity][a];
        straddle2[a] <= ~positive[a] & ~negative[a];
      end
    end
  end

  // stage 3: half products, the mantissa split at bit 6
  logic        valid3;
  meta_t       meta3;
  logic signed [17:0] enter_low3 [3];
  logic signed [17:0] enter_high3 [3];
  logic signed [17:0] exit_low3 [3];
  logic signed [17:0] exit_high3 [3];
  logic [2:0][3:0]    enter_shift3;
  logic [2:0][3:0]    exit_shift3;
  logic [2:0]         straddle3;

  always_ff @(posedge gclk) begin
    if (reset)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge gclk) begin
    if (valid2) begin
      meta3 <= meta2;
      straddle3 <= straddle2;
      for (int a = 0; a < 3; a++) begin
        enter_low3[a] <= enter_dist2[a] * $signed({1'b0, enter_dir2[a][5:0]});
        enter_high3[a] <= enter_dist2[a] * $signed(enter_dir2[a][11:6]);
        exit_low3[a] <= exit_dist2[a] * $signed({1'b0, exit_dir2[a][5:0]});
        exit_high3[a] <= exit_dist2[a] * $signed(exit_dir2[a][11:6]);
        enter_shift3[a] <= enter_dir2[a][15:12];
        exit_shift3[a] <= exit_dir2[a][15:12];
      end
    end
  end

  // stage 4: full products and shifts
  logic        valid4;
  meta_t       meta4;
  logic signed [23:0] enter_product [3];
  logic signed [23:0] exit_product [3];
  logic signed [39:0] enter4 [3];
  logic signed [39:0] exit4 [3];
  logic [2:0]         straddle4;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      enter_product[a] = (24'(enter_high3[a]) <<< 6) + 24'(enter_low3[a]);
      exit_product[a] = (24'(exit_high3[a]) <<< 6) + 24'(exit_low3[a]);
    end
  end

  always_ff @(posedge gclk) begin
    if (reset)
      valid4 <= 1'b0;
    else
      valid4 <= valid3;
  end

  always_ff @(posedge gclk) begin
    if (valid3) begin
      meta4 <= meta3;
      straddle4 <= straddle3;
      for (int a = 0; a < 3; a++) begin
        enter4[a] <= 40'(enter_product[a]) <<< enter_shift3[a];
        exit4[a] <= 40'(exit_product[a]) <<< exit_shift3[a];
      end
    end
  end

  // stage 5: every entry bound against every exit bound
  logic        decide_valid;
  meta_t       decide_meta;
  logic        decide_survive;
  logic signed [39:0] enter_bound [4];
  logic signed [39:0] exit_bound [4];
  logic [3:0]         usable;
  logic               pass;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      enter_bound[a] = enter4[a];
      exit_bound[a] = exit4[a];
      usable[a] = ~straddle4[a];
    end
    enter_bound[3] = 40'({tmin[meta4.parity], 5'd0});
    exit_bound[3] = 40'({tmax[meta4.parity], 5'd0});
    usable[3] = 1'b1;
    pass = t_order[meta4.parity];
    for (int e = 0; e < 4; e++)
      for (int x = 0; x < 4; x++)
        if (!(e == 3 && x == 3) && usable[e] && usable[x] && !(enter_bound[e] <= exit_bound[x]))
          pass = 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (reset)
      decide_valid <= 1'b0;
    else
      decide_valid <= valid4;
  end

  always_ff @(posedge gclk) begin
    if (valid4) begin
      decide_meta <= meta4;
      decide_survive <= pass | cull_bypass;
    end
  end

  // decision
  assign ret_valid = decide_valid & ~decide_meta.token;
  assign ret_survive = decide_survive;
  assign ret_ctx = decide_meta.ctx;
  assign ret_level = decide_meta.level;
  assign ret_index = decide_meta.index[5:0];

  assign desc_free[0] = decide_valid & decide_meta.token & ~decide_meta.parity;
  assign desc_free[1] = decide_valid & decide_meta.token & decide_meta.parity;

  always_ff @(posedge gclk) begin
    if (allocate) begin
      out_box[alloc_ptr] <= prism_box;
      out_id[alloc_ptr] <= prism_id;
      out_token[alloc_ptr] <= prism_token;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (allocate & (alloc_ptr == 3'(i))) begin
        out_done[i] <= prism_token;
        out_keep[i] <= prism_token;
      end else if (decide_valid & ~decide_meta.token & (decide_meta.level == 3'd4)
                   & (decide_meta.slot == 3'(i))) begin
        out_done[i] <= 1'b1;
        out_keep[i] <= decide_survive;
      end
    end
  end

  assign ev_prism = run & accept & ~prism_token;
  assign ev_offered = run & (prism_valid ? ~prism_token : prism_withheld);
  assign ev_survivor = run & decide_valid & ~decide_meta.token & decide_survive;
  assign ev_refused = run & prism_valid & ~prism_token & ~prism_ready;

  assign idle = ~valid1 & ~valid2 & ~valid3 & ~valid4 & ~decide_valid
                & (out_count == 4'd0) & (held == 2'b00);
  assign work = prism_valid | (desc_valid & ~held[load_parity]) | ~idle;

endmodule
