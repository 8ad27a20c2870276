module igr_port_counters (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           ev_pkt,
  input  logic [7:0]           ev_drop,
  input  logic [7:0]           ev_cut,
  input  logic [7:0]           ev_deskew_err,
  output logic [7:0][3:0][31:0] gray
);

  // one counter per event and port unit, in register order
  for (genvar g = 0; g < 8; g++) begin : g_unit
    igr_port_gray_counter #(.WIDTH(32)) u_pkt (
      .clk  (clk),
      .rst  (rst),
      .inc  (ev_pkt[g]),
      .gray (gray[g][0])
    );

    igr_port_gray_counter #(.WIDTH(32)) u_drop (
      .clk  (clk),
      .rst  (rst),
      .inc  (ev_drop[g]),
      .gray (gray[g][1])
    );

    igr_port_gray_counter #(.WIDTH(32)) u_cut (
      .clk  (clk),
      .rst  (rst),
      .inc  (ev_cut[g]),
      .gray (gray[g][2])
    );

    igr_port_gray_counter #(.WIDTH(32)) u_deskew_err (
      .clk  (clk),
      .rst  (rst),
      .inc  (ev_deskew_err[g]),
      .gray (gray[g][3])
    );
  end

endmodule
