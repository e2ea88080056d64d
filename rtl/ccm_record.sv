// =====================================================================
// ccm_record.sv
// Tile records, warp signature and last results
// =====================================================================

module ccm_record
  import ccm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  slot_pixel_t [LANES-1:0] pixel,
  input  logic                    rsv_req,
  output logic                    rsv_ok,
  input  logic                    res_valid,
  input  tile_result_t            res,
  input  logic                    res_sparse,
  output logic [31:0]             rec_data,
  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic                    record_sent,
  output logic [31:0]             last_record,
  output logic [31:0]             last_warp_sig,
  output logic [31:0]             last_kept_mask,
  output logic [31:0]             last_luma_mask,
  output logic [31:0]             last_grad_mask
);

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // ----- reservations -------------------------------------------------

  logic [2:0] used;
  logic       send;

  assign send = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (rst)
      used <= '0;
    else
      used <= used + 3'(rsv_req) - 3'(send);
  end

  assign rsv_ok = !used[2];

  // ----- record word --------------------------------------------------

  logic [31:0] word;

  assign word[31:30] = res.overlap;
  assign word[29:26] = res.sequence_number;
  assign word[25]    = res.src_frozen & ~res.abandoned;
  assign word[24]    = res.chk_frozen & ~res.abandoned;
  assign word[23]    = res.shifted & ~res.abandoned;
  assign word[22]    = res.corrupted & ~res.abandoned;
  assign word[21:16] = res.abandoned ? '0 : res.kept;
  assign word[15:10] = res.abandoned ? '0 : res.fail_luma;
  assign word[9:4]   = res.abandoned ? '0 : res.fail_grad;
  assign word[3]     = res.abandoned | res.unattributed;
  assign word[2:0]   = '0;

  // An abandoned tile tests no block, so res_sparse is 0 with it
  assert property (@(posedge clk) disable iff (rst) !res_valid || !res.abandoned || !res_sparse);

  // ----- record queue -------------------------------------------------

  // Entry 0 drives the port, so the queue shifts down on every send
  logic [3:0]       entry_valid;
  logic [3:0][31:0] entry_data;
  logic [4:0]       shift_valid;
  logic [4:0][31:0] shift_data;

  assign shift_valid = send ? {2'b00, entry_valid[3:1]} : {1'b0, entry_valid};
  assign shift_data  = send ? {64'd0, entry_data[3:1]} : {32'd0, entry_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_valid[entry] <= shift_valid[entry] |
                              (res_valid & (entry == 0 || shift_valid[entry-1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (res_valid && !shift_valid[entry] && (entry == 0 || shift_valid[entry-1]))
        entry_data[entry] <= word;
      else
        entry_data[entry] <= shift_data[entry];
    end
  end

  // ----- low coverage bit of the queue ---------------------------------

  // Bit 2 has a queue of its own whose free entries follow res_sparse, so
  // a record takes its flag without a load strobe, and the late rec_ready
  // only selects between an entry's value and the next entry's, one gate
  // ahead of the register.
  logic [4:0] sparse_held;
  logic [3:0] entry_sparse;

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      sparse_held[entry] = entry_valid[entry] ? entry_sparse[entry] : res_sparse;
    sparse_held[4] = res_sparse;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++)
      entry_sparse[entry] <= send ? sparse_held[entry + 1] : sparse_held[entry];
  end

  assign rec_valid = entry_valid[0];
  assign rec_data  = {entry_data[0][31:3], entry_sparse[0], entry_data[0][1:0]};

  // Registered to keep the late rec_ready out of the counter path
  always_ff @(posedge clk) begin
    if (rst)
      record_sent <= 1'b0;
    else
      record_sent <= send;
  end

  assert property (@(posedge clk) disable iff (rst) !res_valid || !shift_valid[3]);

  // ----- warp signature -----------------------------------------------

  function automatic logic [31:0] crc_symbol(input logic [31:0] crc, input logic [8:0] symbol);
    logic [31:0] next;

    next = crc;
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      if (next[31] ^ symbol[bit_index])
        next = {next[30:0], 1'b0} ^ CRC_POLY;
      else
        next = {next[30:0], 1'b0};
    end
    return next;
  endfunction

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        tile_end;

  always_comb begin
    crc_next = crc;
    tile_end = 1'b0;
    if (pixel[0].valid && pixel[0].u == '0 && pixel[0].v == '0)
      crc_next = CRC_INIT;
    for (int slot = 0; slot < LANES; slot++) begin
      if (pixel[slot].valid) begin
        crc_next = crc_symbol(crc_next, {pixel[slot].invalid, pixel[slot].pixel});
        tile_end = tile_end | pixel[slot].last;
      end
    end
  end

  always_ff @(posedge clk) begin
    crc <= crc_next;
  end

  // ----- completed signatures -----------------------------------------

  // A signature is complete a few cycles after its last pixel and long
  // before the next tile's, so two entries never fill.
  logic [1:0][31:0] signature;
  logic [1:0]       signature_count;
  logic             signature_take;

  assign signature_take = res_valid & ~res.abandoned;

  always_ff @(posedge clk) begin
    if (rst)
      signature_count <= '0;
    else
      signature_count <= signature_count + 2'(tile_end) - 2'(signature_take);
  end

  always_ff @(posedge clk) begin
    if (signature_take)
      signature[0] <= signature[1];
    if (tile_end) begin
      if (signature_take)
        signature[signature_count - 2'd1] <= crc_next;
      else
        signature[signature_count[0]] <= crc_next;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !signature_take || signature_count != '0);
  assert property (@(posedge clk) disable iff (rst) !tile_end || signature_count != 2'd2 || signature_take);

  // ----- last completed tile ------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      last_record    <= '0;
      last_warp_sig  <= '0;
      last_kept_mask <= '0;
      last_luma_mask <= '0;
      last_grad_mask <= '0;
    end else if (signature_take) begin
      last_record    <= {word[31:3], res_sparse, word[1:0]};
      last_warp_sig  <= signature[0];
      last_kept_mask <= res.kept_mask;
      last_luma_mask <= res.luma_mask;
      last_grad_mask <= res.grad_mask;
    end
  end

endmodule
