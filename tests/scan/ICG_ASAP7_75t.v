// Clock gates for the Verilator shift simulation, which Yosys leaves out of its Liberty models

`define ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx4_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
