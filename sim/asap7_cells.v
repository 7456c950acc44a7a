// Simulation models of the ASAP7 cells instantiated in the RTL
/* verilator lint_off DECLFILENAME */

// Integrated clock gates, every drive and threshold that clk_gate can pick.
// The enable latch is open while CLK is low.
`define LUMBYN_ICG_MODEL(NAME) \
module NAME ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  reg enable_latch; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

/* verilator lint_off LATCH */
`LUMBYN_ICG_MODEL(ICGx1_ASAP7_75t_R)
`LUMBYN_ICG_MODEL(ICGx1_ASAP7_75t_L)
`LUMBYN_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`LUMBYN_ICG_MODEL(ICGx2_ASAP7_75t_R)
`LUMBYN_ICG_MODEL(ICGx2_ASAP7_75t_L)
`LUMBYN_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`LUMBYN_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`LUMBYN_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`LUMBYN_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`LUMBYN_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`LUMBYN_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`LUMBYN_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
/* verilator lint_on LATCH */

module AO22x1_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
