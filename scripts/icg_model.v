// =====================================================================
// icg_model.v
// Clock-gate cell models for netlist simulation
// =====================================================================

// The kit's Liberty gives these cells no function, so the scan flush
// simulation uses this latch-and-AND model of each size.
`define ICG_MODEL(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
