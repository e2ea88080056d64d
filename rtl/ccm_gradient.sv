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
  logic [LANES-1:0][VIEWS-1:0][8:0] gradient;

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
      assign gradient[slot][view]   = 9'(left_diff[slot][view]) + 9'(above_diff[slot][view]);
    end
  end

  // ----- output register ----------------------------------------------

  // Slots that are idle or invalid give zero values and gradients, so the
  // correlator can use them in its products without a select

  for (genvar slot = 0; slot < LANES; slot++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst)
        corr[slot].valid <= 1'b0;
      else
        corr[slot].valid <= slot_valid[slot];
    end

    always_ff @(posedge clk) begin
      corr[slot].last    <= pixel[slot].last;
      corr[slot].u       <= pixel[slot].u;
      corr[slot].v       <= pixel[slot].v;
      corr[slot].invalid <= pixel[slot].invalid;
      corr[slot].a       <= slot_used[slot] ? value[slot][0] : 8'd0;
      corr[slot].b       <= slot_used[slot] ? value[slot][1] : 8'd0;
      corr[slot].ga      <= slot_used[slot] ? gradient[slot][0] : 9'd0;
      corr[slot].gb      <= slot_used[slot] ? gradient[slot][1] : 9'd0;
    end
  end

endmodule
