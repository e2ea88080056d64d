// =====================================================================
// ccm_normalizer.sv
// Block tests on one shared multiplier
// =====================================================================

module ccm_normalizer
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tdesc_valid,
  input  tile_desc_t   tdesc,
  input  logic         row_valid,
  input  logic         row_last,
  output logic [2:0]   block_sel,
  input  block_sums_t  block,
  output logic         row_done,
  output logic         res_valid,
  output tile_result_t res,
  output logic         res_sparse
);

  // ----- descriptor queue ---------------------------------------------

  typedef struct packed {
    logic [1:0]  overlap;
    logic [3:0]  sequence_number;
    logic        abandoned;
    logic [6:0]  min_valid;
    logic [31:0] texture_thr;
    logic [15:0] corr_thr_luma;
    logic [15:0] corr_thr_grad;
    logic [5:0]  shift_limit;
    logic [5:0]  corrupt_limit;
    logic        src_frozen;
    logic        chk_frozen;
    logic        unattributed;
  } entry_t;

  entry_t [3:0] queue;
  entry_t       head;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   count;
  logic         pop;

  always_ff @(posedge clk) begin
    if (tdesc_valid) begin
      queue[write_ptr].overlap         <= tdesc.overlap;
      queue[write_ptr].sequence_number <= tdesc.sequence_number;
      queue[write_ptr].abandoned       <= tdesc.abandoned;
      queue[write_ptr].min_valid       <= tdesc.min_valid;
      queue[write_ptr].texture_thr     <= tdesc.texture_thr;
      queue[write_ptr].corr_thr_luma   <= tdesc.corr_thr_luma;
      queue[write_ptr].corr_thr_grad   <= tdesc.corr_thr_grad;
      queue[write_ptr].shift_limit     <= tdesc.shift_limit;
      queue[write_ptr].corrupt_limit   <= tdesc.corrupt_limit;
      queue[write_ptr].src_frozen      <= tdesc.src_frozen;
      queue[write_ptr].chk_frozen      <= tdesc.chk_frozen;
      queue[write_ptr].unattributed    <= tdesc.unattributed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(tdesc_valid);
      read_ptr  <= read_ptr + 2'(pop);
      count     <= count + 3'(tdesc_valid) - 3'(pop);
    end
  end

  assign head = queue[read_ptr];

  assert property (@(posedge clk) disable iff (rst) !tdesc_valid || count < 3'd4 || pop);

  // ----- block-row sequencer ------------------------------------------

  // Each block takes a period of 20 issue phases. Period 8 only drains
  // the last block's threshold products and compares.
  logic       busy;
  logic       pending;
  logic       tile_last;
  logic [4:0] phase;
  logic [3:0] period;
  logic       start;
  logic       finish;
  logic       drain;

  assign start  = !busy && !pending && row_valid && count != '0 && !head.abandoned;
  assign finish = busy && period == 4'd8 && phase == 5'd3;
  assign drain  = busy && period != 4'd0 && phase == 5'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      pending <= 1'b0;
      phase   <= '0;
      period  <= '0;
    end else begin
      if (start) begin
        busy   <= 1'b1;
        phase  <= '0;
        period <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        if (phase == 5'd19) begin
          phase  <= '0;
          period <= period + 4'd1;
        end else begin
          phase <= phase + 5'd1;
        end
      end

      if (finish && tile_last)
        pending <= 1'b1;
      else if (pop)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      tile_last <= row_last;
  end

  // The holding set is read through a register, so the read that the
  // accumulator's 8:1 select makes has a cycle of its own. The index moves to
  // the next block one phase before its period starts.
  logic [2:0]  block_index;
  block_sums_t block_held;

  always_ff @(posedge clk) begin
    if (rst || start)
      block_index <= '0;
    else if (busy && phase == 5'd18)
      block_index <= period[2:0] + 3'd1;
  end

  always_ff @(posedge clk) begin
    block_held <= block;
  end

  assign block_sel = block_index;
  assign row_done  = finish;

  // ----- operand select -----------------------------------------------

  logic [29:0] var_a_luma;
  logic [29:0] var_b_luma;
  logic [29:0] cov_luma;
  logic [29:0] var_a_grad;
  logic [29:0] var_b_grad;
  logic [29:0] cov_grad;
  logic [59:0] var_product;
  logic [29:0] operand_a;
  logic [29:0] operand_b;

  always_comb begin
    unique case (phase)
      5'd0:    begin operand_a = 30'(block_held.n);        operand_b = 30'(block_held.saa); end
      5'd1:    begin operand_a = 30'(block_held.sa);       operand_b = 30'(block_held.sa);  end
      5'd2:    begin operand_a = 30'(block_held.n);        operand_b = 30'(block_held.sbb); end
      5'd3:    begin operand_a = 30'(block_held.sb);       operand_b = 30'(block_held.sb);  end
      5'd4:    begin operand_a = 30'(block_held.n);        operand_b = 30'(block_held.sab); end
      5'd5:    begin operand_a = 30'(block_held.sa);       operand_b = 30'(block_held.sb);  end
      5'd6:    begin operand_a = 30'(block_held.n);        operand_b = 30'(block_held.gaa); end
      5'd7:    begin operand_a = 30'(block_held.ga);       operand_b = 30'(block_held.ga);  end
      5'd8:    begin operand_a = 30'(block_held.n);        operand_b = 30'(block_held.gbb); end
      5'd9:    begin operand_a = 30'(block_held.gb);       operand_b = 30'(block_held.gb);  end
      5'd10:   begin operand_a = 30'(block_held.n);        operand_b = 30'(block_held.gab); end
      5'd11:   begin operand_a = 30'(block_held.ga);       operand_b = 30'(block_held.gb);  end
      5'd12:   begin operand_a = var_a_luma;          operand_b = var_b_luma;     end
      5'd13:   begin operand_a = cov_luma;            operand_b = cov_luma;       end
      5'd14:   begin operand_a = var_a_grad;          operand_b = var_b_grad;     end
      5'd15:   begin operand_a = cov_grad;            operand_b = cov_grad;       end
      5'd16:   begin operand_a = 30'(head.corr_thr_luma); operand_b = var_product[29:0];  end
      5'd17:   begin operand_a = 30'(head.corr_thr_luma); operand_b = var_product[59:30]; end
      5'd18:   begin operand_a = 30'(head.corr_thr_grad); operand_b = var_product[29:0];  end
      default: begin operand_a = 30'(head.corr_thr_grad); operand_b = var_product[59:30]; end
    endcase
  end

  // ----- multiplier ---------------------------------------------------

  // Unsigned 30 x 30. Stage 1 reduces each 30 x 15 half to carry-save
  // form, stage 2 merges the halves and adds. Products appear in
  // product three cycles after their operands are selected.
  logic [29:0]      mul_a;
  logic [29:0]      mul_b;
  logic [1:0][44:0] half_sum;
  logic [1:0][44:0] half_carry;
  logic [59:0]      product;

  function automatic logic [1:0][59:0] csa(input logic [59:0] x, input logic [59:0] y, input logic [59:0] z);
    csa[0] = x ^ y ^ z;
    csa[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [1:0][59:0] reduce15(input logic [14:0][59:0] rows);
    logic [9:0][59:0] level1;
    logic [6:0][59:0] level2;
    logic [4:0][59:0] level3;
    logic [3:0][59:0] level4;
    logic [2:0][59:0] level5;

    for (int group = 0; group < 5; group++)
      level1[2*group +: 2] = csa(rows[3*group], rows[3*group+1], rows[3*group+2]);

    for (int group = 0; group < 3; group++)
      level2[2*group +: 2] = csa(level1[3*group], level1[3*group+1], level1[3*group+2]);
    level2[6] = level1[9];

    for (int group = 0; group < 2; group++)
      level3[2*group +: 2] = csa(level2[3*group], level2[3*group+1], level2[3*group+2]);
    level3[4] = level2[6];

    level4[1:0] = csa(level3[0], level3[1], level3[2]);
    level4[3:2] = level3[4:3];

    level5[1:0] = csa(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];

    return csa(level5[0], level5[1], level5[2]);
  endfunction

  always_ff @(posedge clk) begin
    mul_a <= operand_a;
    mul_b <= operand_b;
  end

  // Stage 1
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [14:0][59:0] rows;
    logic [1:0][59:0]  half_rows;

    for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_row
      assign rows[bit_index] = mul_b[15*half + bit_index] ? 60'(mul_a) << bit_index : '0;
    end

    assign half_rows = reduce15(rows);

    always_ff @(posedge clk) begin
      half_sum[half]   <= half_rows[0][44:0];
      half_carry[half] <= half_rows[1][44:0];
    end
  end

  // Stage 2
  logic [1:0][59:0] merge_first;
  logic [1:0][59:0] merge_second;

  assign merge_first  = csa(60'(half_sum[0]), 60'(half_carry[0]), 60'(half_sum[1]) << 15);
  assign merge_second = csa(merge_first[0], merge_first[1], 60'(half_carry[1]) << 15);

  always_ff @(posedge clk) begin
    product <= merge_second[0] + merge_second[1];
  end

  // ----- variances and covariances ------------------------------------

  logic [45:0] held;
  logic [30:0] difference;
  logic        cov_luma_pos;
  logic        cov_grad_pos;
  logic [59:0] cov_sq_luma;
  logic [59:0] cov_sq_grad;
  logic [76:0] scaled;
  logic        kept;
  logic        pass_luma;
  logic        pass_grad;

  assign difference   = {1'b0, held[29:0]} - {1'b0, product[29:0]};

  always_ff @(posedge clk) begin
    unique case (phase)
      5'd0: begin
        scaled <= {product[45:0], 30'd0} + 77'(held);
      end
      5'd1: begin
        held      <= product[45:0];
        pass_luma <= cov_luma_pos && (77'({cov_sq_luma, 16'd0}) >= scaled);
      end
      5'd2: begin
        scaled <= {product[45:0], 30'd0} + 77'(held);
      end
      5'd4: begin
        var_a_luma <= difference[29:0];
      end
      5'd6: begin
        var_b_luma <= difference[29:0];
      end
      5'd7: begin
        held <= product[45:0];
        kept <= (block_held.n >= head.min_valid) && (32'(var_b_luma) >= head.texture_thr);
      end
      5'd8: begin
        cov_luma     <= difference[29:0];
        cov_luma_pos <= !difference[30] && difference[29:0] != '0;
      end
      5'd10: begin
        var_a_grad <= difference[29:0];
      end
      5'd12: begin
        var_b_grad <= difference[29:0];
      end
      5'd14: begin
        cov_grad     <= difference[29:0];
        cov_grad_pos <= !difference[30] && difference[29:0] != '0;
      end
      5'd15: begin
        var_product <= product;
      end
      5'd16: begin
        cov_sq_luma <= product;
      end
      5'd17: begin
        var_product <= product;
      end
      5'd18: begin
        cov_sq_grad <= product;
      end
      default: begin
        held <= product[45:0];
      end
    endcase
  end

  assign pass_grad = cov_grad_pos && (77'({cov_sq_grad, 16'd0}) >= scaled);

  // ----- tile counts --------------------------------------------------

  logic [5:0]  kept_count;
  logic [5:0]  luma_count;
  logic [5:0]  grad_count;
  logic [31:0] kept_mask;
  logic [31:0] luma_mask;
  logic [31:0] grad_mask;
  logic        luma_fail;
  logic        grad_fail;

  assign luma_fail = kept && !pass_luma;
  assign grad_fail = kept && !pass_grad;

  // Blocks finish in order k = 0 to 31, so the masks shift down
  always_ff @(posedge clk) begin
    if (rst || pop) begin
      kept_count <= '0;
      luma_count <= '0;
      grad_count <= '0;
      kept_mask  <= '0;
      luma_mask  <= '0;
      grad_mask  <= '0;
    end else if (drain) begin
      kept_count <= kept_count + 6'(kept);
      luma_count <= luma_count + 6'(luma_fail);
      grad_count <= grad_count + 6'(grad_fail);
      kept_mask  <= {kept, kept_mask[31:1]};
      luma_mask  <= {luma_fail, luma_mask[31:1]};
      grad_mask  <= {grad_fail, grad_mask[31:1]};
    end
  end

  // ----- low coverage -------------------------------------------------

  // A block under min_valid marks the tile. The flag is read beside res in
  // the res_valid cycle and clears after it, so res needs no copy of it.
  always_ff @(posedge clk) begin
    if (rst || res_valid)
      res_sparse <= 1'b0;
    else if (phase == 5'd7 && block_held.n < head.min_valid)
      res_sparse <= 1'b1;
  end

  // ----- result -------------------------------------------------------

  assign pop = pending || (!busy && count != '0 && head.abandoned);

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res.overlap         <= head.overlap;
      res.sequence_number <= head.sequence_number;
      res.abandoned       <= head.abandoned;
      res.src_frozen      <= head.src_frozen;
      res.chk_frozen      <= head.chk_frozen;
      res.unattributed    <= head.unattributed;
      res.shifted         <= head.shift_limit != '0 && luma_count >= head.shift_limit;
      res.corrupted       <= head.corrupt_limit != '0 && grad_count >= head.corrupt_limit;
      res.kept            <= kept_count;
      res.fail_luma       <= luma_count;
      res.fail_grad       <= grad_count;
      res.kept_mask       <= kept_mask;
      res.luma_mask       <= luma_mask;
      res.grad_mask       <= grad_mask;
    end
  end

endmodule
