// =====================================================================
// ccm_ref_read.sv
// Reference bank reads and check-pixel alignment
// =====================================================================

module ccm_ref_read
  import ccm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  ref_we,
  input  logic                  ref_buf,
  input  logic [7:0]            ref_addr,
  input  logic [63:0]           wr_data,

  input  ref_issue_t            issue,
  input  logic [LANES-1:0]      slot_valid,
  input  logic [LANES-1:0][2:0] slot_u,

  output logic [1:0]            bank_ce,
  output logic [1:0]            bank_we,
  output logic [1:0][7:0]       bank_addr,
  output logic [63:0]           bank_wdata,
  input  logic [1:0][63:0]      bank_rdata,

  output logic [LANES-1:0][7:0] chk_pixel
);

  // ----- bank pins ----------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write;
    logic read;

    assign write = ref_we && ref_buf == 1'(bank);
    assign read  = issue.valid && issue.buffer == 1'(bank);

    assign bank_ce[bank]   = write || read;
    assign bank_we[bank]   = write;
    assign bank_addr[bank] = write ? ref_addr : {issue.v, issue.word};
  end

  assign bank_wdata = wr_data;

  // ----- byte select --------------------------------------------------

  // One-hot over bank and byte, one set per slot; only slots that are
  // issued matter, so the select is loaded every cycle
  logic [LANES-1:0][15:0] byte_sel;
  logic [LANES-1:0][7:0]  chk_pick;
  logic [LANES-1:0][7:0]  chk_read;
  logic [LANES-1:0][7:0]  chk_w11;
  logic [LANES-1:0][7:0]  chk_w12;

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++)
      byte_sel[s] <= 16'(1) << {issue.buffer, slot_u[s]};
  end

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      chk_pick[s] = '0;
      for (int k = 0; k < 16; k++)
        chk_pick[s] |= {8{byte_sel[s][k]}} & bank_rdata[k/8][8*(k%8) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    chk_read <= chk_pick;
    chk_w11  <= chk_read;
    chk_w12  <= chk_w11;
  end

  assign chk_pixel = chk_w12;

endmodule
