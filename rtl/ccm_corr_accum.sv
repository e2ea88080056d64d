// =====================================================================
// ccm_corr_accum.sv
// Block sums per block column, double-buffered
// =====================================================================

module ccm_corr_accum
  import ccm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  slot_corr_t [LANES-1:0] corr,
  output logic                   row_valid,
  output logic                   row_last,
  input  logic [2:0]             block_sel,
  output block_sums_t            block,
  input  logic                   row_done
);

  // ----- slot operands -----------------------------------------------

  localparam int CW = $clog2(LANES + 1);

  // Every sum and product is formed modulo 2^24; unused top bits are
  // trimmed by synthesis
  localparam int WIDE = 24;

  typedef logic [WIDE-1:0] wide_t;

  logic [LANES-1:0]       slot_used;
  logic [LANES-1:0]       slot_end;
  logic [LANES-1:0]       slot_close;
  logic [LANES-1:0][7:0]  a;
  logic [LANES-1:0][7:0]  b;
  logic [LANES-1:0][8:0]  ga;
  logic [LANES-1:0][8:0]  gb;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    assign slot_used[slot]  = corr[slot].valid & ~corr[slot].invalid;
    assign slot_end[slot]   = corr[slot].valid & (corr[slot].u == 6'd63) & (corr[slot].v[2:0] == 3'd7);
    assign slot_close[slot] = corr[slot].valid & (corr[slot].u[2:0] == 3'd7);
    assign a[slot]          = corr[slot].a;
    assign b[slot]          = corr[slot].b;
    assign ga[slot]         = corr[slot].ga;
    assign gb[slot]         = corr[slot].gb;
  end

  // The gradient unit clears the values of idle and invalid slots
  for (genvar slot = 0; slot < LANES; slot++) begin : g_clear
    assert property (@(posedge clk) disable iff (rst)
      slot_used[slot] || (corr[slot].a == '0 && corr[slot].b == '0 && corr[slot].ga == '0 && corr[slot].gb == '0));
  end

  // ----- carry-save arithmetic ----------------------------------------

  // Kogge-Stone carries
  function automatic wide_t fast_add(wide_t x, wide_t y);
    wide_t generate_bits;
    wide_t propagate_bits;
    generate_bits  = x & y;
    propagate_bits = x ^ y;
    for (int span = 1; span < WIDE; span = span * 2) begin
      for (int i = WIDE - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return x ^ y ^ {generate_bits[WIDE-2:0], 1'b0};
  endfunction

  function automatic wide_t carry_save_sum(wide_t x, wide_t y, wide_t z);
    return x ^ y ^ z;
  endfunction

  function automatic wide_t carry_save_carry(wide_t x, wide_t y, wide_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int levels_to(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2)
      levels++;
    return levels;
  endfunction

  // Row of x * y for bit i of x
  function automatic wide_t product_row(logic [8:0] x, logic [8:0] y, int i);
    return wide_t'({9{x[i]}} & y) << i;
  endfunction

  // Row of x * x for bit i: the square bit and the doubled cross terms
  function automatic wide_t square_row(logic [8:0] x, int i);
    return (wide_t'(x[i]) << (2 * i)) | (wide_t'({9{x[i]}} & (x >> (i + 1))) << (2 * i + 2));
  endfunction

  // ----- product trees ------------------------------------------------

  // Squares and cross products of the slots, reduced to two rows each:
  // saa, sbb, sab, gaa, gbb, gab
  localparam int PRODUCTS = 6;
  localparam int MAX_ROWS = 9 * LANES;

  localparam int PRODUCT_BITS [PRODUCTS] = '{8, 8, 8, 9, 9, 9};

  wide_t [PRODUCTS-1:0][MAX_ROWS-1:0] tree_in;
  wide_t [PRODUCTS-1:0][1:0]          tree_out;

  always_comb begin
    tree_in = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int i = 0; i < 8; i++) begin
        tree_in[0][8*slot+i] = square_row(9'(a[slot]), i);
        tree_in[1][8*slot+i] = square_row(9'(b[slot]), i);
        tree_in[2][8*slot+i] = product_row(9'(a[slot]), 9'(b[slot]), i);
      end
      for (int i = 0; i < 9; i++) begin
        tree_in[3][9*slot+i] = square_row(ga[slot], i);
        tree_in[4][9*slot+i] = square_row(gb[slot], i);
        tree_in[5][9*slot+i] = product_row(ga[slot], gb[slot], i);
      end
    end
  end

  for (genvar tree = 0; tree < PRODUCTS; tree++) begin : g_tree
    localparam int TREE_ROWS = PRODUCT_BITS[tree] * LANES;
    localparam int LEVELS    = levels_to(TREE_ROWS);

    wire [LEVELS:0][MAX_ROWS-1:0][WIDE-1:0] level_row;

    assign level_row[0] = tree_in[tree];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int ROWS   = rows_after(TREE_ROWS, level);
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

    assign tree_out[tree] = level_row[LEVELS][1:0];
  end

  // ----- term register ------------------------------------------------

  // Products stay in carry-save form, so the loop add takes three rows.
  // Each row is below 2^18 (luma) or 2^20 (gradient) for up to 3 lanes.
  typedef struct packed {
    logic [CW-1:0]        n;
    logic [9:0]           sa;
    logic [9:0]           sb;
    logic [10:0]          ga;
    logic [10:0]          gb;
    logic [2:0][1:0][17:0] luma;
    logic [2:0][1:0][19:0] gradient;
  } term_t;

  term_t term;

  always_comb begin
    term = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      term.n  = term.n  + CW'(slot_used[slot]);
      term.sa = term.sa + 10'(a[slot]);
      term.sb = term.sb + 10'(b[slot]);
      term.ga = term.ga + 11'(ga[slot]);
      term.gb = term.gb + 11'(gb[slot]);
    end
    for (int product = 0; product < 3; product++) begin
      for (int row = 0; row < 2; row++) begin
        term.luma[product][row]     = 18'(tree_out[product][row]);
        term.gradient[product][row] = 20'(tree_out[product+3][row]);
      end
    end
  end

  logic  term_valid;
  logic  term_close;
  logic  term_end;
  logic  term_last;
  term_t term_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_close <= 1'b0;
      term_end   <= 1'b0;
    end else begin
      term_valid <= corr[0].valid;
      term_close <= |slot_close;
      term_end   <= |slot_end;
    end
  end

  always_ff @(posedge clk) begin
    term_last <= corr[0].v[4:3] == 2'd3;
    term_q    <= term;
  end

  // ----- segment selects ----------------------------------------------

  // A group at u mod 8 = 0 opens a segment on the column's sum of the row
  // above, or on zero in the first row of a block row. Both selects are
  // decoded a cycle ahead, one copy per sum and per half of the wide sums,
  // so no copy drives more than about 16 loads.
  localparam int SUMS = 11;

  localparam int SUM_BITS [SUMS] = '{7, 14, 14, 22, 22, 22, 15, 15, 24, 24, 24};

  logic                 group_open;
  logic                 group_first;
  logic [SUMS-1:0][1:0] take_base;
  logic [SUMS-1:0][1:0] take_segment;

  assign group_open  = corr[0].u[2:0] == 3'd0;
  assign group_first = corr[0].v[2:0] == 3'd0;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_select
    for (genvar half = 0; half < 2; half++) begin : g_half
      if (half == 0 || SUM_BITS[sum] > 16) begin : g_copy
        (* keep *)
        always_ff @(posedge clk) begin
          take_base[sum][half]    <= group_open & ~group_first;
          take_segment[sum][half] <= ~group_open;
        end
      end else begin : g_share
        assign take_base[sum][half]    = take_base[sum][0];
        assign take_segment[sum][half] = take_segment[sum][0];
      end
    end
  end

  // ----- segment accumulate -------------------------------------------

  // The column sums form a queue in column order. Every segment close
  // shifts the new sum in at the tail, so the head is always the sum of
  // the column that opens next, written one row earlier. A row holds
  // exactly eight closes, which keeps the queue aligned.
  block_sums_t [7:0] sums;
  block_sums_t       base;
  block_sums_t       segment;
  block_sums_t       segment_new;
  logic              segment_clk;
  logic              sums_clk;

  assign base = sums[0];

  function automatic wide_t start_value(logic [1:0] base_select, logic [1:0] segment_select,
                                        wide_t base_value, wide_t segment_value);
    wide_t base_mask;
    wide_t segment_mask;
    base_mask    = {{(WIDE / 2){base_select[1]}}, {(WIDE / 2){base_select[0]}}};
    segment_mask = {{(WIDE / 2){segment_select[1]}}, {(WIDE / 2){segment_select[0]}}};
    return (base_mask & base_value) | (segment_mask & segment_value);
  endfunction

  function automatic wide_t add_rows(wide_t x, wide_t y, wide_t z);
    return fast_add(carry_save_sum(x, y, z), carry_save_carry(x, y, z));
  endfunction

  wide_t [SUMS-1:0] start;

  assign start[0]  = start_value(take_base[0], take_segment[0], WIDE'(base.n), WIDE'(segment.n));
  assign start[1]  = start_value(take_base[1], take_segment[1], WIDE'(base.sa), WIDE'(segment.sa));
  assign start[2]  = start_value(take_base[2], take_segment[2], WIDE'(base.sb), WIDE'(segment.sb));
  assign start[3]  = start_value(take_base[3], take_segment[3], WIDE'(base.saa), WIDE'(segment.saa));
  assign start[4]  = start_value(take_base[4], take_segment[4], WIDE'(base.sbb), WIDE'(segment.sbb));
  assign start[5]  = start_value(take_base[5], take_segment[5], WIDE'(base.sab), WIDE'(segment.sab));
  assign start[6]  = start_value(take_base[6], take_segment[6], WIDE'(base.ga), WIDE'(segment.ga));
  assign start[7]  = start_value(take_base[7], take_segment[7], WIDE'(base.gb), WIDE'(segment.gb));
  assign start[8]  = start_value(take_base[8], take_segment[8], WIDE'(base.gaa), WIDE'(segment.gaa));
  assign start[9]  = start_value(take_base[9], take_segment[9], WIDE'(base.gbb), WIDE'(segment.gbb));
  assign start[10] = start_value(take_base[10], take_segment[10], WIDE'(base.gab), WIDE'(segment.gab));

  always_comb begin
    segment_new.n   = 7'(fast_add(start[0], WIDE'(term_q.n)));
    segment_new.sa  = 14'(fast_add(start[1], WIDE'(term_q.sa)));
    segment_new.sb  = 14'(fast_add(start[2], WIDE'(term_q.sb)));
    segment_new.saa = 22'(add_rows(start[3], WIDE'(term_q.luma[0][0]), WIDE'(term_q.luma[0][1])));
    segment_new.sbb = 22'(add_rows(start[4], WIDE'(term_q.luma[1][0]), WIDE'(term_q.luma[1][1])));
    segment_new.sab = 22'(add_rows(start[5], WIDE'(term_q.luma[2][0]), WIDE'(term_q.luma[2][1])));
    segment_new.ga  = 15'(fast_add(start[6], WIDE'(term_q.ga)));
    segment_new.gb  = 15'(fast_add(start[7], WIDE'(term_q.gb)));
    segment_new.gaa = 24'(add_rows(start[8], WIDE'(term_q.gradient[0][0]), WIDE'(term_q.gradient[0][1])));
    segment_new.gbb = 24'(add_rows(start[9], WIDE'(term_q.gradient[1][0]), WIDE'(term_q.gradient[1][1])));
    segment_new.gab = 24'(add_rows(start[10], WIDE'(term_q.gradient[2][0]), WIDE'(term_q.gradient[2][1])));
  end

  ccm_clock_gate u_segment_gate (
    .clk        (clk),
    .enable     (term_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment <= segment_new;
  end

  ccm_clock_gate u_sums_gate (
    .clk        (clk),
    .enable     (term_close | rst),
    .test_enable(scan_en),
    .gated_clk  (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= {segment_new, sums[7:1]};
  end

  // ----- holding set --------------------------------------------------

  // Column 7 closes the block row, so it comes from the adder
  logic              hold_clk;
  block_sums_t [7:0] hold;

  ccm_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (term_end | rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= {segment_new, sums[7:1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_last  <= 1'b0;
    end else if (term_end) begin
      row_valid <= 1'b1;
      row_last  <= term_last;
    end else if (row_done) begin
      row_valid <= 1'b0;
    end
  end

  assign block = hold[block_sel];

  // A block row must never complete over a holding set still in use
  assert property (@(posedge clk) disable iff (rst) !term_end || !row_valid || row_done);

endmodule
