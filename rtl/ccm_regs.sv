// =====================================================================
// ccm_regs.sv
// Register file of the core domain
// =====================================================================

module ccm_regs
  import ccm_pkg::*;
#(
  parameter int WARP_LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             acc_valid,
  input  logic             acc_we,
  input  logic [15:0]      acc_addr,
  input  logic [31:0]      acc_wdata,
  output logic             acc_rvalid,
  output logic [31:0]      acc_rdata,
  output core_cfg_t        cfg,
  input  logic             proto_error,
  input  logic             record_sent,
  input  logic [3:0][31:0] frame_sig,
  input  logic [3:0][3:0]  frozen_count,
  input  logic [31:0]      last_record,
  input  logic [31:0]      last_warp_sig,
  input  logic [31:0]      last_kept_mask,
  input  logic [31:0]      last_luma_mask,
  input  logic [31:0]      last_grad_mask
);

  // ----- constants ----------------------------------------------------

  localparam logic [31:0] ID_VALUE = {24'h43_4301, 8'(WARP_LANES)};

  // Fields h0 to h8, most significant first
  localparam homography_t H_IDENTITY = {
    20'h1_0000,
    20'h0,
    25'h0,
    20'h0,
    20'h1_0000,
    25'h0,
    18'h0,
    18'h0,
    26'h100_0000
  };

  // ----- coefficient access -------------------------------------------

  function automatic homography_t set_coef(homography_t h, logic [3:0] index, logic [31:0] value);
    homography_t result;
    result = h;
    case (index)
      4'd1:    result.h0 = value[19:0];
      4'd2:    result.h1 = value[19:0];
      4'd3:    result.h2 = value[24:0];
      4'd4:    result.h3 = value[19:0];
      4'd5:    result.h4 = value[19:0];
      4'd6:    result.h5 = value[24:0];
      4'd7:    result.h6 = value[17:0];
      4'd8:    result.h7 = value[17:0];
      4'd9:    result.h8 = value[25:0];
      default: result = h;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] get_coef(homography_t h, logic [3:0] index);
    logic [31:0] result;
    case (index)
      4'd1:    result = 32'(h.h0);
      4'd2:    result = 32'(h.h1);
      4'd3:    result = 32'(h.h2);
      4'd4:    result = 32'(h.h3);
      4'd5:    result = 32'(h.h4);
      4'd6:    result = 32'(h.h5);
      4'd7:    result = 32'(h.h6);
      4'd8:    result = 32'(h.h7);
      4'd9:    result = 32'(h.h8);
      default: result = '0;
    endcase
    return result;
  endfunction

  // ----- address decode -----------------------------------------------

  logic [13:0] word;
  logic        write;
  logic        read;
  logic        in_jobs;
  logic [1:0]  job;
  logic [3:0]  job_word;
  logic        in_frames;
  logic [1:0]  cam;
  logic [1:0]  cam_word;

  assign word      = acc_addr[15:2];
  assign write     = acc_valid & acc_we;
  assign read      = acc_valid & ~acc_we;
  assign in_jobs   = (acc_addr[15:8] == 8'h01);
  assign job       = acc_addr[7:6];
  assign job_word  = acc_addr[5:2];
  assign in_frames = (acc_addr[15:6] == 10'h008);
  assign cam       = acc_addr[5:4];
  assign cam_word  = acc_addr[3:2];

  // ----- writable registers -------------------------------------------

  logic [3:0]        job_enable;
  logic [3:0][1:0]   src_cam;
  logic [3:0][1:0]   chk_cam;
  homography_t [3:0] h_shadow;
  homography_t [3:0] h_active;
  logic [6:0]        min_valid;
  logic [31:0]       texture_thr;
  logic [15:0]       corr_thr_luma;
  logic [15:0]       corr_thr_grad;
  logic [5:0]        shift_limit;
  logic [5:0]        corrupt_limit;
  logic [3:0]        frozen_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 4; j++) begin
        job_enable[j] <= 1'b0;
        src_cam[j]    <= 2'(j);
        chk_cam[j]    <= 2'(j + 1);
        h_shadow[j]   <= H_IDENTITY;
        h_active[j]   <= H_IDENTITY;
      end
      min_valid     <= 7'd32;
      texture_thr   <= 32'h0001_0000;
      corr_thr_luma <= 16'h8000;
      corr_thr_grad <= 16'h4000;
      shift_limit   <= 6'd8;
      corrupt_limit <= 6'd8;
      frozen_limit  <= 4'd2;
    end else if (write) begin
      case (word)
        14'h004: min_valid     <= acc_wdata[6:0];
        14'h005: texture_thr   <= acc_wdata;
        14'h006: corr_thr_luma <= acc_wdata[15:0];
        14'h007: corr_thr_grad <= acc_wdata[15:0];
        14'h008: begin
          shift_limit   <= acc_wdata[5:0];
          corrupt_limit <= acc_wdata[13:8];
        end
        14'h009: frozen_limit  <= acc_wdata[3:0];
        default: ;
      endcase

      if (in_jobs) begin
        if (job_word == 4'd0) begin
          job_enable[job] <= acc_wdata[0];
          src_cam[job]    <= acc_wdata[5:4];
          chk_cam[job]    <= acc_wdata[9:8];
        end
        h_shadow[job] <= set_coef(h_shadow[job], job_word, acc_wdata);
        if (job_word == 4'd10) begin
          h_active[job] <= h_shadow[job];
        end
      end
    end
  end

  assign cfg.job_enable    = job_enable;
  assign cfg.src_cam       = src_cam;
  assign cfg.chk_cam       = chk_cam;
  assign cfg.h_active      = h_active;
  assign cfg.min_valid     = min_valid;
  assign cfg.texture_thr   = texture_thr;
  assign cfg.corr_thr_luma = corr_thr_luma;
  assign cfg.corr_thr_grad = corr_thr_grad;
  assign cfg.shift_limit   = shift_limit;
  assign cfg.corrupt_limit = corrupt_limit;
  assign cfg.frozen_limit  = frozen_limit;

  // ----- counters -----------------------------------------------------

  logic [15:0] proto_errors;
  logic [15:0] records;

  always_ff @(posedge clk) begin
    if (rst) begin
      proto_errors <= '0;
      records      <= '0;
    end else begin
      if (proto_error && proto_errors != 16'hFFFF) begin
        proto_errors <= proto_errors + 16'd1;
      end
      if (record_sent) begin
        records <= records + 16'd1;
      end
    end
  end

  // ----- result snapshot ----------------------------------------------

  logic [31:0] snap_warp_sig;
  logic [31:0] snap_kept_mask;
  logic [31:0] snap_luma_mask;
  logic [31:0] snap_grad_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_warp_sig  <= '0;
      snap_kept_mask <= '0;
      snap_luma_mask <= '0;
      snap_grad_mask <= '0;
    end else if (read && word == 14'h0C0) begin
      snap_warp_sig  <= last_warp_sig;
      snap_kept_mask <= last_kept_mask;
      snap_luma_mask <= last_luma_mask;
      snap_grad_mask <= last_grad_mask;
    end
  end

  // ----- read mux -----------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      14'h000: read_value = ID_VALUE;
      14'h001: read_value = 32'(proto_errors);
      14'h002: read_value = 32'(records);
      14'h004: read_value = 32'(min_valid);
      14'h005: read_value = texture_thr;
      14'h006: read_value = 32'(corr_thr_luma);
      14'h007: read_value = 32'(corr_thr_grad);
      14'h008: read_value = {18'd0, corrupt_limit, 2'd0, shift_limit};
      14'h009: read_value = 32'(frozen_limit);
      14'h0C0: read_value = last_record;
      14'h0C1: read_value = snap_warp_sig;
      14'h0C2: read_value = snap_kept_mask;
      14'h0C3: read_value = snap_luma_mask;
      14'h0C4: read_value = snap_grad_mask;
      default: ;
    endcase

    if (in_jobs) begin
      if (job_word == 4'd0) begin
        read_value = {22'd0, chk_cam[job], 2'd0, src_cam[job], 3'd0, job_enable[job]};
      end else begin
        read_value = get_coef(h_shadow[job], job_word);
      end
    end

    if (in_frames) begin
      case (cam_word)
        2'd0:    read_value = frame_sig[cam];
        2'd1:    read_value = 32'(frozen_count[cam]);
        default: read_value = '0;
      endcase
    end
  end

  // ----- read port ----------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_rvalid <= 1'b0;
      acc_rdata  <= '0;
    end else begin
      acc_rvalid <= acc_valid;
      if (acc_valid) begin
        acc_rdata <= acc_we ? 32'd0 : read_value;
      end
    end
  end

endmodule
