module igr_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // SE is tied low here, and layout connects it to scan_en when the flops are swapped
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
