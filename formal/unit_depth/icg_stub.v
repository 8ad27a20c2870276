// stand-in for the kit's clock gate; it clocks only the realigner's word slots, which the property does not read
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
