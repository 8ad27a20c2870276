module igr_bank_64x512 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wd,
  output logic [511:0] rd
);

  fakeram7_64x256 u_ram0 (
    .clk     (clk),
    .rd_out  (rd[255:0]),
    .we_in   (we),
    .ce_in   (ce),
    .addr_in (addr),
    .wd_in   (wd[255:0])
  );

  fakeram7_64x256 u_ram1 (
    .clk     (clk),
    .rd_out  (rd[511:256]),
    .we_in   (we),
    .ce_in   (ce),
    .addr_in (addr),
    .wd_in   (wd[511:256])
  );

endmodule
