// =====================================================================
// ccm_pkg.sv
// Shared types of the Gavia-CCM block
// =====================================================================

package ccm_pkg;

  // ----- configuration ------------------------------------------------

  typedef struct packed {
    logic [19:0] h0;
    logic [19:0] h1;
    logic [24:0] h2;
    logic [19:0] h3;
    logic [19:0] h4;
    logic [24:0] h5;
    logic [17:0] h6;
    logic [17:0] h7;
    logic [25:0] h8;
  } homography_t;

  typedef struct packed {
    logic [3:0]             job_enable;
    logic [3:0][1:0]        src_cam;
    logic [3:0][1:0]        chk_cam;
    homography_t [3:0]      h_active;
    logic [6:0]             min_valid;
    logic [31:0]            texture_thr;
    logic [15:0]            corr_thr_luma;
    logic [15:0]            corr_thr_grad;
    logic [5:0]             shift_limit;
    logic [5:0]             corrupt_limit;
    logic [3:0]             frozen_limit;
  } core_cfg_t;

  // ----- tile descriptor ----------------------------------------------

  typedef struct packed {
    logic [1:0]  overlap;
    logic [3:0]  sequence_number;
    logic        abandoned;
    homography_t h;
    logic [6:0]  min_valid;
    logic [31:0] texture_thr;
    logic [15:0] corr_thr_luma;
    logic [15:0] corr_thr_grad;
    logic [5:0]  shift_limit;
    logic [5:0]  corrupt_limit;
    logic        src_frozen;
    logic        chk_frozen;
    logic        unattributed;
    logic        buffer;
  } tile_desc_t;

  // ----- warp pipeline ------------------------------------------------

  // W8 output of one lane
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       buffer;
    logic [5:0] u;
    logic [4:0] v;
    logic [6:0] x0;
    logic [5:0] y0;
    logic [3:0] fx;
    logic [3:0] fy;
    logic       invalid;
  } lane_coord_t;

  // W10 output of one slot
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [5:0] u;
    logic [4:0] v;
    logic       invalid;
    logic [3:0] fx;
    logic [3:0] fy;
    logic [7:0] p00;
    logic [7:0] p01;
    logic [7:0] p10;
    logic [7:0] p11;
  } slot_fetch_t;

  // W12 output of one slot
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [5:0] u;
    logic [4:0] v;
    logic       invalid;
    logic [7:0] pixel;
  } slot_pixel_t;

  // reference read request of one issue group
  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [4:0] v;
    logic [2:0] word;
  } ref_issue_t;

  // ----- correlation --------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [5:0] u;
    logic [4:0] v;
    logic       invalid;
    logic [7:0] a;
    logic [7:0] b;
    logic [8:0] ga;
    logic [8:0] gb;
  } slot_corr_t;

  typedef struct packed {
    logic [6:0]  n;
    logic [13:0] sa;
    logic [13:0] sb;
    logic [21:0] saa;
    logic [21:0] sbb;
    logic [21:0] sab;
    logic [14:0] ga;
    logic [14:0] gb;
    logic [23:0] gaa;
    logic [23:0] gbb;
    logic [23:0] gab;
  } block_sums_t;

  typedef struct packed {
    logic [1:0]  overlap;
    logic [3:0]  sequence_number;
    logic        abandoned;
    logic        src_frozen;
    logic        chk_frozen;
    logic        unattributed;
    logic        shifted;
    logic        corrupted;
    logic [5:0]  kept;
    logic [5:0]  fail_luma;
    logic [5:0]  fail_grad;
    logic [31:0] kept_mask;
    logic [31:0] luma_mask;
    logic [31:0] grad_mask;
  } tile_result_t;

endpackage
