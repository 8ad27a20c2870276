// the kit's integrated clock gate, for the project's own simulations of the RTL
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // latch open while the clock is low
  logic open;

  always_latch
    if (!CLK)
      open = ENA || SE;

  assign GCLK = CLK && open;

endmodule
