// ICGx1 clock gate model

module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable;

  // pass the enable while the clock is low
  always @(*) if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
