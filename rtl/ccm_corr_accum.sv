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

  // ----- slot terms ---------------------------------------------------

  localparam int CW = $clog2(LANES + 1);

  typedef struct packed {
    logic [CW-1:0]   n;
    logic [9:0]      sa;
    logic [9:0]      sb;
    logic [17:0]     saa;
    logic [17:0]     sbb;
    logic [17:0]     sab;
    logic [10:0]     ga;
    logic [10:0]     gb;
    logic [19:0]     gaa;
    logic [19:0]     gbb;
    logic [19:0]     gab;
  } term_t;

  logic [LANES-1:0] slot_used;
  logic [LANES-1:0] slot_end;
  term_t            term;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    assign slot_used[slot] = corr[slot].valid & ~corr[slot].invalid;
    assign slot_end[slot]  = corr[slot].valid & (corr[slot].u == 6'd63) & (corr[slot].v[2:0] == 3'd7);
  end

  always_comb begin
    term = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot_used[slot]) begin
        term.n   = term.n   + CW'(1);
        term.sa  = term.sa  + 10'(corr[slot].a);
        term.sb  = term.sb  + 10'(corr[slot].b);
        term.saa = term.saa + 18'(corr[slot].a * corr[slot].a);
        term.sbb = term.sbb + 18'(corr[slot].b * corr[slot].b);
        term.sab = term.sab + 18'(corr[slot].a * corr[slot].b);
        term.ga  = term.ga  + 11'(corr[slot].ga);
        term.gb  = term.gb  + 11'(corr[slot].gb);
        term.gaa = term.gaa + 20'(corr[slot].ga * corr[slot].ga);
        term.gbb = term.gbb + 20'(corr[slot].gb * corr[slot].gb);
        term.gab = term.gab + 20'(corr[slot].ga * corr[slot].gb);
      end
    end
  end

  // ----- term register ------------------------------------------------

  logic [LANES-1:0] slot_close;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_close
    assign slot_close[slot] = corr[slot].valid & (corr[slot].u[2:0] == 3'd7);
  end

  logic                   term_valid;
  (* keep *) logic [10:0] term_open;
  logic                   term_close;
  logic                   term_end;
  logic                   term_last;
  logic [2:0]             term_column;
  term_t                  term_q;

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
    term_open   <= {11{corr[0].u[2:0] == 3'd0}};
    term_last   <= corr[0].v[4:3] == 2'd3;
    term_column <= corr[0].u[5:3];
    term_q      <= term;
  end

  // ----- segment accumulate -------------------------------------------

  // The eight pixels of a row in one block column arrive back to back,
  // so they are summed in segment and the column sums are read one
  // cycle ahead. The same column was last written a whole row earlier.
  block_sums_t [7:0] sums;
  block_sums_t       base;
  block_sums_t       segment;
  block_sums_t       segment_old;
  block_sums_t       segment_new;
  logic              base_clk;
  logic              segment_clk;

  ccm_clock_gate u_base_gate (
    .clk        (clk),
    .enable     ((corr[0].valid & (corr[0].u[2:0] == 3'd0)) | rst),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (corr[0].v[2:0] == 3'd0)
      base <= '0;
    else
      base <= sums[corr[0].u[5:3]];
  end

  // One copy of the segment start per sum keeps the select fanout low
  assign segment_old.n   = term_open[0]  ? base.n   : segment.n;
  assign segment_old.sa  = term_open[1]  ? base.sa  : segment.sa;
  assign segment_old.sb  = term_open[2]  ? base.sb  : segment.sb;
  assign segment_old.saa = term_open[3]  ? base.saa : segment.saa;
  assign segment_old.sbb = term_open[4]  ? base.sbb : segment.sbb;
  assign segment_old.sab = term_open[5]  ? base.sab : segment.sab;
  assign segment_old.ga  = term_open[6]  ? base.ga  : segment.ga;
  assign segment_old.gb  = term_open[7]  ? base.gb  : segment.gb;
  assign segment_old.gaa = term_open[8]  ? base.gaa : segment.gaa;
  assign segment_old.gbb = term_open[9]  ? base.gbb : segment.gbb;
  assign segment_old.gab = term_open[10] ? base.gab : segment.gab;

  always_comb begin
    segment_new.n   = segment_old.n   + 7'(term_q.n);
    segment_new.sa  = segment_old.sa  + 14'(term_q.sa);
    segment_new.sb  = segment_old.sb  + 14'(term_q.sb);
    segment_new.saa = segment_old.saa + 22'(term_q.saa);
    segment_new.sbb = segment_old.sbb + 22'(term_q.sbb);
    segment_new.sab = segment_old.sab + 22'(term_q.sab);
    segment_new.ga  = segment_old.ga  + 15'(term_q.ga);
    segment_new.gb  = segment_old.gb  + 15'(term_q.gb);
    segment_new.gaa = segment_old.gaa + 24'(term_q.gaa);
    segment_new.gbb = segment_old.gbb + 24'(term_q.gbb);
    segment_new.gab = segment_old.gab + 24'(term_q.gab);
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

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic        column_clk;
    block_sums_t column_sums;

    ccm_clock_gate u_gate (
      .clk        (clk),
      .enable     ((term_close & (term_column == 3'(column))) | rst),
      .test_enable(scan_en),
      .gated_clk  (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_sums <= segment_new;
    end

    assign sums[column] = column_sums;
  end

  // ----- holding set --------------------------------------------------

  // Pixel (63, v) is in column 7, so only that column takes the adder
  logic              hold_clk;
  block_sums_t [7:0] hold;

  ccm_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (term_end | rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold[6:0] <= sums[6:0];
    hold[7]   <= segment_new;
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
