// Prism box pipeline of the walker. A node at level L with path digits
// c1..cL has vertex weights T + sigma*(16>>L)*e_i, where T and sigma follow
// from the digits alone (child 3 flips the subtriangle). The box then needs
// only T.v per axis plus the triangle's own vertex min or max scaled by 16>>L,
// so no weights are stored in the node queues. Four stages, all held together
// by advance.
module dsc_prism_box (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       advance,
  input  logic                       in_valid,
  input  logic                       in_withheld,
  input  logic                       in_token,
  input  logic                       in_parity,
  input  logic [dsc_pkg::CONTEXT_BITS-1:0] in_ctx,
  input  logic [2:0]                 in_level,
  input  logic [7:0]                 in_index,
  input  logic [7:0]                 in_hmin,
  input  logic [7:0]                 in_hmax,
  input  logic [dsc_pkg::CONTEXTS-1:0][2:0][2:0][15:0] ctx_vertex,
  input  logic [dsc_pkg::CONTEXTS-1:0][2:0][15:0]      ctx_disp,
  input  logic [dsc_pkg::CONTEXTS-1:0][2:0][15:0]      ctx_vmin,
  input  logic [dsc_pkg::CONTEXTS-1:0][2:0][15:0]      ctx_vmax,
  output logic                       out_valid,
  output logic                       out_withheld,
  output logic                       out_token,
  output logic                       out_parity,
  output logic [dsc_pkg::CONTEXT_BITS-1:0] out_ctx,
  output logic [2:0]                 out_level,
  output logic [7:0]                 out_index,
  output logic [95:0]                out_box,
  output logic                       busy
);

  typedef struct packed {
    logic       token;
    logic       parity;
    logic [dsc_pkg::CONTEXT_BITS-1:0] ctx;
    logic [2:0] level;
    logic [7:0] index;
  } meta_t;

  meta_t in_meta;
  meta_t meta1;
  meta_t meta2;
  meta_t meta3;
  meta_t meta4;
  logic  valid1;
  logic  valid2;
  logic  valid3;
  logic  valid4;
  logic  withheld1;
  logic  withheld2;
  logic  withheld3;
  logic  withheld4;

  assign in_meta = '{token: in_token, parity: in_parity, ctx: in_ctx, level: in_level, index: in_index};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      withheld1 <= 1'b0;
      withheld2 <= 1'b0;
      withheld3 <= 1'b0;
      withheld4 <= 1'b0;
    end else if (advance) begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      withheld1 <= in_withheld;
      withheld2 <= withheld1;
      withheld3 <= withheld2;
      withheld4 <= withheld3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      meta1 <= in_meta;
      meta2 <= meta1;
      meta3 <= meta2;
      meta4 <= meta3;
    end
  end

  // stage 1: corner weights from the path
  logic [7:0]      path;
  logic [3:0]      digit_used;
  logic [3:0]      digit_flip;
  logic [4:0]      sign_before;
  logic [2:0][3:0] plus_part;
  logic [2:0][3:0] minus_part;
  logic [2:0][3:0] corner_next;
  logic [2:0]      scale_next;
  logic [2:0][7:0] hlo_next;
  logic [2:0][7:0] hhi_next;
  logic [7:0]      height_low;
  logic [7:0]      height_high;

  assign path = in_index << (2 * (3'd4 - in_level));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      digit_used[k] = (3'(k) < in_level);
      digit_flip[k] = digit_used[k] & (path[7-2*k -: 2] == 2'd3);
    end
  end

  assign sign_before[0] = 1'b0;
  assign sign_before[1] = digit_flip[0];
  assign sign_before[2] = ^digit_flip[1:0];
  assign sign_before[3] = ^digit_flip[2:0];
  assign sign_before[4] = ^digit_flip[3:0];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 4; k++) begin
        plus_part[j][3-k] = digit_used[k] & ~sign_before[k]
                            & ((path[7-2*k -: 2] == 2'(j)) | (path[7-2*k -: 2] == 2'd3));
        minus_part[j][3-k] = digit_used[k] & sign_before[k]
                             & ((path[7-2*k -: 2] == 2'(j)) | (path[7-2*k -: 2] == 2'd3));
      end
      corner_next[j] = plus_part[j] - minus_part[j];
    end
  end

  assign scale_next = 3'd4 - in_level;
  assign height_low = (in_hmin < in_hmax) ? in_hmin : in_hmax;
  assign height_high = (in_hmin < in_hmax) ? in_hmax : in_hmin;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      hlo_next[a] = ctx_disp[in_ctx][a][15] ? height_high : height_low;
      hhi_next[a] = ctx_disp[in_ctx][a][15] ? height_low : height_high;
    end
  end

  logic [2:0][3:0] corner1;
  logic            flipped1;
  logic [2:0]      scale1;
  logic [2:0][7:0] hlo1;
  logic [2:0][7:0] hhi1;

  always_ff @(posedge clk) begin
    if (advance) begin
      corner1 <= corner_next;
      flipped1 <= sign_before[4];
      scale1 <= scale_next;
      hlo1 <= hlo_next;
      hhi1 <= hhi_next;
    end
  end

  // stage 2: products and corner offsets
  logic signed [19:0] term_next [3][3];
  logic signed [21:0] offset_low_next [3];
  logic signed [21:0] offset_high_next [3];
  logic signed [23:0] sweep_low_next [3];
  logic signed [23:0] sweep_high_next [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int j = 0; j < 3; j++)
        term_next[a][j] = $signed({1'b0, corner1[j]}) * $signed(ctx_vertex[meta1.ctx][j][a]);
      if (flipped1) begin
        offset_low_next[a] = -($signed(22'(signed'(ctx_vmax[meta1.ctx][a]))) <<< scale1);
        offset_high_next[a] = -($signed(22'(signed'(ctx_vmin[meta1.ctx][a]))) <<< scale1);
      end else begin
        offset_low_next[a] = $signed(22'(signed'(ctx_vmin[meta1.ctx][a]))) <<< scale1;
        offset_high_next[a] = $signed(22'(signed'(ctx_vmax[meta1.ctx][a]))) <<< scale1;
      end
      sweep_low_next[a] = $signed({1'b0, hlo1[a]}) * $signed(ctx_disp[meta1.ctx][a]);
      sweep_high_next[a] = $signed({1'b0, hhi1[a]}) * $signed(ctx_disp[meta1.ctx][a]);
    end
  end

  logic signed [19:0] term2 [3][3];
  logic signed [21:0] offset_low2 [3];
  logic signed [21:0] offset_high2 [3];
  logic signed [23:0] sweep_low2 [3];
  logic signed [23:0] sweep_high2 [3];

  always_ff @(posedge clk) begin
    if (advance) begin
      term2 <= term_next;
      offset_low2 <= offset_low_next;
      offset_high2 <= offset_high_next;
      sweep_low2 <= sweep_low_next;
      sweep_high2 <= sweep_high_next;
    end
  end

  // stage 3: subtriangle extent, positions scaled by 16
  logic signed [21:0] center_sum [3];
  logic signed [21:0] vmin_next [3];
  logic signed [21:0] vmax_next [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      center_sum[a] = 22'(term2[a][0]) + 22'(term2[a][1]) + 22'(term2[a][2]);
      vmin_next[a] = center_sum[a] + offset_low2[a];
      vmax_next[a] = center_sum[a] + offset_high2[a];
    end
  end

  logic signed [21:0] vmin3 [3];
  logic signed [21:0] vmax3 [3];
  logic signed [23:0] sweep_low3 [3];
  logic signed [23:0] sweep_high3 [3];

  always_ff @(posedge clk) begin
    if (advance) begin
      vmin3 <= vmin_next;
      vmax3 <= vmax_next;
      sweep_low3 <= sweep_low2;
      sweep_high3 <= sweep_high2;
    end
  end

  // stage 4: sweep, outward rounding, saturation
  logic signed [25:0] low256 [3];
  logic signed [25:0] high256 [3];
  logic signed [17:0] low_round [3];
  logic signed [17:0] high_round [3];
  logic [2:0][15:0]        low_sat;
  logic [2:0][15:0]        high_sat;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      low256[a] = (26'(vmin3[a]) <<< 4) + 26'(sweep_low3[a]);
      high256[a] = (26'(vmax3[a]) <<< 4) + 26'(sweep_high3[a]) + 26'sd255;
      low_round[a] = 18'(low256[a] >>> 8);
      high_round[a] = 18'(high256[a] >>> 8);
      low_sat[a] = saturate(low_round[a]);
      high_sat[a] = saturate(high_round[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      out_box <= {high_sat[2], high_sat[1], high_sat[0], low_sat[2], low_sat[1], low_sat[0]};
  end

  assign busy = valid1 | valid2 | valid3 | valid4 | withheld1 | withheld2 | withheld3 | withheld4;
  assign out_valid = valid4;
  assign out_withheld = withheld4;
  assign out_token = meta4.token;
  assign out_parity = meta4.parity;
  assign out_ctx = meta4.ctx;
  assign out_level = meta4.level;
  assign out_index = meta4.index;

endmodule
