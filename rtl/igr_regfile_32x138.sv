module igr_regfile_32x138 (
  input  logic         clk,
  input  logic         wen,
  input  logic [4:0]   waddr,
  input  logic [137:0] wdata,
  input  logic         ren,
  input  logic [4:0]   raddr,
  output logic [137:0] rdata
);

  fakeregfile_32x46 u_rf0 (
    .rdata_out (rdata[45:0]),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata[45:0]),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_32x46 u_rf1 (
    .rdata_out (rdata[91:46]),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata[91:46]),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_32x46 u_rf2 (
    .rdata_out (rdata[137:92]),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata[137:92]),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
