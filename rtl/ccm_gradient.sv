// =====================================================================
// ccm_gradient.sv
// Gradient magnitude of both views
// =====================================================================

module ccm_gradient
  import ccm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  slot_pixel_t [LANES-1:0] pixel,
  input  logic [LANES-1:0][7:0]  chk_pixel,
  output slot_corr_t  [LANES-1:0] corr
);

  localparam int VIEWS = 2;

  // ----- slot values --------------------------------------------------

  logic [LANES-1:0]                 slot_valid;
  logic [LANES-1:0]                 slot_used;
  logic [LANES-1:0][VIEWS-1:0][7:0] value;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_value
    assign slot_valid[slot]   = pixel[slot].valid;
    assign slot_used[slot]    = pixel[slot].valid & ~pixel[slot].invalid;
    assign value[slot][0]     = pixel[slot].pixel;
    assign value[slot][1]     = chk_pixel[slot];
  end

  // ----- previous pixel and previous line -----------------------------

  logic [VIEWS-1:0][7:0]       left_pixel;
  logic [63:0][8*VIEWS-1:0]    line;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot_valid[slot])
        left_pixel <= value[slot];
    end
  end

  // Slots of one cycle hold consecutive u, so u[1:0] tells them apart
  logic [3:0][VIEWS-1:0][7:0] write_value;

  always_comb begin
    write_value = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (slot_valid[slot])
        write_value[pixel[slot].u[1:0]] = value[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot_valid[slot] && pixel[slot].u == 6'(entry))
          line[entry] <= write_value[entry % 4];
      end
    end
  end

  // ----- above neighbours ---------------------------------------------

  // One block word serves every slot of the cycle
  logic [7:0][8*VIEWS-1:0]         line_word;
  logic [LANES-1:0][VIEWS-1:0][7:0] above_pixel;

  always_comb begin
    unique case (pixel[0].u[5:3])
      3'd0:    line_word = line[7:0];
      3'd1:    line_word = line[15:8];
      3'd2:    line_word = line[23:16];
      3'd3:    line_word = line[31:24];
      3'd4:    line_word = line[39:32];
      3'd5:    line_word = line[47:40];
      3'd6:    line_word = line[55:48];
      default: line_word = line[63:56];
    endcase
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_above
    assign above_pixel[slot] = line_word[pixel[slot].u[2:0]];
  end

  // ----- differences --------------------------------------------------

  logic [LANES-1:0][VIEWS-1:0][7:0] left_diff;
  logic [LANES-1:0][VIEWS-1:0][7:0] above_diff;

  function automatic logic [7:0] abs_diff(input logic [7:0] x, input logic [7:0] y);
    return (x > y) ? x - y : y - x;
  endfunction

  for (genvar slot = 0; slot < LANES; slot++) begin : g_diff
    for (genvar view = 0; view < VIEWS; view++) begin : g_view
      logic [7:0] left_value;

      if (slot == 0) begin : g_first
        assign left_value = left_pixel[view];
      end else begin : g_next
        assign left_value = value[slot-1][view];
      end

      assign left_diff[slot][view]  = (pixel[slot].u == '0) ? 8'd0 : abs_diff(value[slot][view], left_value);
      assign above_diff[slot][view] = (pixel[slot].v == '0) ? 8'd0 : abs_diff(value[slot][view], above_pixel[slot][view]);
    end
  end

  // ----- difference register ------------------------------------------

  // The differences are registered before their sum to keep the
  // line-buffer read and both subtractions in a cycle of their own.
  // Slots that are idle or invalid give zero values and differences, so the
  // correlator can use them in its products without a select

  logic [LANES-1:0]                 diff_valid;
  logic [LANES-1:0]                 diff_last;
  logic [LANES-1:0][5:0]            diff_u;
  logic [LANES-1:0][4:0]            diff_v;
  logic [LANES-1:0]                 diff_invalid;
  logic [LANES-1:0][VIEWS-1:0][7:0] diff_value;
  logic [LANES-1:0][VIEWS-1:0][7:0] diff_left;
  logic [LANES-1:0][VIEWS-1:0][7:0] diff_above;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_diff_reg
    always_ff @(posedge clk) begin
      if (rst)
        diff_valid[slot] <= 1'b0;
      else
        diff_valid[slot] <= slot_valid[slot];
    end

    always_ff @(posedge clk) begin
      diff_last[slot]    <= pixel[slot].last;
      diff_u[slot]       <= pixel[slot].u;
      diff_v[slot]       <= pixel[slot].v;
      diff_invalid[slot] <= pixel[slot].invalid;
      for (int view = 0; view < VIEWS; view++) begin
        diff_value[slot][view] <= slot_used[slot] ? value[slot][view] : 8'd0;
        diff_left[slot][view]  <= slot_used[slot] ? left_diff[slot][view] : 8'd0;
        diff_above[slot][view] <= slot_used[slot] ? above_diff[slot][view] : 8'd0;
      end
    end
  end

  // ----- output register ----------------------------------------------

  for (genvar slot = 0; slot < LANES; slot++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst)
        corr[slot].valid <= 1'b0;
      else
        corr[slot].valid <= diff_valid[slot];
    end

    always_ff @(posedge clk) begin
      corr[slot].last    <= diff_last[slot];
      corr[slot].u       <= diff_u[slot];
      corr[slot].v       <= diff_v[slot];
      corr[slot].invalid <= diff_invalid[slot];
      corr[slot].a       <= diff_value[slot][0];
      corr[slot].b       <= diff_value[slot][1];
      corr[slot].ga      <= 9'(diff_left[slot][0]) + 9'(diff_above[slot][0]);
      corr[slot].gb      <= 9'(diff_left[slot][1]) + 9'(diff_above[slot][1]);
    end
  end

endmodule
