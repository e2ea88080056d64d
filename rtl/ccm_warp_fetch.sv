// =====================================================================
// ccm_warp_fetch.sv
// Coordinate queue, source bank reads and footprint select
// =====================================================================

module ccm_warp_fetch
  import ccm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  lane_coord_t [LANES-1:0] coord,
  output logic                  advance,

  input  logic                  src_we,
  input  logic [2:0]            src_bank,
  input  logic [7:0]            src_addr,
  input  logic [63:0]           wr_data,

  output logic [7:0]            bank_ce,
  output logic [7:0]            bank_we,
  output logic [7:0][7:0]       bank_addr,
  output logic [63:0]           bank_wdata,
  input  logic [7:0][63:0]      bank_rdata,

  output slot_fetch_t [LANES-1:0] slot,

  output ref_issue_t            ref_issue,
  output logic [LANES-1:0]      ref_slot_valid,
  output logic [LANES-1:0][2:0] ref_slot_u,

  output logic                  release_valid,
  output logic                  release_buf
);

  localparam int DEPTH = 2 * LANES - 1;

  // Pair distances 1 .. LANES-1 are kept; one unused slot when LANES = 1
  localparam int SPAN = (LANES > 1) ? LANES - 1 : 1;

  typedef struct packed {
    logic       last;
    logic       buffer;
    logic [5:0] u;
    logic [4:0] v;
    logic [6:0] x0;
    logic [5:0] y0;
    logic [3:0] fx;
    logic [3:0] fy;
    logic       invalid;
    logic [3:0] word_end;
    logic [4:0] row_even;
    logic [2:0] word_up;
    logic [2:0] word_down;
  } entry_t;

  typedef struct packed {
    logic ok;
    logic down;
  } relation_t;

  // ----- queue entry fields -------------------------------------------

  // Word of the right footprint column and the even and odd bank
  // addresses for both window positions are formed on entry
  function automatic entry_t make_entry(lane_coord_t pixel);
    entry_t entry;
    logic [3:0] word;
    word            = pixel.x0[6:3];
    entry.last      = pixel.last;
    entry.buffer    = pixel.buffer;
    entry.u         = pixel.u;
    entry.v         = pixel.v;
    entry.x0        = pixel.x0;
    entry.y0        = pixel.y0;
    entry.fx        = pixel.fx;
    entry.fy        = pixel.fy;
    entry.invalid   = pixel.invalid;
    entry.word_end  = 4'((pixel.x0 + 7'd1) >> 3);
    entry.row_even  = 5'((pixel.y0 + 6'd1) >> 1);
    entry.word_up   = 3'((word + 4'd1) >> 1);
    entry.word_down = 3'((word - 4'd1) >> 1);
    return entry;
  endfunction

  // Pixel b follows pixel a in raster order
  function automatic relation_t relate(entry_t a, entry_t b);
    relation_t relation;
    logic [4:0] a_start;
    logic [4:0] b_start;
    a_start       = {1'b0, a.x0[6:3]};
    b_start       = {1'b0, b.x0[6:3]};
    relation.ok   = a.v == b.v
                 && a.u[5:3] == b.u[5:3]
                 && a.y0 == b.y0
                 && {1'b0, a.word_end} <= b_start + 5'd1
                 && {1'b0, b.word_end} <= a_start + 5'd1;
    relation.down = b.x0[6:3] < a.x0[6:3];
    return relation;
  endfunction

  // ----- queue --------------------------------------------------------

  typedef entry_t [DEPTH-1:0] queue_t;

  logic      [DEPTH-1:0]           queue_valid;
  queue_t                          queue;
  relation_t [DEPTH-1:0][SPAN-1:0] queue_relation;

  entry_t    [LANES-1:0]           arrival;
  logic      [LANES:0]             issue_count;
  logic      [LANES-1:0]           issue_slot;
  logic      [LANES-1:0]           issue_shift;

  // Copies of the relation ok bits and of the valid bits, one per slice
  // of the entry bits that the issue moves, and the last one for
  // everything else. Each entry bit loads a copy four to six times.
  localparam int ENTRY_BITS   = $bits(entry_t);
  localparam int SLICE_BITS   = (LANES == 1) ? ENTRY_BITS : 6 - LANES;
  localparam int SHIFT_COPIES = (LANES == 1) ? 1 : (ENTRY_BITS + SLICE_BITS - 1) / SLICE_BITS + 1;

  logic [SHIFT_COPIES-1:0][DEPTH-1:0][SPAN-1:0] shift_ok;
  logic [SHIFT_COPIES-1:0][DEPTH-1:0]           shift_valid;
  queue_t [SHIFT_COPIES-1:0]                    shift_queue;

  // Pixels issued when every valid bit is taken as set
  function automatic logic [LANES:0] count_of(logic [DEPTH-1:0][SPAN-1:0] ok);
    logic chain;
    chain    = 1'b1;
    count_of = '0;
    for (int s = 0; s < LANES; s++) begin
      for (int i = 0; i < s; i++)
        chain = chain && ok[i][s-i-1];
      if (chain)
        count_of = (LANES + 1)'(s + 1);
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_arrival
    assign arrival[lane] = make_entry(coord[lane]);
  end

  // Entries after the issue and the arrivals, as seen by one copy of the
  // valid and ok bits
  function automatic queue_t move(logic [DEPTH-1:0] valid, logic [DEPTH-1:0][SPAN-1:0] ok,
                                  queue_t entries, entry_t [LANES-1:0] incoming);
    logic [LANES:0]   count;
    logic [DEPTH-1:0] kept;
    logic             take;
    count = count_of(ok);
    kept  = '0;
    move  = entries;
    for (int shift = 1; shift <= LANES; shift++) begin
      if (count == (LANES + 1)'(shift)) begin
        for (int i = 0; i + shift < DEPTH; i++) begin
          kept[i] = valid[i+shift];
          move[i] = entries[i+shift];
        end
      end
    end

    take = !valid[LANES-1];
    for (int s = 0; s < LANES; s++)
      if (count > (LANES + 1)'(s) && (LANES + s >= DEPTH || !valid[LANES+s]))
        take = 1'b1;

    if (take) begin
      for (int held = 0; held < LANES; held++)
        if ((held == 0 || kept[held-1]) && !kept[held])
          for (int k = 0; k < LANES; k++)
            move[held+k] = incoming[k];
    end
  endfunction

  // Longest compatible prefix of the queue. Valid entries always form a
  // prefix, so a shift past the last valid entry leaves the same empty
  // queue. The queue moves and advance ignore the valid bits of the
  // prefix, which keeps their loads small; the issued slots see them.
  always_comb begin
    logic chain;
    chain = 1'b1;
    for (int s = 0; s < LANES; s++) begin
      for (int i = 0; i < s; i++)
        chain = chain && shift_ok[SHIFT_COPIES-1][i][s-i-1];
      issue_shift[s] = chain;
      issue_slot[s]  = chain && queue_valid[s];
    end
  end

  always_comb begin
    issue_count = '0;
    for (int s = 0; s < LANES; s++)
      if (issue_shift[s])
        issue_count = (LANES + 1)'(s + 1);
  end

  // At most LANES - 1 pixels stay after the issue
  always_comb begin
    advance = !queue_valid[LANES-1];
    for (int s = 0; s < LANES; s++)
      if (issue_shift[s] && (LANES + s >= DEPTH || !queue_valid[LANES+s]))
        advance = 1'b1;
  end

  // ----- queue update -------------------------------------------------

  logic      [DEPTH-1:0]           stay_valid;
  relation_t [DEPTH-1:0][SPAN-1:0] stay_relation;
  logic      [LANES-1:0]           arrival_valid;
  relation_t [DEPTH-1:0][LANES-1:0] old_new;
  relation_t [LANES-1:0][LANES-1:0] new_new;
  logic      [DEPTH-1:0]           next_valid;
  queue_t                          next_entry;
  relation_t [DEPTH-1:0][SPAN-1:0] next_relation;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_arrival_valid
    assign arrival_valid[lane] = coord[lane].valid;
  end

  // Relations of the arrivals with the queue and with one another
  always_comb begin
    old_new = '0;
    new_new = '0;
    for (int p = 1; p < DEPTH; p++)
      for (int k = 0; k < LANES; k++)
        old_new[p][k] = relate(queue[p], arrival[k]);
    for (int k = 0; k < LANES; k++)
      for (int j = k + 1; j < LANES; j++)
        new_new[k][j] = relate(arrival[k], arrival[j]);
  end

  // Entries left after the issue, moved to the head
  always_comb begin
    stay_valid    = '0;
    stay_relation = queue_relation;
    for (int count = 1; count <= LANES; count++) begin
      if (issue_count == (LANES + 1)'(count)) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (i + count < DEPTH) begin
            stay_valid[i]    = queue_valid[i+count];
            stay_relation[i] = queue_relation[i+count];
          end
        end
      end
    end
  end

  // Arrivals join behind the entries that stay
  always_comb begin
    next_valid    = stay_valid;
    next_relation = stay_relation;
    if (advance) begin
      for (int held = 0; held < LANES; held++) begin
        if ((held == 0 || stay_valid[held-1]) && !stay_valid[held]) begin
          for (int k = 0; k < LANES; k++)
            next_valid[held+k] = arrival_valid[k];
          for (int i = 0; i < DEPTH; i++) begin
            for (int d = 1; d < LANES; d++) begin
              if (i + d < DEPTH && i + d >= held) begin
                if (i < held)
                  next_relation[i][d-1] = old_new[i+int'(issue_count)][i+d-held];
                else
                  next_relation[i][d-1] = new_new[i-held][i+d-held];
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_valid <= '0;
    else
      queue_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    queue          <= next_entry;
    queue_relation <= next_relation;
  end

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift_ok
    (* keep *)
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++)
        for (int d = 0; d < SPAN; d++)
          shift_ok[copy][i][d] <= next_relation[i][d].ok;
    end
  end

  // The head valid bit is never needed to move entries, so the copies
  // leave it out. The last copy is the queue valid register itself.
  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_shift_valid
    if (copy == SHIFT_COPIES - 1) begin : g_queue
      assign shift_valid[copy] = queue_valid;
    end else begin : g_copy
      logic [DEPTH-1:1] valid;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst)
          valid <= '0;
        else
          valid <= next_valid[DEPTH-1:1];
      end

      assign shift_valid[copy] = {valid, 1'b0};
    end
  end

  for (genvar copy = 0; copy < SHIFT_COPIES; copy++) begin : g_move
    assign shift_queue[copy] = move(shift_valid[copy], shift_ok[copy], queue, arrival);
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      for (int b = 0; b < ENTRY_BITS; b++)
        next_entry[i][b] = shift_queue[(SHIFT_COPIES == 1) ? 0 : b / SLICE_BITS][i][b];
  end

  // ----- source bank pins ---------------------------------------------

  logic       window_down;
  logic [2:0] word_even;
  logic [2:0] word_odd;
  logic [3:0][7:0] read_addr;

  // The window starts one word left of the head when a pixel of the
  // group lies there
  always_comb begin
    window_down = 1'b0;
    for (int s = 1; s < LANES; s++)
      if (issue_slot[s] && queue_relation[0][s-1].down)
        window_down = 1'b1;
  end

  assign word_even = window_down ? queue[0].x0[6:4] : queue[0].word_up;
  assign word_odd  = window_down ? queue[0].word_down : queue[0].x0[6:4];

  assign read_addr[0] = {queue[0].row_even, word_even};
  assign read_addr[1] = {queue[0].row_even, word_odd};
  assign read_addr[2] = {queue[0].y0[5:1], word_even};
  assign read_addr[3] = {queue[0].y0[5:1], word_odd};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write;
    logic read;

    assign write = src_we && src_bank == 3'(bank);
    assign read  = queue_valid[0] && queue[0].buffer == 1'(bank / 4);

    assign bank_ce[bank]   = write || read;
    assign bank_we[bank]   = write;
    assign bank_addr[bank] = write ? src_addr : read_addr[bank%4];
  end

  assign bank_wdata = wr_data;

  // ----- reference read and release -----------------------------------

  assign ref_issue.valid  = queue_valid[0];
  assign ref_issue.buffer = queue[0].buffer;
  assign ref_issue.v      = queue[0].v;
  assign ref_issue.word   = queue[0].u[5:3];

  for (genvar s = 0; s < LANES; s++) begin : g_ref_slot
    assign ref_slot_valid[s] = issue_slot[s];
    assign ref_slot_u[s]     = queue[s].u[2:0];
  end

  always_comb begin
    release_valid = 1'b0;
    for (int s = 0; s < LANES; s++)
      if (issue_slot[s] && queue[s].last)
        release_valid = 1'b1;
  end

  assign release_buf = queue[0].buffer;

  // ----- W9 issue registers -------------------------------------------

  typedef struct packed {
    logic       last;
    logic [5:0] u;
    logic [4:0] v;
    logic       invalid;
    logic [3:0] fx;
    logic [3:0] fy;
  } slot_tag_t;

  // One-hot selects keep every line at 16 loads. The bank select is
  // copied once per pixel column.
  logic [LANES-1:0]                  w9_valid;
  slot_tag_t [LANES-1:0]             w9_tag;
  logic [15:0][3:0]       w9_bank_sel;
  logic [LANES-1:0][15:0] w9_near_sel;
  logic [LANES-1:0][15:0] w9_far_sel;

  always_ff @(posedge clk) begin
    if (rst)
      w9_valid <= '0;
    else
      w9_valid <= issue_slot;
  end

  for (genvar k = 0; k < 16; k++) begin : g_bank_sel
    (* keep *)
    always_ff @(posedge clk) begin
      w9_bank_sel[k] <= 4'(1) << {queue[0].buffer, queue[0].y0[0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      w9_tag[s].last    <= queue[s].last;
      w9_tag[s].u       <= queue[s].u;
      w9_tag[s].v       <= queue[s].v;
      w9_tag[s].invalid <= queue[s].invalid;
      w9_tag[s].fx      <= queue[s].fx;
      w9_tag[s].fy      <= queue[s].fy;
      w9_near_sel[s]    <= 16'(1) << queue[s].x0[3:0];
      w9_far_sel[s]     <= 16'(1) << 4'(queue[s].x0[3:0] + 4'd1);
    end
  end

  // ----- W10 row swap and footprint select ----------------------------

  logic [15:0][7:0] row_near;
  logic [15:0][7:0] row_far;

  // Pixel k of the window row lies in the even word bank for k < 8
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      row_near[k] = '0;
      row_far[k]  = '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int parity = 0; parity < 2; parity++) begin
          row_near[k] |= {8{w9_bank_sel[k][2*buffer+parity]}}
                       & bank_rdata[4*buffer + 2*parity + k/8][8*(k%8) +: 8];
          row_far[k]  |= {8{w9_bank_sel[k][2*buffer+parity]}}
                       & bank_rdata[4*buffer + 2*(1-parity) + k/8][8*(k%8) +: 8];
        end
      end
    end
  end

  logic [LANES-1:0][3:0][7:0] footprint;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      footprint[s] = '0;
      for (int k = 0; k < 16; k++) begin
        footprint[s][0] |= {8{w9_near_sel[s][k]}} & row_near[k];
        footprint[s][1] |= {8{w9_far_sel[s][k]}}  & row_near[k];
        footprint[s][2] |= {8{w9_near_sel[s][k]}} & row_far[k];
        footprint[s][3] |= {8{w9_far_sel[s][k]}}  & row_far[k];
      end
    end
  end

  slot_fetch_t [LANES-1:0] w10_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (rst)
        w10_slot[s].valid <= 1'b0;
      else
        w10_slot[s].valid <= w9_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      w10_slot[s].last    <= w9_tag[s].last;
      w10_slot[s].u       <= w9_tag[s].u;
      w10_slot[s].v       <= w9_tag[s].v;
      w10_slot[s].invalid <= w9_tag[s].invalid;
      w10_slot[s].fx      <= w9_tag[s].fx;
      w10_slot[s].fy      <= w9_tag[s].fy;
      w10_slot[s].p00     <= footprint[s][0];
      w10_slot[s].p01     <= footprint[s][1];
      w10_slot[s].p10     <= footprint[s][2];
      w10_slot[s].p11     <= footprint[s][3];
    end
  end

  assign slot = w10_slot;

endmodule
