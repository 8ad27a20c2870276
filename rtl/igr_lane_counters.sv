module igr_lane_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        hdr0_error,
  input  logic        hdr1_error,
  input  logic        bip_error,
  input  logic        block_loss,
  input  logic        am_loss,
  output logic [31:0] hdr0_gray,
  output logic [31:0] hdr1_gray,
  output logic [31:0] bip_gray,
  output logic [31:0] block_loss_gray,
  output logic [31:0] am_loss_gray
);

  igr_gray_counter #(.WIDTH(32)) u_hdr0 (
    .clk  (clk),
    .rst  (rst),
    .inc  (hdr0_error),
    .gray (hdr0_gray)
  );

  igr_gray_counter #(.WIDTH(32)) u_hdr1 (
    .clk  (clk),
    .rst  (rst),
    .inc  (hdr1_error),
    .gray (hdr1_gray)
  );

  igr_gray_counter #(.WIDTH(32)) u_bip (
    .clk  (clk),
    .rst  (rst),
    .inc  (bip_error),
    .gray (bip_gray)
  );

  igr_gray_counter #(.WIDTH(32)) u_block_loss (
    .clk  (clk),
    .rst  (rst),
    .inc  (block_loss),
    .gray (block_loss_gray)
  );

  igr_gray_counter #(.WIDTH(32)) u_am_loss (
    .clk  (clk),
    .rst  (rst),
    .inc  (am_loss),
    .gray (am_loss_gray)
  );

endmodule
