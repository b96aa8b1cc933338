// Exact slab test of one ray against one box per cycle. The first stage
// captures the ray and picks near and far planes by the sign of each
// mantissa, then come the differences, the two halves of each 17x12 product,
// their sum scaled by the ray's shift, and the enter/exit compares. Stage data load only behind a
// valid stage, so the datapath holds still between prisms.
module dsc_slab_tester (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_ray_valid,
  input  logic [127:0] in_ray,
  input  logic [95:0]  in_box,
  output logic         busy,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_hit
);

  // operand capture
  logic               capture_valid;
  logic               capture_last;
  logic               capture_ray_valid;
  logic signed [15:0] capture_origin [3];
  logic signed [15:0] capture_near [3];
  logic signed [15:0] capture_far [3];
  logic signed [11:0] capture_mant [3];
  logic [3:0]         capture_shift [3];
  logic [15:0]        capture_t_min;
  logic [15:0]        capture_t_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      capture_last <= in_last;
      capture_ray_valid <= in_ray_valid;
      for (int a = 0; a < 3; a++) begin
        capture_origin[a] <= in_ray[16*a +: 16];
        capture_mant[a] <= in_ray[48 + 16*a +: 12];
        capture_shift[a] <= in_ray[60 + 16*a +: 4];
        if (in_ray[59 + 16*a]) begin
          capture_near[a] <= in_box[48 + 16*a +: 16];
          capture_far[a] <= in_box[16*a +: 16];
        end else begin
          capture_near[a] <= in_box[16*a +: 16];
          capture_far[a] <= in_box[48 + 16*a +: 16];
        end
      end
      capture_t_min <= in_ray[111:96];
      capture_t_max <= in_ray[127:112];
    end
  end

  // plane minus origin
  logic               delta_valid;
  logic               delta_last;
  logic               delta_ray_valid;
  logic signed [16:0] delta_near [3];
  logic signed [16:0] delta_far [3];
  logic signed [11:0] delta_mant [3];
  logic [3:0]         delta_shift [3];
  logic [15:0]        delta_t_min;
  logic [15:0]        delta_t_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      delta_last <= capture_last;
      delta_ray_valid <= capture_ray_valid;
      for (int a = 0; a < 3; a++) begin
        delta_near[a] <= 17'(capture_near[a]) - 17'(capture_origin[a]);
        delta_far[a] <= 17'(capture_far[a]) - 17'(capture_origin[a]);
        delta_mant[a] <= capture_mant[a];
        delta_shift[a] <= capture_shift[a];
      end
      delta_t_min <= capture_t_min;
      delta_t_max <= capture_t_max;
    end
  end

  // partial products
  // The mantissa is split at bit 6 so that each half product fits one stage.
  // A product fits 28 bits, because |delta| <= 65535 and |mant| <= 2048.
  logic               partial_valid;
  logic               partial_last;
  logic               partial_ray_valid;
  logic signed [22:0] partial_near_low [3];
  logic signed [21:0] partial_near_high [3];
  logic signed [22:0] partial_far_low [3];
  logic signed [21:0] partial_far_high [3];
  logic [3:0]         partial_shift [3];
  logic [15:0]        partial_t_min;
  logic [15:0]        partial_t_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      partial_last <= delta_last;
      partial_ray_valid <= delta_ray_valid;
      for (int a = 0; a < 3; a++) begin
        partial_near_low[a] <= delta_near[a] * $signed({1'b0, delta_mant[a][5:0]});
        partial_near_high[a] <= delta_near[a] * $signed(delta_mant[a][11:6]);
        partial_far_low[a] <= delta_far[a] * $signed({1'b0, delta_mant[a][5:0]});
        partial_far_high[a] <= delta_far[a] * $signed(delta_mant[a][11:6]);
        partial_shift[a] <= delta_shift[a];
      end
      partial_t_min <= delta_t_min;
      partial_t_max <= delta_t_max;
    end
  end

  // sum and scale by the shifts
  logic signed [27:0] product_near [3];
  logic signed [27:0] product_far [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      product_near[a] = (28'(partial_near_high[a]) <<< 6) + 28'(partial_near_low[a]);
      product_far[a] = (28'(partial_far_high[a]) <<< 6) + 28'(partial_far_low[a]);
    end
  end

  logic               scaled_valid;
  logic               scaled_last;
  logic               scaled_ray_valid;
  logic signed [43:0] scaled_enter [3];
  logic signed [43:0] scaled_exit [3];
  logic [15:0]        scaled_t_min;
  logic [15:0]        scaled_t_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      scaled_last <= partial_last;
      scaled_ray_valid <= partial_ray_valid;
      for (int a = 0; a < 3; a++) begin
        scaled_enter[a] <= 44'(product_near[a]) <<< partial_shift[a];
        scaled_exit[a] <= 44'(product_far[a]) <<< partial_shift[a];
      end
      scaled_t_min <= partial_t_min;
      scaled_t_max <= partial_t_max;
    end
  end

  // enter and exit compares
  // The largest enter is at most the smallest exit exactly when every enter
  // is at most every exit, so all sixteen pairs are compared side by side and
  // registered before they are joined, since one stage of 44-bit compares and
  // the join missed the period after placement.
  logic signed [43:0] t_min_scaled;
  logic signed [43:0] t_max_scaled;
  logic [16:0]        pair_ok;
  logic               compare_valid;
  logic               compare_last;
  logic [16:0]        compare_ok;

  assign t_min_scaled = {17'd0, scaled_t_min, 11'd0};
  assign t_max_scaled = {17'd0, scaled_t_max, 11'd0};

  always_comb begin
    pair_ok[16] = scaled_ray_valid;
    pair_ok[15] = scaled_t_min <= scaled_t_max;
    for (int i = 0; i < 3; i++) begin
      pair_ok[i] = scaled_enter[i] <= t_max_scaled;
      pair_ok[3 + i] = t_min_scaled <= scaled_exit[i];
      for (int j = 0; j < 3; j++) begin
        pair_ok[6 + 3 * i + j] = scaled_enter[i] <= scaled_exit[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      compare_last <= scaled_last;
      compare_ok <= pair_ok;
    end
  end

  // hit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      out_last <= compare_last;
      out_hit <= &compare_ok;
    end
  end

  assign busy = capture_valid | delta_valid | partial_valid | scaled_valid | compare_valid | out_valid;

endmodule
