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
  logic [2:0][27:0] coef_base;
  logic [2:0][27:0] coef_first;
  logic [2:0][27:0] coef_row;
  logic [2:0][27:0] coef_step_a;
  logic [2:0][27:0] coef_step_b;
  logic [2:0][27:0] coef_pixel;

  assign coef_base[0]  = 28'(signed'(h.h2));
  assign coef_base[1]  = 28'(signed'(h.h5));
  assign coef_base[2]  = 28'(h.h8);
  assign coef_row[0]   = 28'(signed'(h.h1));
  assign coef_row[1]   = 28'(signed'(h.h4));
  assign coef_row[2]   = 28'(signed'(h.h7));
  assign coef_pixel[0] = 28'(signed'(h.h0));
  assign coef_pixel[1] = 28'(signed'(h.h3));
  assign coef_pixel[2] = 28'(signed'(h.h6));

  for (genvar sum = 0; sum < 3; sum++) begin : g_coef
    assign coef_first[sum] = (LANE == 0) ? '0 :
                             (LANE == 1) ? coef_pixel[sum] :
                                           coef_pixel[sum] << 1;
  end

  if (LANES == 3) begin : g_step3
    // Odd multiples of the pixel step for the 3-3-2 walk
    logic [2:0][22:0] times3;

    always_ff @(posedge stage_clk[0]) begin
      for (int sum = 0; sum < 3; sum++)
        times3[sum] <= 23'(coef_pixel[sum]) + 23'(coef_pixel[sum] << 1);
    end

    for (genvar sum = 0; sum < 3; sum++) begin : g_sum
      assign coef_step_a[sum] = 28'(signed'(times3[sum]));
    end

    if (LANE == 2) begin : g_times5
      logic [2:0][22:0] times5;

      always_ff @(posedge stage_clk[0]) begin
        for (int sum = 0; sum < 3; sum++)
          times5[sum] <= 23'(coef_pixel[sum]) + 23'(coef_pixel[sum] << 2);
      end

      for (genvar sum = 0; sum < 3; sum++) begin : g_sum
        assign coef_step_b[sum] = 28'(signed'(times5[sum]));
      end
    end else begin : g_times2
      for (genvar sum = 0; sum < 3; sum++) begin : g_sum
        assign coef_step_b[sum] = coef_pixel[sum] << 1;
      end
    end
  end else begin : g_step12
    for (genvar sum = 0; sum < 3; sum++) begin : g_sum
      assign coef_step_a[sum] = coef_pixel[sum] << (LANES - 1);
      assign coef_step_b[sum] = '0;
    end
  end

  // Kind of the lane's next pixel, known from the pixel before it
  logic row_end;
  logic tile_end;
  logic take_b;
  logic next_tile;
  logic next_row;
  logic next_a;
  logic next_b;

  assign row_end   = u == 6'(ROW_LAST);
  assign tile_end  = row_end && v == 5'd31;
  assign take_b    = LANES == 3 && 3'(u - 6'(LANE)) == 3'(B_AT);
  assign next_tile = tile_end;
  assign next_row  = row_end && !tile_end;
  assign next_a    = !row_end && !take_b;
  assign next_b    = !row_end && take_b;

  typedef struct packed {
    logic tile;
    logic row;
    logic step;
    logic a;
    logic b;
    logic base;
  } select_t;

  select_t                   next_select;
  select_t [2:0][SLICES-1:0] select;

  assign next_select.tile = next_tile;
  assign next_select.row  = next_row;
  assign next_select.step = !row_end;
  assign next_select.a    = next_a;
  assign next_select.b    = next_b;
  assign next_select.base = row_end;

  // The keep on each process stops synthesis from merging the copies
  for (genvar sum = 0; sum < 3; sum++) begin : g_select_sum
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
      (* keep *)
      always_ff @(posedge stage_clk[0]) begin
        if (rst)
          select[sum][slice] <= '{tile: 1'b1, base: 1'b1, default: 1'b0};
        else if (valid)
          select[sum][slice] <= next_select;
      end
    end
  end

  // Running sums and row bases; one add per sum in the loop
  logic [2:0][27:0] sum_reg;
  logic [2:0][27:0] row_base;
  logic [2:0][27:0] addend_a;
  logic [2:0][27:0] addend_b;
  logic [2:0][27:0] sum_next;

  for (genvar sum = 0; sum < 3; sum++) begin : g_sum
    for (genvar bit_index = 0; bit_index < 28; bit_index++) begin : g_bit
      localparam int S = bit_index / SLICE;

      // NX and NY are 27 bits, D is 28
      if (sum < 2 && bit_index == 27) begin : g_top
        assign addend_a[sum][bit_index] = 1'b0;
        assign addend_b[sum][bit_index] = 1'b0;
      end else begin : g_mux
        assign addend_a[sum][bit_index] =
            (select[sum][S].tile & coef_base[sum][bit_index])
          | (select[sum][S].row  & row_base[sum][bit_index])
          | (select[sum][S].step & sum_reg[sum][bit_index]);

        assign addend_b[sum][bit_index] =
            (select[sum][S].tile & coef_first[sum][bit_index])
          | (select[sum][S].row  & coef_row[sum][bit_index])
          | (select[sum][S].a    & coef_step_a[sum][bit_index])
          | (select[sum][S].b    & coef_step_b[sum][bit_index]);
      end
    end

    assign sum_next[sum] = addend_a[sum] + addend_b[sum];

    // Row base is loaded with the first pixel of every row
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_base
      always_ff @(posedge stage_clk[0]) begin
        if (valid && select[sum][slice].base)
          row_base[sum][slice*SLICE +: SLICE] <= sum_next[sum][slice*SLICE +: SLICE];
      end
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
    if (valid)
      sum_reg <= sum_next;
  end

  assign w0_nx  = sum_reg[0][26:0];
  assign w0_ny  = sum_reg[1][26:0];
  assign w0_den = sum_reg[2];

  // ----- W1 range check and normalization -----------------------------

  logic        w1_valid;
  tag_t        w1_tag;
  logic [26:0] w1_nx;
  logic [26:0] w1_ny;
  logic [15:0] w1_m16;
  logic [5:0]  w1_index;
  logic        w1_e;
  logic        w1_den_ok;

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
    w1_m16    <= w0_den[24] ? w0_den[23:8]  : w0_den[22:7];
  end

  // Separate copy of the seed index for the table
  (* keep *)
  always_ff @(posedge stage_clk[1]) begin
    w1_index <= w0_den[24] ? w0_den[23:18] : w0_den[22:17];
  end

  // ----- W2 seed and first half of t ----------------------------------

  logic        w2_valid;
  tag_t        w2_tag;
  logic [26:0] w2_nx;
  logic [26:0] w2_ny;
  logic        w2_e;
  logic        w2_den_ok;
  logic [15:0] w2_r0;
  logic [24:0] w2_t_low;
  logic [24:0] w2_t_high;
  logic [15:0] seed;
  logic [16:0] m16;

  // Table as logic, so that synthesis does not fold it into W1 as a ROM
  always_comb begin
    seed = '0;
    for (int index = 0; index < 64; index++)
      if (w1_index == 6'(index))
        seed = SEED[index];
  end

  assign m16  = {1'b1, w1_m16};

  always_ff @(posedge stage_clk[2]) begin
    if (rst)
      w2_valid <= 1'b0;
    else
      w2_valid <= w1_valid;
  end

  always_ff @(posedge stage_clk[2]) begin
    w2_tag    <= w1_tag;
    w2_nx     <= w1_nx;
    w2_ny     <= w1_ny;
    w2_e      <= w1_e;
    w2_den_ok <= w1_den_ok;
    w2_r0     <= seed;
    w2_t_low  <= m16 * seed[7:0];
    w2_t_high <= m16 * seed[15:8];
  end

  // ----- W3 end of t and c --------------------------------------------

  logic        w3_valid;
  tag_t        w3_tag;
  logic [26:0] w3_nx;
  logic [26:0] w3_ny;
  logic        w3_e;
  logic        w3_den_ok;
  logic [15:0] w3_r0;
  logic [16:0] w3_c;
  logic [33:0] c_wide;

  // 2^17 - (t >> 16) taken as the top of 2^33 + 2^16 - 1 - t, so that the
  // subtraction merges into the one carry chain of t
  assign c_wide = 34'h2_0000_FFFF - 34'(w2_t_low) - (34'(w2_t_high) << 8);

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
    w3_r0     <= w2_r0;
    w3_c      <= c_wide[32:16];
  end

  // ----- W4 first half of r0 * c --------------------------------------

  logic        w4_valid;
  tag_t        w4_tag;
  logic [26:0] w4_nx;
  logic [26:0] w4_ny;
  logic        w4_e;
  logic        w4_den_ok;
  logic [24:0] w4_p_low;
  logic [23:0] w4_p_high;

  always_ff @(posedge stage_clk[4]) begin
    if (rst)
      w4_valid <= 1'b0;
    else
      w4_valid <= w3_valid;
  end

  always_ff @(posedge stage_clk[4]) begin
    w4_tag    <= w3_tag;
    w4_nx     <= w3_nx;
    w4_ny     <= w3_ny;
    w4_e      <= w3_e;
    w4_den_ok <= w3_den_ok;
    w4_p_low  <= w3_r0 * w3_c[8:0];
    w4_p_high <= w3_r0 * w3_c[16:9];
  end

  // ----- W5 r1 --------------------------------------------------------

  logic        w5_valid;
  tag_t        w5_tag;
  logic [26:0] w5_nx;
  logic [26:0] w5_ny;
  logic        w5_e;
  logic        w5_den_ok;
  logic [32:0] r0_times_c;

  // r1 stays below 2^16, so bit 16 is not kept. One copy per half product:
  // NX high, NX low, NY high, NY low.
  logic [3:0][15:0] w5_r1;

  assign r0_times_c = 33'(w4_p_low) + (33'(w4_p_high) << 9);

  always_ff @(posedge stage_clk[5]) begin
    if (rst)
      w5_valid <= 1'b0;
    else
      w5_valid <= w4_valid;
  end

  always_ff @(posedge stage_clk[5]) begin
    w5_tag       <= w4_tag;
    w5_nx        <= w4_nx;
    w5_ny        <= w4_ny;
    w5_e         <= w4_e;
    w5_den_ok    <= w4_den_ok;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_r1
    (* keep *)
    always_ff @(posedge stage_clk[5]) begin
      w5_r1[copy] <= r0_times_c[31:16];
    end
  end

  // ----- W6 first half of NX * r1 and NY * r1 -------------------------

  logic        w6_valid;
  tag_t        w6_tag;
  logic        w6_e;
  logic        w6_den_ok;
  logic [29:0] w6_px_high;
  logic [28:0] w6_px_low;
  logic [29:0] w6_py_high;
  logic [28:0] w6_py_low;

  always_ff @(posedge stage_clk[6]) begin
    if (rst)
      w6_valid <= 1'b0;
    else
      w6_valid <= w5_valid;
  end

  always_ff @(posedge stage_clk[6]) begin
    w6_tag     <= w5_tag;
    w6_e       <= w5_e;
    w6_den_ok  <= w5_den_ok;
    w6_px_high <= 30'(signed'(w5_nx[26:13]) * signed'({1'b0, w5_r1[0]}));
    w6_px_low  <= w5_nx[12:0] * w5_r1[1];
    w6_py_high <= 30'(signed'(w5_ny[26:13]) * signed'({1'b0, w5_r1[2]}));
    w6_py_low  <= w5_ny[12:0] * w5_r1[3];
  end

  // ----- W7 PX, PY and shift by e -------------------------------------

  logic        w7_valid;
  tag_t        w7_tag;
  logic        w7_den_ok;
  logic [17:0] w7_x16;
  logic [17:0] w7_y16;
  logic [44:0] round_bias;
  logic [44:0] px_rounded;
  logic [44:0] py_rounded;

  // (PX << e) + 2^27 >> 28 is (PX + 2^26) >> 27 when e is set
  assign round_bias = w6_e ? 45'd1 << 26 : 45'd1 << 27;
  assign px_rounded = (45'(signed'(w6_px_high)) << 13) + 45'(w6_px_low) + round_bias;
  assign py_rounded = (45'(signed'(w6_py_high)) << 13) + 45'(w6_py_low) + round_bias;

  always_ff @(posedge stage_clk[7]) begin
    if (rst)
      w7_valid <= 1'b0;
    else
      w7_valid <= w6_valid;
  end

  always_ff @(posedge stage_clk[7]) begin
    w7_tag    <= w6_tag;
    w7_den_ok <= w6_den_ok;
    w7_x16    <= w6_e ? px_rounded[44:27] : {px_rounded[44], px_rounded[44:28]};
    w7_y16    <= w6_e ? py_rounded[44:27] : {py_rounded[44], py_rounded[44:28]};
  end

  // ----- W8 clamp and invalid mark ------------------------------------

  logic        x_low;
  logic        x_high;
  logic        y_low;
  logic        y_high;
  logic [10:0] x16_clamped;
  logic [9:0]  y16_clamped;
  lane_coord_t w8_coord;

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
      assert (tile_start == select[0][0].tile && row_start == select[0][0].row);
  end

endmodule
