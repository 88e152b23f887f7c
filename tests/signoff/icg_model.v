// Clock gate cell model, the template for each ICG cell of a netlist
module ICG_CELL (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(*)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
