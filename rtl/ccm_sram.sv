// =====================================================================
// ccm_sram.sv
// Wrapper of one 256 x 64 SRAM macro
// =====================================================================

module ccm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ce_in;

  // Disabled during scan shift
  assign ce_in = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce_in)
  );

endmodule
