// Clock gate with test enable

// Yosys read_liberty leaves this cell out, and the kit's own model has no driver on its delayed_* nets in Verilator.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
