// =====================================================================
// gavia_ccm.sv
// Gavia-CCM top level
// =====================================================================

module gavia_ccm
  import ccm_pkg::*;
#(
  parameter int WARP_LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  input  logic [1:0]  s_axis_tid,

  output logic [31:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int L = WARP_LANES;

  // ----- resets -------------------------------------------------------

  logic core_rst;
  logic cfg_rst;

  ccm_reset_sync u_core_rst_sync (
    .clk     (core_clk),
    .rst_n_in(core_rst_n),
    .rst_out (core_rst)
  );

  ccm_reset_sync u_cfg_rst_sync (
    .clk     (cfg_clk),
    .rst_n_in(cfg_rst_n),
    .rst_out (cfg_rst)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ----- register port ------------------------------------------------

  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_rvalid;
  logic [31:0] acc_rdata;

  ccm_cfg_bridge u_cfg_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (cfg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .clk       (core_clk),
    .rst       (core_rst),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rvalid(acc_rvalid),
    .acc_rdata (acc_rdata)
  );

  core_cfg_t   cfg;
  logic        proto_error;
  logic        record_sent;
  logic [3:0][31:0] frame_sig;
  logic [3:0][3:0]  frozen_count;
  logic [3:0]       frozen;
  logic [31:0] last_record;
  logic [31:0] last_warp_sig;
  logic [31:0] last_kept_mask;
  logic [31:0] last_luma_mask;
  logic [31:0] last_grad_mask;

  ccm_regs #(
    .WARP_LANES(L)
  ) u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rvalid    (acc_rvalid),
    .acc_rdata     (acc_rdata),
    .cfg           (cfg),
    .proto_error   (proto_error),
    .record_sent   (record_sent),
    .frame_sig     (frame_sig),
    .frozen_count  (frozen_count),
    .last_record   (last_record),
    .last_warp_sig (last_warp_sig),
    .last_kept_mask(last_kept_mask),
    .last_luma_mask(last_luma_mask),
    .last_grad_mask(last_grad_mask)
  );

  // ----- input --------------------------------------------------------

  logic beat_accepted;

  assign beat_accepted = s_axis_tvalid & s_axis_tready;

  ccm_frame_sig u_frame_sig (
    .clk         (core_clk),
    .rst         (core_rst),
    .beat_valid  (beat_accepted),
    .beat_data   (s_axis_tdata),
    .beat_cam    (s_axis_tid),
    .frame_start (s_axis_tuser[0]),
    .frozen_limit(cfg.frozen_limit),
    .frame_sig   (frame_sig),
    .frozen_count(frozen_count),
    .frozen      (frozen)
  );

  logic        src_we;
  logic [2:0]  src_bank;
  logic [7:0]  src_addr;
  logic        ref_we;
  logic        ref_buf;
  logic [7:0]  ref_addr;
  logic [63:0] wr_data;
  logic        desc_valid;
  logic        desc_ready;
  tile_desc_t  desc;
  logic        release_valid;
  logic        release_buf;

  ccm_loader u_loader (
    .clk          (core_clk),
    .rst          (core_rst),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tid   (s_axis_tid),
    .cfg          (cfg),
    .frozen       (frozen),
    .proto_error  (proto_error),
    .src_we       (src_we),
    .src_bank     (src_bank),
    .src_addr     (src_addr),
    .ref_we       (ref_we),
    .ref_buf      (ref_buf),
    .ref_addr     (ref_addr),
    .wr_data      (wr_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc         (desc),
    .release_valid(release_valid),
    .release_buf  (release_buf)
  );

  // ----- warp sequencer -----------------------------------------------

  logic                  rsv_req;
  logic                  rsv_ok;
  logic                  tdesc_valid;
  tile_desc_t            tdesc;
  logic                  advance;
  logic                  grp_valid;
  logic                  grp_tile_start;
  logic                  grp_row_start;
  logic                  grp_buffer;
  logic [4:0]            grp_v;
  logic [L-1:0]          grp_lane_valid;
  logic [L-1:0][5:0]     grp_u;
  homography_t           grp_h;

  ccm_warp_seq #(
    .LANES(L)
  ) u_warp_seq (
    .clk           (core_clk),
    .rst           (core_rst),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc          (desc),
    .rsv_req       (rsv_req),
    .rsv_ok        (rsv_ok),
    .tdesc_valid   (tdesc_valid),
    .tdesc         (tdesc),
    .advance       (advance),
    .grp_valid     (grp_valid),
    .grp_tile_start(grp_tile_start),
    .grp_row_start (grp_row_start),
    .grp_buffer    (grp_buffer),
    .grp_v         (grp_v),
    .grp_lane_valid(grp_lane_valid),
    .grp_u         (grp_u),
    .grp_h         (grp_h)
  );

  // ----- warp lanes ---------------------------------------------------

  lane_coord_t [L-1:0] lane_coord;

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    ccm_warp_coord #(
      .LANES(L),
      .LANE (lane)
    ) u_warp_coord (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .advance   (advance),
      .valid     (grp_valid & grp_lane_valid[lane]),
      .tile_start(grp_tile_start),
      .row_start (grp_row_start),
      .buffer    (grp_buffer),
      .u         (grp_u[lane]),
      .v         (grp_v),
      .h         (grp_h),
      .coord     (lane_coord[lane])
    );
  end

  // ----- fetch and source banks ---------------------------------------

  logic [7:0]            bank_ce;
  logic [7:0]            bank_we;
  logic [7:0][7:0]       bank_addr;
  logic [63:0]           bank_wdata;
  logic [7:0][63:0]      bank_rdata;
  slot_fetch_t [L-1:0]   slot_fetch;
  ref_issue_t            ref_issue;
  logic [L-1:0]          ref_slot_valid;
  logic [L-1:0][2:0]     ref_slot_u;

  ccm_warp_fetch #(
    .LANES(L)
  ) u_warp_fetch (
    .clk           (core_clk),
    .rst           (core_rst),
    .coord         (lane_coord),
    .advance       (advance),
    .src_we        (src_we),
    .src_bank      (src_bank),
    .src_addr      (src_addr),
    .wr_data       (wr_data),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .slot          (slot_fetch),
    .ref_issue     (ref_issue),
    .ref_slot_valid(ref_slot_valid),
    .ref_slot_u    (ref_slot_u),
    .release_valid (release_valid),
    .release_buf   (release_buf)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_src_bank
    ccm_sram u_sram (
      .clk    (core_clk),
      .scan_en(scan_en),
      .ce     (bank_ce[bank]),
      .we     (bank_we[bank]),
      .addr   (bank_addr[bank]),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[bank])
    );
  end

  // ----- interpolation ------------------------------------------------

  slot_pixel_t [L-1:0] slot_pixel;

  for (genvar slot = 0; slot < L; slot++) begin : g_interp
    ccm_warp_interp u_warp_interp (
      .clk   (core_clk),
      .rst   (core_rst),
      .fetch (slot_fetch[slot]),
      .pixel (slot_pixel[slot])
    );
  end

  // ----- check pixels -------------------------------------------------

  logic [1:0]            refb_ce;
  logic [1:0]            refb_we;
  logic [1:0][7:0]       refb_addr;
  logic [63:0]           refb_wdata;
  logic [1:0][63:0]      refb_rdata;
  logic [L-1:0][7:0]     chk_pixel;

  ccm_ref_read #(
    .LANES(L)
  ) u_ref_read (
    .clk       (core_clk),
    .rst       (core_rst),
    .ref_we    (ref_we),
    .ref_buf   (ref_buf),
    .ref_addr  (ref_addr),
    .wr_data   (wr_data),
    .issue     (ref_issue),
    .slot_valid(ref_slot_valid),
    .slot_u    (ref_slot_u),
    .bank_ce   (refb_ce),
    .bank_we   (refb_we),
    .bank_addr (refb_addr),
    .bank_wdata(refb_wdata),
    .bank_rdata(refb_rdata),
    .chk_pixel (chk_pixel)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_ref_bank
    ccm_sram u_sram (
      .clk    (core_clk),
      .scan_en(scan_en),
      .ce     (refb_ce[bank]),
      .we     (refb_we[bank]),
      .addr   (refb_addr[bank]),
      .wdata  (refb_wdata),
      .rdata  (refb_rdata[bank])
    );
  end

  // ----- correlation --------------------------------------------------

  slot_corr_t [L-1:0] slot_corr;

  ccm_gradient #(
    .LANES(L)
  ) u_gradient (
    .clk      (core_clk),
    .rst      (core_rst),
    .pixel    (slot_pixel),
    .chk_pixel(chk_pixel),
    .corr     (slot_corr)
  );

  logic        row_valid;
  logic        row_last;
  logic [2:0]  row_block_sel;
  block_sums_t row_block;
  logic        row_done;

  ccm_corr_accum #(
    .LANES(L)
  ) u_corr_accum (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .corr     (slot_corr),
    .row_valid(row_valid),
    .row_last (row_last),
    .block_sel(row_block_sel),
    .block    (row_block),
    .row_done (row_done)
  );

  logic         res_valid;
  tile_result_t res;
  logic         res_sparse;

  ccm_normalizer u_normalizer (
    .clk        (core_clk),
    .rst        (core_rst),
    .tdesc_valid(tdesc_valid),
    .tdesc      (tdesc),
    .row_valid  (row_valid),
    .row_last   (row_last),
    .block_sel  (row_block_sel),
    .block      (row_block),
    .row_done   (row_done),
    .res_valid  (res_valid),
    .res        (res),
    .res_sparse (res_sparse)
  );

  // ----- records ------------------------------------------------------

  ccm_record #(
    .LANES(L)
  ) u_record (
    .clk           (core_clk),
    .rst           (core_rst),
    .pixel         (slot_pixel),
    .rsv_req       (rsv_req),
    .rsv_ok        (rsv_ok),
    .res_valid     (res_valid),
    .res           (res),
    .res_sparse    (res_sparse),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .record_sent   (record_sent),
    .last_record   (last_record),
    .last_warp_sig (last_warp_sig),
    .last_kept_mask(last_kept_mask),
    .last_luma_mask(last_luma_mask),
    .last_grad_mask(last_grad_mask)
  );

endmodule
