// =====================================================================
// ccm_warp_interp.sv
// Bilinear interpolation of one slot
// =====================================================================

module ccm_warp_interp
  import ccm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  slot_fetch_t fetch,
  output slot_pixel_t pixel
);

  typedef struct packed {
    logic       last;
    logic [5:0] u;
    logic [4:0] v;
    logic       invalid;
  } tag_t;

  // ----- W11 horizontal -----------------------------------------------

  logic        w11_valid;
  tag_t        w11_tag;
  logic [3:0]  w11_fy;
  logic [11:0] w11_h0;
  logic [11:0] w11_h1;
  logic [8:0]  top_step;
  logic [8:0]  bottom_step;
  logic signed [12:0] top_blend;
  logic signed [12:0] bottom_blend;

  // a = 16 p0 + fx (p1 - p0) keeps the fraction's load to one product
  assign top_step    = 9'(fetch.p01) - 9'(fetch.p00);
  assign bottom_step = 9'(fetch.p11) - 9'(fetch.p10);

  assign top_blend    = signed'({1'b0, fetch.p00, 4'd0})
                      + signed'(top_step) * signed'({1'b0, fetch.fx});
  assign bottom_blend = signed'({1'b0, fetch.p10, 4'd0})
                      + signed'(bottom_step) * signed'({1'b0, fetch.fx});

  always_ff @(posedge clk) begin
    if (rst)
      w11_valid <= 1'b0;
    else
      w11_valid <= fetch.valid;
  end

  always_ff @(posedge clk) begin
    w11_tag.last    <= fetch.last;
    w11_tag.u       <= fetch.u;
    w11_tag.v       <= fetch.v;
    w11_tag.invalid <= fetch.invalid;
    w11_fy          <= fetch.fy;
    w11_h0          <= top_blend[11:0];
    w11_h1          <= bottom_blend[11:0];
  end

  // ----- W12 vertical and rounding ------------------------------------

  logic [12:0] vertical_step;
  logic signed [16:0] blend;

  assign vertical_step = 13'(w11_h1) - 13'(w11_h0);
  assign blend         = signed'({1'b0, w11_h0, 4'd0})
                       + signed'(vertical_step) * signed'({1'b0, w11_fy})
                       + 17'sd128;

  always_ff @(posedge clk) begin
    if (rst)
      pixel.valid <= 1'b0;
    else
      pixel.valid <= w11_valid;
  end

  always_ff @(posedge clk) begin
    pixel.last    <= w11_tag.last;
    pixel.u       <= w11_tag.u;
    pixel.v       <= w11_tag.v;
    pixel.invalid <= w11_tag.invalid;
    pixel.pixel   <= blend[15:8];
  end

endmodule
