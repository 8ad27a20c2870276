module fourstate_top_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int DEPTH = 8192;

  logic [7:0]        lane_clk = '0;
  logic [7:0]        lane_rst_n = '0;
  logic [7:0][131:0] lane_data = '0;
  logic [7:0]        lane_valid = '0;
  logic [1:0]        out_valid;
  logic [1:0][511:0] out_data;
  logic [1:0]        out_sop;
  logic [1:0]        out_eop;
  logic [1:0][5:0]   out_mty;
  logic [1:0][1:0]   out_port;
  logic [1:0]        out_err;
  logic [1:0]        out_ready = '1;
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              hclk = 1'b0;
  logic              hresetn = 1'b0;
  logic              hsel = 1'b0;
  logic [11:0]       haddr = '0;
  logic [1:0]        htrans = '0;
  logic              hwrite = 1'b0;
  logic [31:0]       hwdata = '0;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;
  logic              scan_clk = 1'b0;
  logic [39:0]       scan_out;

  impost_igr dut (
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
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (3'b010), .hburst (3'b000), .hprot (4'b0011), .hmastlock (1'b0), .hwdata (hwdata),
    .hready (hready), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .scan_clk (scan_clk), .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // clocks
  always #0.5 core_clk = ~core_clk;
  always #2.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // test case
  real   lane_phase [8];
  real   release_delay;
  string case_dir;
  int    length;
  bit    playing;

  initial begin
    logic [31:0] count [1];
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    $readmemh({case_dir, "/length.hex"}, count);
    length = count[0];
    if ($isunknown(count[0]) || length <= 0 || length > DEPTH) begin
      $fatal(1, "cannot read %s/length.hex", case_dir);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [135:0] lines [DEPTH];
    int index = 0;

    // each lane clock starts at a phase drawn from the seed
    initial begin
      lane_phase[i] = 0.001 * $urandom_range(0, 1204);
      #(lane_phase[i]);
      forever #(1.2045 / 2.0) lane_clk[i] = ~lane_clk[i];
    end

    initial begin
      #0.001;
      $readmemh($sformatf("%s/lane%0d.hex", case_dir, i), lines);
      if ($isunknown(lines[length - 1])) begin
        $fatal(1, "lane %0d file is shorter than %0d lines", i, length);
      end
    end

    always @(negedge lane_clk[i]) begin
      if (playing && index < length) begin
        lane_valid[i] <= lines[index][132];
        lane_data[i]  <= lines[index][131:0];
        index <= index + 1;
      end else begin
        lane_valid[i] <= 1'b0;
      end
    end
  end

  // bus transfers, one at a time, driven and sampled on the falling edge
  // hready stays high outside a data phase to the block, whose address-phase registers have no reset
  logic hready;
  logic data_phase;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
    end
  end

  assign hready = data_phase ? hreadyout : 1'b1;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                          output logic [31:0] data);
    @(negedge hclk);
    while (!hready) @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    while (!hready) @(negedge hclk);
    data = hrdata;
    @(posedge hclk);
  endtask

  // unknown control outputs after reset
  bit released;
  int unknown;
  int checks;
  int beats;

  realtime last_unknown;
  int      unknown_valid;

  task automatic expect_known(input string name, input logic [63:0] value, input logic valid = 1'b0);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_valid += (valid === 1'b1);
      last_unknown = $realtime;
      if (unknown <= 20) begin
        $error("%s is unknown at %0t: %b", name, $realtime, value);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      for (int h = 0; h < 2; h++) begin
        expect_known($sformatf("out%0d_valid", h), out_valid[h]);
        expect_known($sformatf("out%0d_sop", h), out_sop[h], out_valid[h]);
        expect_known($sformatf("out%0d_eop", h), out_eop[h], out_valid[h]);
        expect_known($sformatf("out%0d_mty", h), out_mty[h], out_valid[h]);
        expect_known($sformatf("out%0d_port", h), out_port[h], out_valid[h]);
        expect_known($sformatf("out%0d_err", h), out_err[h], out_valid[h]);
        beats += (out_valid[h] === 1'b1);
      end
      expect_known("scan_out[39:0]", scan_out);
    end
  end

  always @(posedge hclk) begin
    if (released) begin
      expect_known("hreadyout", hreadyout);
      expect_known("hresp", hresp);
    end
  end

  initial begin
    logic [47:0] writes [16];
    logic [31:0] lane_status;
    logic [31:0] port_status;
    logic [31:0] ignored;
    writes = '{default: 'x};
    release_delay = 0.001 * $urandom_range(0, 3999);
    #(100.0 + release_delay);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    released   = 1'b1;
    $readmemh({case_dir, "/regs.hex"}, writes);
    foreach (writes[k]) begin
      if (!$isunknown(writes[k])) begin
        transfer(1'b1, writes[k][43:32], writes[k][31:0], ignored);
      end
    end
    #200.0;
    playing = 1'b1;
    #(1.21 * length + 1000.0);
    transfer(1'b0, 12'h014, '0, lane_status);
    transfer(1'b0, 12'h018, '0, port_status);
    $display("fourstate impost_igr: lane clock phases %p ns, reset released at %0.3f ns", lane_phase, 100.0 + release_delay);
    $display("fourstate impost_igr: LANE_STATUS %h, PORT_STATUS %h", lane_status, port_status);
    $display("fourstate impost_igr: %0d checks, %0d unknown (%0d with valid high, last at %0t), %0d beats out",
             checks, unknown, unknown_valid, last_unknown, beats);
    if (beats == 0) begin
      $error("no beat left the streams, so the datapath was never exercised");
    end
    if (unknown == 0 && beats > 0) begin
      $display("FOURSTATE PASS impost_igr");
    end
    $finish;
  end

endmodule
