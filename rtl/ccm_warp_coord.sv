// =====================================================================
// ccm_warp_coord.sv
// One warp lane from sums to clamped coordinate
// =====================================================================

module ccm_warp_coord
  import ccm_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        valid,
  input  logic        tile_start,
  input  logic        row_start,
  input  logic        buffer,
  input  logic [5:0]  u,
  input  logic [4:0]  v,
  input  homography_t h,

  output lane_coord_t coord
);

  // ----- lane walk ----------------------------------------------------

  // With three lanes a lane steps by 3 within a row, except after the
  // pixel at offset B_AT of a segment, where it steps by 2 (lanes 0 and 1)
  // or by 5 (lane 2, idle in the third group)
  localparam int B_AT     = (LANE == 2) ? 3 : 6;
  localparam int ROW_LAST = (LANES == 1) ? 63 :
                            (LANES == 3 && LANE == 2) ? 61 : 62 + LANE;

  // Select clones, one set per slice of each sum
  localparam int SLICE  = 7;
  localparam int SLICES = 4;

  typedef struct packed {
    logic       last;
    logic       buffer;
    logic [5:0] u;
    logic [4:0] v;
  } tag_t;

  // ----- seed table ---------------------------------------------------

  function automatic logic [63:0][15:0] seed_table();
    for (int i = 0; i < 64; i++)
      seed_table[i] = 16'(((1 << 24) + (129 + 2 * i)) / (2 * (129 + 2 * i)));
  endfunction

  localparam logic [63:0][15:0] SEED = seed_table();

  // ----- adder and compressor tree ------------------------------------

  // Every sum and product is formed modulo 2^48; unused top bits are
  // trimmed by synthesis
  localparam int WIDE = 48;

  typedef logic [WIDE-1:0] wide_t;

  // Kogge-Stone carries
  function automatic wide_t fast_add(wide_t a, wide_t b);
    wide_t generate_bits;
    wide_t propagate_bits;
    wide_t generate_last;
    wide_t propagate_last;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < WIDE; span = span * 2) begin
      generate_last  = generate_bits;
      propagate_last = propagate_bits;
      for (int i = span; i < WIDE; i++) begin
        generate_bits[i]  = generate_last[i] | (propagate_last[i] & generate_last[i-span]);
        propagate_bits[i] = propagate_last[i] & propagate_last[i-span];
      end
    end
    return a ^ b ^ {generate_bits[WIDE-2:0], 1'b0};
  endfunction

  function automatic wide_t carry_save_sum(wide_t a, wide_t b, wide_t c);
    return a ^ b ^ c;
  endfunction

  function automatic wide_t carry_save_carry(wide_t a, wide_t b, wide_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target)
      levels++;
    return levels;
  endfunction

  // Trees: t = m16 * r0 (first level), r0 * c, NX * r1, NY * r1
  localparam int TREES    = 4;
  localparam int MAX_ROWS = 17;
  localparam int T_ROWS   = 11;

  localparam int TREE_ROWS   [TREES] = '{16, 16, 17, 17};
  localparam int TREE_TARGET [TREES] = '{T_ROWS, 2, 2, 2};

  wide_t [TREES-1:0][MAX_ROWS-1:0] tree_in;
  wide_t [TREES-1:0][MAX_ROWS-1:0] tree_out;

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    localparam int LEVELS = levels_to(TREE_ROWS[tree], TREE_TARGET[tree]);

    wire [LEVELS:0][MAX_ROWS-1:0][WIDE-1:0] level_row;

    assign level_row[0] = tree_in[tree];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int ROWS   = rows_after(TREE_ROWS[tree], level);
      localparam int GROUPS = ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        assign level_row[level+1][2*group]   = carry_save_sum(level_row[level][3*group],
            level_row[level][3*group+1], level_row[level][3*group+2]);
        assign level_row[level+1][2*group+1] = carry_save_carry(level_row[level][3*group],
            level_row[level][3*group+1], level_row[level][3*group+2]);
      end

      for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
        assign level_row[level+1][row-GROUPS] = level_row[level][row];
      end

      for (genvar row = ROWS - GROUPS; row < MAX_ROWS; row++) begin : g_unused
        assign level_row[level+1][row] = '0;
      end
    end

    assign tree_out[tree] = level_row[LEVELS];
  end

  // ----- stage clocks -------------------------------------------------

  logic [8:0] stage_clk;

  for (genvar stage = 0; stage < 9; stage++) begin : g_gate
    ccm_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance | rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // ----- W0 sums ------------------------------------------------------

  // Tile constants: base, first lane offset, row step, pixel steps
  wide_t [2:0] coef_base;
  wide_t [2:0] coef_first;
  wide_t [2:0] coef_row;
  wide_t [2:0] coef_pixel;
  wide_t [2:0] step_a;
  wide_t [2:0] step_b;

  assign coef_base[0]  = WIDE'(signed'(h.h2));
  assign coef_base[1]  = WIDE'(signed'(h.h5));
  assign coef_base[2]  = WIDE'(h.h8);
  assign coef_row[0]   = WIDE'(signed'(h.h1));
  assign coef_row[1]   = WIDE'(signed'(h.h4));
  assign coef_row[2]   = WIDE'(signed'(h.h7));
  assign coef_pixel[0] = WIDE'(signed'(h.h0));
  assign coef_pixel[1] = WIDE'(signed'(h.h3));
  assign coef_pixel[2] = WIDE'(signed'(h.h6));

  for (genvar sum = 0; sum < 3; sum++) begin : g_coef
    assign coef_first[sum] = (LANE == 0) ? '0 :
                             (LANE == 1) ? coef_pixel[sum] :
                                           coef_pixel[sum] << 1;

    if (LANES == 3) begin : g_step3
      assign step_a[sum] = fast_add(coef_pixel[sum], coef_pixel[sum] << 1);
      if (LANE == 2) begin : g_times5
        assign step_b[sum] = fast_add(coef_pixel[sum], coef_pixel[sum] << 2);
      end else begin : g_times2
        assign step_b[sum] = coef_pixel[sum] << 1;
      end
    end else begin : g_step12
      assign step_a[sum] = coef_pixel[sum] << (LANES - 1);
      assign step_b[sum] = '0;
    end
  end

  // Kind of the lane's next pixel, known from the pixel before it
  logic row_end;
  logic tile_end;
  logic take_b;

  assign row_end  = u == 6'(ROW_LAST);
  assign tile_end = row_end && v == 5'd31;
  assign take_b   = LANES == 3 && 3'(u - 6'(LANE)) == 3'(B_AT);

  // Row step from the last pixel of a row to the first of the next,
  // coef_row - (64 - ROW_BACK) * coef_pixel. It is loaded on every enabled
  // edge, so it holds the tile's value long before the first row ends.
  localparam int ROW_BACK = 64 - (ROW_LAST - LANE);

  wide_t [2:0] row_step;

  for (genvar sum = 0; sum < 3; sum++) begin : g_row_step
    wide_t back_low;
    wide_t back_high;
    wide_t partial_sum;
    wide_t partial_carry;

    assign back_low      = ROW_BACK[0] ? coef_pixel[sum] : '0;
    assign back_high     = ROW_BACK[2] ? coef_pixel[sum] << 2 :
                           ROW_BACK[1] ? coef_pixel[sum] << 1 : '0;
    assign partial_sum   = carry_save_sum(coef_row[sum], ~(coef_pixel[sum] << 6), back_low);
    assign partial_carry = carry_save_carry(coef_row[sum], ~(coef_pixel[sum] << 6), back_low);

    always_ff @(posedge stage_clk[0]) begin
      row_step[sum] <= fast_add(carry_save_sum(partial_sum, partial_carry, back_high),
                                carry_save_carry(partial_sum, partial_carry, back_high) | WIDE'(1));
    end
  end

  // Increment of the next pixel; zero for a tile start, whose sum is
  // formed from the tile constants. The reset clears it because the first
  // group after a reset is always a tile start.
  wide_t [2:0] increment;

  always_ff @(posedge stage_clk[0]) begin
    if (rst) begin
      increment <= '0;
    end else if (valid) begin
      for (int sum = 0; sum < 3; sum++) begin
        if (tile_end)
          increment[sum] <= '0;
        else if (row_end)
          increment[sum] <= row_step[sum];
        else if (take_b)
          increment[sum] <= step_b[sum];
        else
          increment[sum] <= step_a[sum];
      end
    end
  end

  // Tile start select, one-hot with its inverse, one copy per slice
  typedef struct packed {
    logic tile;
    logic step;
  } select_t;

  select_t [2:0][SLICES-1:0] select;
  logic                      next_row;

  for (genvar sum = 0; sum < 3; sum++) begin : g_select_sum
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
      (* keep *)
      always_ff @(posedge stage_clk[0]) begin
        if (rst)
          select[sum][slice] <= '{tile: 1'b1, step: 1'b0};
        else if (valid)
          select[sum][slice] <= '{tile: tile_end, step: !tile_end};
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    if (rst)
      next_row <= 1'b0;
    else if (valid)
      next_row <= row_end && !tile_end;
  end

  // Running sums; one add of registered operands per sum in the loop
  logic  [2:0][27:0] sum_reg;
  wide_t [2:0]       sum_operand_a;
  wide_t [2:0]       sum_operand_b;
  wide_t [2:0]       sum_next;

  for (genvar sum = 0; sum < 3; sum++) begin : g_sum
    for (genvar bit_index = 0; bit_index < 28; bit_index++) begin : g_bit
      localparam int S = bit_index / SLICE;

      assign sum_operand_a[sum][bit_index] = (select[sum][S].tile & coef_base[sum][bit_index])
                                           | (select[sum][S].step & sum_reg[sum][bit_index]);
      assign sum_operand_b[sum][bit_index] = (select[sum][S].tile & coef_first[sum][bit_index])
                                           | increment[sum][bit_index];
    end

    assign sum_operand_a[sum][WIDE-1:28] = '0;
    assign sum_operand_b[sum][WIDE-1:28] = '0;
    assign sum_next[sum]                 = fast_add(sum_operand_a[sum], sum_operand_b[sum]);
  end

  // Seed table indexes for both normalizations, one copy per quarter of
  // the seed, and the normalization select, one copy per seed bit and per
  // half of each copy of m16. Synthesis folds the select into the table logic, where
  // one copy would drive about 40 loads.
  typedef struct packed {
    logic [5:0] high;
    logic [5:0] low;
  } den_index_t;

  den_index_t [3:0] den_index;
  logic [19:0]      den_select;

  for (genvar copy = 0; copy < 4; copy++) begin : g_den_index
    (* keep *)
    always_ff @(posedge stage_clk[0]) begin
      if (valid)
        den_index[copy] <= '{high: sum_next[2][23:18], low: sum_next[2][22:17]};
    end
  end

  for (genvar copy = 0; copy < 20; copy++) begin : g_den_select
    (* keep *)
    always_ff @(posedge stage_clk[0]) begin
      if (valid)
        den_select[copy] <= sum_next[2][24];
    end
  end

  logic       w0_valid;
  tag_t       w0_tag;
  logic [26:0] w0_nx;
  logic [26:0] w0_ny;
  logic [27:0] w0_den;

  always_ff @(posedge stage_clk[0]) begin
    if (rst)
      w0_valid <= 1'b0;
    else
      w0_valid <= valid;
  end

  always_ff @(posedge stage_clk[0]) begin
    w0_tag.last   <= u == 6'd63 && v == 5'd31;
    w0_tag.buffer <= buffer;
    w0_tag.u      <= u;
    w0_tag.v      <= v;
    if (valid) begin
      for (int sum = 0; sum < 3; sum++)
        sum_reg[sum] <= sum_next[sum][27:0];
    end
  end

  assign w0_nx  = sum_reg[0][26:0];
  assign w0_ny  = sum_reg[1][26:0];
  assign w0_den = sum_reg[2];

  // ----- W1 range check, normalization and seed -----------------------

  logic        w1_valid;
  tag_t        w1_tag;
  logic [26:0] w1_nx;
  logic [26:0] w1_ny;
  logic        w1_e;
  logic        w1_den_ok;
  logic [15:0]        seed;
  logic [1:0][15:0]   m16;
  logic [15:0]        w1_r0;
  wide_t [T_ROWS-1:0] w1_t;

  // Table as logic, so that synthesis does not fold it into W0 as a ROM
  always_comb begin
    logic [15:0] seed_high;
    logic [15:0] seed_low;
    seed_high = '0;
    seed_low  = '0;
    for (int index = 0; index < 64; index++) begin
      for (int seed_bit = 0; seed_bit < 16; seed_bit++) begin
        if (den_index[seed_bit/4].high == 6'(index))
          seed_high[seed_bit] = SEED[index][seed_bit];
        if (den_index[seed_bit/4].low == 6'(index))
          seed_low[seed_bit] = SEED[index][seed_bit];
      end
    end
    for (int seed_bit = 0; seed_bit < 16; seed_bit++)
      seed[seed_bit] = den_select[seed_bit] ? seed_high[seed_bit] : seed_low[seed_bit];
  end

  always_ff @(posedge stage_clk[1]) begin
    if (rst)
      w1_valid <= 1'b0;
    else
      w1_valid <= w0_valid;
  end

  // The leading one of m16 is implied and not stored
  always_ff @(posedge stage_clk[1]) begin
    w1_tag    <= w0_tag;
    w1_nx     <= w0_nx;
    w1_ny     <= w0_ny;
    w1_den_ok <= w0_den[27:25] == 3'b000 && (w0_den[24] || w0_den[23]);
    w1_e      <= !w0_den[24];
  end

  // m16 per half of the partial product rows
  for (genvar copy = 0; copy < 2; copy++) begin : g_m16
    assign m16[copy][15:8] = den_select[16+2*copy] ? w0_den[23:16] : w0_den[22:15];
    assign m16[copy][7:0]  = den_select[17+2*copy] ? w0_den[15:8] : w0_den[14:7];
  end

  // Partial products of r0 * m16, first level of the tree
  for (genvar row = 0; row < 16; row++) begin : g_t_row
    logic [16:0] product_row;

    for (genvar column = 0; column < 16; column++) begin : g_column
      assign product_row[column] = seed[row] & m16[row / 8][column];
    end

    assign product_row[16] = seed[row];
    assign tree_in[0][row] = WIDE'(product_row) << row;
  end

  assign tree_in[0][MAX_ROWS-1:16] = '0;

  always_ff @(posedge stage_clk[1]) begin
    w1_r0 <= seed;
    for (int row = 0; row < T_ROWS; row++)
      w1_t[row] <= {14'd0, tree_out[0][row][33:0]};
  end

  // ----- W2 rest of t = m16 * r0, rows of c ---------------------------

  logic        w2_valid;
  tag_t        w2_tag;
  logic [26:0] w2_nx;
  logic [26:0] w2_ny;
  logic        w2_e;
  logic        w2_den_ok;
  logic [15:0] w2_r0;
  logic [1:0][16:0] w2_c;
  logic        w2_c_carry;
  wide_t [7:0] w2_eight;
  wide_t [5:0] w2_six;
  wide_t [3:0] w2_four;
  wide_t [2:0] w2_three;
  wide_t [1:0] w2_t_rows;
  wide_t [1:0] w2_c_rows;
  wide_t       w2_c_low;

  // Last five levels of the tree. Wires here carry the w2_ prefix, so that
  // the W1 rows keep their register name where a bit passes unchanged.
  assign w2_eight[0] = carry_save_sum(w1_t[0], w1_t[1], w1_t[2]);
  assign w2_eight[1] = carry_save_carry(w1_t[0], w1_t[1], w1_t[2]);
  assign w2_eight[2] = carry_save_sum(w1_t[3], w1_t[4], w1_t[5]);
  assign w2_eight[3] = carry_save_carry(w1_t[3], w1_t[4], w1_t[5]);
  assign w2_eight[4] = carry_save_sum(w1_t[6], w1_t[7], w1_t[8]);
  assign w2_eight[5] = carry_save_carry(w1_t[6], w1_t[7], w1_t[8]);
  assign w2_eight[6] = w1_t[9];
  assign w2_eight[7] = w1_t[10];

  assign w2_six[0]   = carry_save_sum(w2_eight[0], w2_eight[1], w2_eight[2]);
  assign w2_six[1]   = carry_save_carry(w2_eight[0], w2_eight[1], w2_eight[2]);
  assign w2_six[2]   = carry_save_sum(w2_eight[3], w2_eight[4], w2_eight[5]);
  assign w2_six[3]   = carry_save_carry(w2_eight[3], w2_eight[4], w2_eight[5]);
  assign w2_six[4]   = w2_eight[6];
  assign w2_six[5]   = w2_eight[7];

  assign w2_four[0]  = carry_save_sum(w2_six[0], w2_six[1], w2_six[2]);
  assign w2_four[1]  = carry_save_carry(w2_six[0], w2_six[1], w2_six[2]);
  assign w2_four[2]  = carry_save_sum(w2_six[3], w2_six[4], w2_six[5]);
  assign w2_four[3]  = carry_save_carry(w2_six[3], w2_six[4], w2_six[5]);
  assign w2_three[0] = carry_save_sum(w2_four[0], w2_four[1], w2_four[2]);
  assign w2_three[1] = carry_save_carry(w2_four[0], w2_four[1], w2_four[2]);
  assign w2_three[2] = w2_four[3];

  assign w2_t_rows[0] = carry_save_sum(w2_three[0], w2_three[1], w2_three[2]);
  assign w2_t_rows[1] = carry_save_carry(w2_three[0], w2_three[1], w2_three[2]);

  // c is the top of 2^33 + 2^16 - 1 - t, with -t taken as the sum of the
  // inverted carry-save rows plus 2. Only the carry into bit 16 is kept
  // from the low bits.
  localparam wide_t C_BIAS = WIDE'(34'h2_0000_FFFF) + WIDE'(2);

  assign w2_c_rows[0] = carry_save_sum(~{14'd0, w2_t_rows[0][33:0]}, ~{14'd0, w2_t_rows[1][33:0]},
                                       C_BIAS);
  assign w2_c_rows[1] = carry_save_carry(~{14'd0, w2_t_rows[0][33:0]}, ~{14'd0, w2_t_rows[1][33:0]},
                                         C_BIAS);
  assign w2_c_low     = fast_add(WIDE'(w2_c_rows[0][15:0]), WIDE'(w2_c_rows[1][15:0]));

  always_ff @(posedge stage_clk[2]) begin
    if (rst)
      w2_valid <= 1'b0;
    else
      w2_valid <= w1_valid;
  end

  always_ff @(posedge stage_clk[2]) begin
    w2_tag     <= w1_tag;
    w2_nx      <= w1_nx;
    w2_ny      <= w1_ny;
    w2_e       <= w1_e;
    w2_den_ok  <= w1_den_ok;
    w2_r0      <= w1_r0;
    w2_c_carry <= w2_c_low[16];
    w2_c[0]    <= w2_c_rows[0][32:16];
    w2_c[1]    <= w2_c_rows[1][32:16];
  end

  // ----- W3 c = 2^17 - (t >> 16) --------------------------------------

  logic        w3_valid;
  tag_t        w3_tag;
  logic [26:0] w3_nx;
  logic [26:0] w3_ny;
  logic        w3_e;
  logic        w3_den_ok;
  logic [2:0][15:0] w3_r0;
  logic [1:0][16:0] w3_c;
  wide_t       c_wide;

  assign c_wide = fast_add(WIDE'({w2_c[0], 1'b1}), WIDE'({w2_c[1], w2_c_carry})) >> 1;

  always_ff @(posedge stage_clk[3]) begin
    if (rst)
      w3_valid <= 1'b0;
    else
      w3_valid <= w2_valid;
  end

  always_ff @(posedge stage_clk[3]) begin
    w3_tag    <= w2_tag;
    w3_nx     <= w2_nx;
    w3_ny     <= w2_ny;
    w3_e      <= w2_e;
    w3_den_ok <= w2_den_ok;
  end

  // r0 copied per third of c, c per half of r0
  for (genvar copy = 0; copy < 3; copy++) begin : g_w3_r0
    (* keep *)
    always_ff @(posedge stage_clk[3]) begin
      w3_r0[copy] <= w2_r0;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_w3_c
    (* keep *)
    always_ff @(posedge stage_clk[3]) begin
      w3_c[copy] <= c_wide[16:0];
    end
  end

  // ----- W4 partial products of r0 * c --------------------------------

  logic        w4_valid;
  tag_t        w4_tag;
  logic [26:0] w4_nx;
  logic [26:0] w4_ny;
  logic        w4_e;
  logic        w4_den_ok;
  wide_t [1:0] w4_product;

  for (genvar row = 0; row < 16; row++) begin : g_rc_row
    logic [16:0] product_row;

    for (genvar column = 0; column < 17; column++) begin : g_column
      assign product_row[column] = w3_r0[column / 6][row] & w3_c[row / 8][column];
    end

    assign tree_in[1][row] = WIDE'(product_row) << row;
  end

  assign tree_in[1][MAX_ROWS-1:16] = '0;

  always_ff @(posedge stage_clk[4]) begin
    if (rst)
      w4_valid <= 1'b0;
    else
      w4_valid <= w3_valid;
  end

  always_ff @(posedge stage_clk[4]) begin
    w4_tag        <= w3_tag;
    w4_nx         <= w3_nx;
    w4_ny         <= w3_ny;
    w4_e          <= w3_e;
    w4_den_ok     <= w3_den_ok;
    w4_product[0] <= {15'd0, tree_out[1][0][32:0]};
    w4_product[1] <= {15'd0, tree_out[1][1][32:0]};
  end

  // ----- W5 r1 --------------------------------------------------------

  logic        w5_valid;
  tag_t        w5_tag;
  logic [1:0][26:0] w5_nx;
  logic [1:0][26:0] w5_ny;
  logic        w5_e;
  logic        w5_den_ok;
  wide_t       r0_times_c;

  // r1 stays below 2^16, so bit 16 is not kept. One copy of r1 per sixth
  // of NX and of NY, because synthesis merges the partial product gates
  // into the first compressor level and a third loads a bit up to 29
  // times. One copy of NX and NY per half of r1.
  localparam int R1_SPLIT = 6;

  logic [2*R1_SPLIT-1:0][15:0] w5_r1;

  assign r0_times_c = fast_add(w4_product[0], w4_product[1]);

  always_ff @(posedge stage_clk[5]) begin
    if (rst)
      w5_valid <= 1'b0;
    else
      w5_valid <= w4_valid;
  end

  always_ff @(posedge stage_clk[5]) begin
    w5_tag    <= w4_tag;
    w5_e      <= w4_e;
    w5_den_ok <= w4_den_ok;
  end

  for (genvar copy = 0; copy < 2 * R1_SPLIT; copy++) begin : g_r1
    (* keep *)
    always_ff @(posedge stage_clk[5]) begin
      w5_r1[copy] <= r0_times_c[31:16];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_w5_copy
    (* keep *)
    always_ff @(posedge stage_clk[5]) begin
      w5_nx[copy] <= w4_nx;
    end

    (* keep *)
    always_ff @(posedge stage_clk[5]) begin
      w5_ny[copy] <= w4_ny;
    end
  end

  // ----- W6 partial products of NX * r1 and NY * r1 -------------------

  logic        w6_valid;
  tag_t        w6_tag;
  logic        w6_den_ok;
  logic        w6_e;
  wide_t [1:0] w6_px;
  wide_t [1:0] w6_py;
  wide_t       product_bias;

  // The sign bit of each row is inverted and 2^26 (2^16 - 1) taken off
  // once; the rounding bias of (P << e) + 2^27 >> 28 is added here too
  assign product_bias = (w5_e ? WIDE'(1) << 26 : WIDE'(1) << 27)
                      - (WIDE'(16'hFFFF) << 26);

  for (genvar row = 0; row < 16; row++) begin : g_p_row
    logic [26:0] x_row;
    logic [26:0] y_row;

    for (genvar column = 0; column < 27; column++) begin : g_column
      localparam int PART = column * R1_SPLIT / 27;

      assign x_row[column] = w5_r1[PART][row] & w5_nx[row / 8][column];
      assign y_row[column] = w5_r1[R1_SPLIT + PART][row] & w5_ny[row / 8][column];
    end

    assign tree_in[2][row] = WIDE'({~x_row[26], x_row[25:0]}) << row;
    assign tree_in[3][row] = WIDE'({~y_row[26], y_row[25:0]}) << row;
  end

  assign tree_in[2][16] = product_bias;
  assign tree_in[3][16] = product_bias;

  always_ff @(posedge stage_clk[6]) begin
    if (rst)
      w6_valid <= 1'b0;
    else
      w6_valid <= w5_valid;
  end

  always_ff @(posedge stage_clk[6]) begin
    w6_tag    <= w5_tag;
    w6_den_ok <= w5_den_ok;
    w6_px[0]  <= {3'd0, tree_out[2][0][44:0]};
    w6_px[1]  <= {3'd0, tree_out[2][1][44:0]};
    w6_py[0]  <= {3'd0, tree_out[3][0][44:0]};
    w6_py[1]  <= {3'd0, tree_out[3][1][44:0]};
  end

  always_ff @(posedge stage_clk[6]) begin
    w6_e <= w5_e;
  end

  // ----- W7 PX and PY without the low carries -------------------------

  logic        w7_valid;
  tag_t        w7_tag;
  logic        w7_den_ok;
  logic [5:0]  w7_e;
  logic [17:0] w7_px;
  logic [17:0] w7_py;
  logic        w7_px_carry;
  logic        w7_py_carry;
  wide_t       px_low;
  wide_t       py_low;
  wide_t       px_high;
  wide_t       py_high;

  // The top 18 bits and the carry into them are added separately; the
  // carry is added in W8
  assign px_low  = fast_add(WIDE'(w6_px[0][26:0]), WIDE'(w6_px[1][26:0]));
  assign py_low  = fast_add(WIDE'(w6_py[0][26:0]), WIDE'(w6_py[1][26:0]));
  assign px_high = fast_add(WIDE'(w6_px[0][44:27]), WIDE'(w6_px[1][44:27]));
  assign py_high = fast_add(WIDE'(w6_py[0][44:27]), WIDE'(w6_py[1][44:27]));

  always_ff @(posedge stage_clk[7]) begin
    if (rst)
      w7_valid <= 1'b0;
    else
      w7_valid <= w6_valid;
  end

  always_ff @(posedge stage_clk[7]) begin
    w7_tag      <= w6_tag;
    w7_den_ok   <= w6_den_ok;
    w7_px_carry <= px_low[27];
    w7_py_carry <= py_low[27];
    w7_px       <= px_high[17:0];
    w7_py       <= py_high[17:0];
  end

  // ----- W8 carries, shift by e, clamp and invalid mark ---------------

  wide_t       px_rounded;
  wide_t       py_rounded;

  logic [17:0] w7_x16;
  logic [17:0] w7_y16;
  logic        x_low;
  logic        x_high;
  logic        y_low;
  logic        y_high;
  logic [10:0] x16_clamped;
  logic [9:0]  y16_clamped;
  lane_coord_t w8_coord;

  assign px_rounded = fast_add(WIDE'(w7_px), WIDE'(w7_px_carry));
  assign py_rounded = fast_add(WIDE'(w7_py), WIDE'(w7_py_carry));

  // One copy of e per third of PX and of PY
  for (genvar copy = 0; copy < 6; copy++) begin : g_e
    (* keep *)
    always_ff @(posedge stage_clk[7]) begin
      w7_e[copy] <= w6_e;
    end
  end

  for (genvar bit_index = 0; bit_index < 18; bit_index++) begin : g_shift
    localparam int HIGH = (bit_index == 17) ? 17 : bit_index + 1;

    assign w7_x16[bit_index] = w7_e[bit_index / 6] ? px_rounded[bit_index] : px_rounded[HIGH];
    assign w7_y16[bit_index] = w7_e[3 + bit_index / 6] ? py_rounded[bit_index] : py_rounded[HIGH];
  end

  // Upper limits 2031 and 1007 are one short of a whole 16-pixel step
  assign x_low  = w7_x16[17];
  assign x_high = !w7_x16[17] && (w7_x16[16:11] != '0 || w7_x16[10:4] == 7'h7F);
  assign y_low  = w7_y16[17];
  assign y_high = !w7_y16[17] && (w7_y16[16:10] != '0 || w7_y16[9:4] == 6'h3F);

  always_comb begin
    if (!w7_den_ok || x_low)
      x16_clamped = '0;
    else if (x_high)
      x16_clamped = 11'd2031;
    else
      x16_clamped = w7_x16[10:0];

    if (!w7_den_ok || y_low)
      y16_clamped = '0;
    else if (y_high)
      y16_clamped = 10'd1007;
    else
      y16_clamped = w7_y16[9:0];
  end

  always_ff @(posedge stage_clk[8]) begin
    if (rst)
      w8_coord.valid <= 1'b0;
    else
      w8_coord.valid <= w7_valid;
  end

  always_ff @(posedge stage_clk[8]) begin
    w8_coord.last    <= w7_tag.last;
    w8_coord.buffer  <= w7_tag.buffer;
    w8_coord.u       <= w7_tag.u;
    w8_coord.v       <= w7_tag.v;
    w8_coord.x0      <= x16_clamped[10:4];
    w8_coord.y0      <= y16_clamped[9:4];
    w8_coord.fx      <= x16_clamped[3:0];
    w8_coord.fy      <= y16_clamped[3:0];
    w8_coord.invalid <= !w7_den_ok || x_low || x_high || y_low || y_high;
  end

  assign coord = w8_coord;

  // The walk kind is derived here from u and v, one group ahead
  always_ff @(posedge clk) begin
    if (!rst && advance && valid)
      assert (tile_start == select[0][0].tile && row_start == next_row);
  end

endmodule
