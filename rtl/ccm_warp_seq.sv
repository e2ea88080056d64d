// =====================================================================
// ccm_warp_seq.sv
// Warp tile start and group issue
// =====================================================================

module ccm_warp_seq
  import ccm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  tile_desc_t            desc,

  output logic                  rsv_req,
  input  logic                  rsv_ok,

  output logic                  tdesc_valid,
  output tile_desc_t            tdesc,

  input  logic                  advance,
  output logic                  grp_valid,
  output logic                  grp_tile_start,
  output logic                  grp_row_start,
  output logic                  grp_buffer,
  output logic [4:0]            grp_v,
  output logic [LANES-1:0]      grp_lane_valid,
  output logic [LANES-1:0][5:0] grp_u,
  output homography_t           grp_h
);

  // Lane 0 u of the last group of a row
  localparam logic [5:0] ROW_LAST = (LANES == 1) ? 6'd63 : 6'd62;

  logic       start;
  logic       take;
  logic       row_end;
  logic [1:0] phase;
  logic [5:0] step;

  // ----- tile start ---------------------------------------------------

  assign start       = !grp_valid && desc_valid && rsv_ok;
  assign desc_ready  = start;
  assign rsv_req     = start;
  assign tdesc_valid = start;
  assign tdesc       = desc;

  always_ff @(posedge clk) begin
    if (start) begin
      grp_h      <= desc.h;
      grp_buffer <= desc.buffer;
    end
  end

  // ----- group walk ---------------------------------------------------

  assign take    = grp_valid && advance;
  assign row_end = grp_u[0] == ROW_LAST;

  // Three lanes walk each block segment as 3, 3 and 2 pixels
  always_comb begin
    if (LANES == 3)
      step = (phase == 2'd2) ? 6'd2 : 6'd3;
    else
      step = 6'(LANES);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid      <= 1'b0;
      grp_tile_start <= 1'b0;
      grp_row_start  <= 1'b0;
      grp_v          <= '0;
      phase          <= '0;
      for (int lane = 0; lane < LANES; lane++)
        grp_u[lane] <= 6'(lane);
    end else if (start) begin
      grp_valid      <= !desc.abandoned;
      grp_tile_start <= 1'b1;
      grp_row_start  <= 1'b0;
      grp_v          <= '0;
      phase          <= '0;
      for (int lane = 0; lane < LANES; lane++)
        grp_u[lane] <= 6'(lane);
    end else if (take) begin
      grp_tile_start <= 1'b0;
      if (row_end) begin
        grp_valid     <= grp_v != 5'd31;
        grp_row_start <= 1'b1;
        grp_v         <= grp_v + 5'd1;
        phase         <= '0;
        for (int lane = 0; lane < LANES; lane++)
          grp_u[lane] <= 6'(lane);
      end else begin
        grp_row_start <= 1'b0;
        phase         <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        for (int lane = 0; lane < LANES; lane++)
          grp_u[lane] <= grp_u[lane] + step;
      end
    end
  end

  // Lane 2 is idle in the third group of a segment
  always_comb begin
    grp_lane_valid = '1;
    if (LANES == 3 && phase == 2'd2)
      grp_lane_valid[LANES-1] = 1'b0;
  end

endmodule
