// =====================================================================
// ccm_frame_sig.sv
// Per-camera frame CRC and frozen-feed detection
// =====================================================================

module ccm_frame_sig (
  input  logic             clk,
  input  logic             rst,
  input  logic             beat_valid,
  input  logic [63:0]      beat_data,
  input  logic [1:0]       beat_cam,
  input  logic             frame_start,
  input  logic [3:0]       frozen_limit,
  output logic [3:0][31:0] frame_sig,
  output logic [3:0][3:0]  frozen_count,
  output logic [3:0]       frozen
);

  // ----- CRC update matrix --------------------------------------------

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Row i (bits 96i+95:96i) lists the inputs of output bit i: CRC bits
  // 31:0 then data bits 95:32. Built from the bit-serial definition, data
  // bit 63 first.
  function automatic logic [32*96-1:0] crc_matrix();
    logic [95:0]       state [32];
    logic [95:0]       feedback;
    logic [32*96-1:0]  rows;
    for (int i = 0; i < 32; i++) begin
      state[i] = 96'(1) << i;
    end
    for (int b = 63; b >= 0; b--) begin
      feedback = state[31] ^ (96'(1) << (32 + b));
      for (int i = 31; i > 0; i--) begin
        state[i] = state[i-1] ^ (POLY[i] ? feedback : '0);
      end
      state[0] = feedback;
    end
    for (int i = 0; i < 32; i++) begin
      rows[96*i +: 96] = state[i];
    end
    return rows;
  endfunction

  localparam logic [32*96-1:0] CRC_MATRIX = crc_matrix();

  // ----- pending beat -------------------------------------------------

  // The beat is folded into its camera's CRC one cycle after acceptance,
  // so the XOR network starts from flops and not from the input ports.
  logic        pend_valid;
  logic [1:0]  pend_cam;
  logic [63:0] pend_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_cam   <= '0;
      pend_data  <= '0;
    end else begin
      pend_valid <= beat_valid;
      if (beat_valid) begin
        pend_cam  <= beat_cam;
        pend_data <= beat_data;
      end
    end
  end

  // ----- shared update network ----------------------------------------

  logic [3:0][31:0] crc;
  logic [3:0]       started;
  logic [95:0]      crc_in;
  logic [31:0]      crc_next;

  assign crc_in = {pend_data, crc[pend_cam]};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_next[i] = ^(CRC_MATRIX[96*i +: 96] & crc_in);
    end
  end

  // ----- per-camera state ---------------------------------------------

  // The frozen flag is resolved for both count outcomes from flops, so
  // the CRC compare only selects between them.
  logic [3:0][31:0] crc_now;
  logic [3:0]       mark;
  logic [3:0]       repeat_frame;
  logic [3:0][3:0]  count_step;
  logic [3:0]       frozen_step;
  logic [3:0]       frozen_hold;
  logic [3:0][3:0]  count_next;
  logic [3:0]       frozen_next;

  always_comb begin
    for (int cam = 0; cam < 4; cam++) begin
      if (pend_valid && started[cam] && pend_cam == 2'(cam)) begin
        crc_now[cam] = crc_next;
      end else begin
        crc_now[cam] = crc[cam];
      end

      mark[cam]         = beat_valid & frame_start & (beat_cam == 2'(cam));
      repeat_frame[cam] = (crc_now[cam] == frame_sig[cam]);

      count_step[cam] = frozen_count[cam];
      if (frozen_count[cam] != 4'hF) begin
        count_step[cam] = frozen_count[cam] + 4'd1;
      end
      frozen_step[cam] = (frozen_limit != 4'd0) && (count_step[cam] >= frozen_limit);
      frozen_hold[cam] = (frozen_limit != 4'd0) && (frozen_count[cam] >= frozen_limit);

      count_next[cam]  = frozen_count[cam];
      frozen_next[cam] = frozen_hold[cam];
      if (mark[cam] && started[cam]) begin
        count_next[cam]  = repeat_frame[cam] ? count_step[cam] : 4'd0;
        frozen_next[cam] = repeat_frame[cam] & frozen_step[cam];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc          <= '0;
      started      <= '0;
      frame_sig    <= '0;
      frozen_count <= '0;
      frozen       <= '0;
    end else begin
      for (int cam = 0; cam < 4; cam++) begin
        if (mark[cam]) begin
          crc[cam]     <= 32'hFFFF_FFFF;
          started[cam] <= 1'b1;
        end else begin
          crc[cam] <= crc_now[cam];
        end

        if (mark[cam] && started[cam]) begin
          frame_sig[cam] <= crc_now[cam];
        end
      end
      frozen_count <= count_next;
      frozen       <= frozen_next;
    end
  end

endmodule
