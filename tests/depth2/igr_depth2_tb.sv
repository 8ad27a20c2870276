// DESC_DEPTH is 2 unless the build sets DEPTH
module igr_depth2_tb #(parameter int DEPTH = 2);

  timeunit 1ns;
  timeprecision 1fs;

  logic [7:0]        lane_clk;
  logic [7:0]        lane_rst_n;
  logic [7:0][131:0] lane_data;
  logic [7:0]        lane_valid;
  logic [1:0]        out_valid;
  logic [1:0][511:0] out_data;
  logic [1:0]        out_sop;
  logic [1:0]        out_eop;
  logic [1:0][5:0]   out_mty;
  logic [1:0][1:0]   out_port;
  logic [1:0]        out_err;
  logic [1:0]        out_ready;
  logic              core_clk;
  logic              core_rst_n;
  logic              hclk;
  logic              hresetn;
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [2:0]        hburst;
  logic [3:0]        hprot;
  logic              hmastlock;
  logic [31:0]       hwdata;
  logic              hready;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;
  logic              scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [39:0]       scan_in;
  logic [39:0]       scan_out;

  impost_igr #(.DESC_DEPTH(DEPTH)) dut (
    .lane0_clk (lane_clk[0]), .lane0_rst_n (lane_rst_n[0]), .lane0_data (lane_data[0]), .lane0_valid (lane_valid[0]),
    .lane1_clk (lane_clk[1]), .lane1_rst_n (lane_rst_n[1]), .lane1_data (lane_data[1]), .lane1_valid (lane_valid[1]),
    .lane2_clk (lane_clk[2]), .lane2_rst_n (lane_rst_n[2]), .lane2_data (lane_data[2]), .lane2_valid (lane_valid[2]),
    .lane3_clk (lane_clk[3]), .lane3_rst_n (lane_rst_n[3]), .lane3_data (lane_data[3]), .lane3_valid (lane_valid[3]),
    .lane4_clk (lane_clk[4]), .lane4_rst_n (lane_rst_n[4]), .lane4_data (lane_data[4]), .lane4_valid (lane_valid[4]),
    .lane5_clk (lane_clk[5]), .lane5_rst_n (lane_rst_n[5]), .lane5_data (lane_data[5]), .lane5_valid (lane_valid[5]),
    .lane6_clk (lane_clk[6]), .lane6_rst_n (lane_rst_n[6]), .lane6_data (lane_data[6]), .lane6_valid (lane_valid[6]),
    .lane7_clk (lane_clk[7]), .lane7_rst_n (lane_rst_n[7]), .lane7_data (lane_data[7]), .lane7_valid (lane_valid[7]),
    .out0_valid (out_valid[0]), .out0_data (out_data[0]), .out0_sop (out_sop[0]), .out0_eop (out_eop[0]),
    .out0_mty (out_mty[0]), .out0_port (out_port[0]), .out0_err (out_err[0]), .out0_ready (out_ready[0]),
    .out1_valid (out_valid[1]), .out1_data (out_data[1]), .out1_sop (out_sop[1]), .out1_eop (out_eop[1]),
    .out1_mty (out_mty[1]), .out1_port (out_port[1]), .out1_err (out_err[1]), .out1_ready (out_ready[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  igr_tb_env env (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_mty    (out_mty),
    .out_port   (out_port),
    .out_err    (out_err),
    .out_ready  (out_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
