// =====================================================================
// warp_latency_monitor.sv
// Warp latency probe bound into the top level
// =====================================================================

module warp_latency_monitor
  import ccm_pkg::*;
#(
  parameter int L = 2
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 advance,
  input logic                 grp_valid,
  input logic [L-1:0]         grp_lane_valid,
  input logic [L-1:0][5:0]    grp_u,
  input logic [4:0]           grp_v,
  input ref_issue_t           ref_issue,
  input logic [L-1:0]         ref_slot_valid,
  input logic [L-1:0][2:0]    ref_slot_u,
  input slot_pixel_t [L-1:0]  pixel
);

  longint cycle;
  longint entry_cycle [2048];
  longint issue_cycle [2048];
  longint issue_low  = 1000;
  longint issue_high = -1;
  longint walk_low   = 1000;
  longint walk_high  = -1;
  longint pixels     = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 2048; index++) begin
        entry_cycle[index] = -1;
        issue_cycle[index] = -1;
      end
    end else begin
      for (int lane = 0; lane < L; lane++) begin
        if (advance && grp_valid && grp_lane_valid[lane])
          entry_cycle[{grp_v, grp_u[lane]}] = cycle;
      end
      for (int slot = 0; slot < L; slot++) begin
        if (ref_issue.valid && ref_slot_valid[slot])
          issue_cycle[{ref_issue.v, ref_issue.word, ref_slot_u[slot]}] = cycle;
      end
      for (int slot = 0; slot < L; slot++) begin
        if (pixel[slot].valid && issue_cycle[{pixel[slot].v, pixel[slot].u}] >= 0) begin
          longint from_issue;
          longint from_entry;
          from_issue = cycle - issue_cycle[{pixel[slot].v, pixel[slot].u}];
          from_entry = cycle - entry_cycle[{pixel[slot].v, pixel[slot].u}];
          issue_low  = (from_issue < issue_low)  ? from_issue : issue_low;
          issue_high = (from_issue > issue_high) ? from_issue : issue_high;
          walk_low   = (from_entry < walk_low)   ? from_entry : walk_low;
          walk_high  = (from_entry > walk_high)  ? from_entry : walk_high;
          pixels++;
        end
      end
    end
  end

  final begin
    $display("WARP_LATENCY pixels %0d issue %0d %0d walk %0d %0d",
             pixels, issue_low, issue_high, walk_low, walk_high);
  end

endmodule

bind gavia_ccm warp_latency_monitor #(.L(L)) u_warp_latency (
  .clk           (core_clk),
  .rst           (core_rst),
  .advance       (advance),
  .grp_valid     (grp_valid),
  .grp_lane_valid(grp_lane_valid),
  .grp_u         (grp_u),
  .grp_v         (grp_v),
  .ref_issue     (ref_issue),
  .ref_slot_valid(ref_slot_valid),
  .ref_slot_u    (ref_slot_u),
  .pixel         (slot_pixel)
);
