// =====================================================================
// ccm_warp_interp.sv
// Bilinear interpolation of one slot
// =====================================================================

module ccm_warp_interp
  import ccm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  slot_fetch_t fetch,
  output slot_pixel_t pixel
);

  typedef struct packed {
    logic       last;
    logic [5:0] u;
    logic [4:0] v;
    logic       invalid;
  } tag_t;

  // ----- adder and compressor tree ------------------------------------

  typedef logic [15:0] row_t;

  // Kogge-Stone carries
  function automatic row_t fast_add(row_t a, row_t b);
    row_t generate_bits;
    row_t propagate_bits;
    row_t generate_last;
    row_t propagate_last;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 16; span = span * 2) begin
      generate_last  = generate_bits;
      propagate_last = propagate_bits;
      for (int i = span; i < 16; i++) begin
        generate_bits[i]  = generate_last[i] | (propagate_last[i] & generate_last[i-span]);
        propagate_bits[i] = propagate_last[i] & propagate_last[i-span];
      end
    end
    return a ^ b ^ {generate_bits[14:0], 1'b0};
  endfunction

  function automatic logic [1:0][15:0] compress(row_t a, row_t b, row_t c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Nine rows in four 3:2 levels, then one add
  function automatic row_t sum_rows(logic [8:0][15:0] rows);
    logic [5:0][15:0] first;
    logic [3:0][15:0] second;
    logic [2:0][15:0] third;
    logic [1:0][15:0] fourth;
    first[1:0]  = compress(rows[0], rows[1], rows[2]);
    first[3:2]  = compress(rows[3], rows[4], rows[5]);
    first[5:4]  = compress(rows[6], rows[7], rows[8]);
    second[1:0] = compress(first[0], first[1], first[2]);
    second[3:2] = compress(first[3], first[4], first[5]);
    third[1:0]  = compress(second[0], second[1], second[2]);
    third[2]    = second[3];
    fourth      = compress(third[0], third[1], third[2]);
    return fast_add(fourth[0], fourth[1]);
  endfunction

  // Rows of a g + b f with g = 16 - f, weights given per half of a and b;
  // the 16 a row is taken only when f is zero, so it shares a row with f[3] b
  function automatic logic [8:0][15:0] blend_rows(logic [11:0] a, logic [11:0] b,
                                                  logic [1:0][3:0] f, logic [1:0][4:0] g,
                                                  row_t bias);
    logic [8:0][15:0] rows;
    for (int i = 0; i < 4; i++) begin
      rows[i]   = 16'({a[11:6] & {6{g[1][i]}}, a[5:0] & {6{g[0][i]}}}) << i;
      rows[4+i] = 16'({b[11:6] & {6{f[1][i]}}, b[5:0] & {6{f[0][i]}}}) << i;
    end
    rows[7] |= 16'({a[11:6] & {6{g[1][4]}}, a[5:0] & {6{g[0][4]}}}) << 4;
    rows[8]  = bias;
    return rows;
  endfunction

  // ----- W11 horizontal -----------------------------------------------

  logic        w11_valid;
  tag_t        w11_tag;
  logic [11:0] w11_h0;
  logic [11:0] w11_h1;
  logic [4:0]  fx_weight;
  logic [15:0] top_blend;
  logic [15:0] bottom_blend;

  // Weights of the vertical blend, one copy per row group
  logic [1:0][3:0] w11_fy;
  logic [1:0][4:0] w11_fy_weight;

  assign fx_weight    = 5'd16 - 5'(fetch.fx);
  assign top_blend    = sum_rows(blend_rows(12'(fetch.p00), 12'(fetch.p01), {2{fetch.fx}},
                                            {2{fx_weight}}, '0));
  assign bottom_blend = sum_rows(blend_rows(12'(fetch.p10), 12'(fetch.p11), {2{fetch.fx}},
                                            {2{fx_weight}}, '0));

  always_ff @(posedge clk) begin
    if (rst)
      w11_valid <= 1'b0;
    else
      w11_valid <= fetch.valid;
  end

  always_ff @(posedge clk) begin
    w11_tag.last    <= fetch.last;
    w11_tag.u       <= fetch.u;
    w11_tag.v       <= fetch.v;
    w11_tag.invalid <= fetch.invalid;
    w11_h0          <= top_blend[11:0];
    w11_h1          <= bottom_blend[11:0];
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_fy
    (* keep *)
    always_ff @(posedge clk) begin
      w11_fy[copy]        <= fetch.fy;
      w11_fy_weight[copy] <= 5'd16 - 5'(fetch.fy);
    end
  end

  // ----- W12 vertical and rounding ------------------------------------

  logic [15:0] blend;

  assign blend = sum_rows(blend_rows(w11_h0, w11_h1, w11_fy, w11_fy_weight, 16'd128));

  always_ff @(posedge clk) begin
    if (rst)
      pixel.valid <= 1'b0;
    else
      pixel.valid <= w11_valid;
  end

  always_ff @(posedge clk) begin
    pixel.last    <= w11_tag.last;
    pixel.u       <= w11_tag.u;
    pixel.v       <= w11_tag.v;
    pixel.invalid <= w11_tag.invalid;
    pixel.pixel   <= blend[15:8];
  end

endmodule
