module fourstate_lane_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int DEPTH = 8192;

  logic         lane_clk = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic [131:0] lane_data = '0;
  logic         lane_valid = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [137:0] lane_word;
  logic         stat_block_lock;
  logic         stat_am_lock;
  logic [4:0][31:0] counters;
  logic [3:0]   scan_out;
  logic         scan_clk = 1'b0;

  igr_lane dut (
    .lane_clk            (lane_clk),
    .lane_rst_n          (lane_rst_n),
    .lane_data           (lane_data),
    .lane_valid          (lane_valid),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word),
    .stat_block_lock     (stat_block_lock),
    .stat_am_lock        (stat_am_lock),
    .cnt_hdr0_gray       (counters[0]),
    .cnt_hdr1_gray       (counters[1]),
    .cnt_bip_gray        (counters[2]),
    .cnt_block_loss_gray (counters[3]),
    .cnt_am_loss_gray    (counters[4]),
    .cfg_valid           (1'b1),
    .cfg_lane_enable     (1'b1),
    .cfg_am_spacing      (16'd256),
    .scan_clk            (scan_clk),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (4'b0),
    .scan_out            (scan_out)
  );

  // the lane clock starts at a phase drawn from the seed
  real lane_phase;
  real release_delay;

  initial begin
    lane_phase = 0.001 * $urandom_range(0, 1204);
    #(lane_phase);
    forever #(1.2045 / 2.0) lane_clk = ~lane_clk;
  end

  always #0.5 core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  // lane 0 of the test case, with the marker spacing of its register writes
  string       case_dir;
  int          length;
  logic [135:0] lines [DEPTH];
  bit          playing;
  int          index;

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
    $readmemh({case_dir, "/lane0.hex"}, lines);
    if ($isunknown(lines[length - 1])) begin
      $fatal(1, "lane file is shorter than %0d lines", length);
    end
  end

  always @(negedge lane_clk) begin
    if (playing && index < length) begin
      lane_valid <= lines[index][132];
      lane_data  <= lines[index][131:0];
      index <= index + 1;
    end else begin
      lane_valid <= 1'b0;
    end
  end

  // unknown control outputs after reset
  bit      released;
  bit      locked;
  int      unknown;
  int      checks;
  int      words;
  int      unknown_valid;
  realtime last_unknown;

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
      expect_known("lane_word[137:132]", lane_word[137:132], lane_word[132]);
      expect_known("stat_block_lock", stat_block_lock);
      expect_known("stat_am_lock", stat_am_lock);
      expect_known("scan_out", scan_out);
      locked |= stat_am_lock === 1'b1;
      words += lane_word[132] === 1'b1;
    end
  end

  always @(posedge lane_clk) begin
    if (released) begin
      for (int k = 0; k < 5; k++) begin
        expect_known($sformatf("counter %0d", k), counters[k]);
      end
    end
  end

  initial begin
    release_delay = 0.001 * $urandom_range(0, 999);
    #(50.0 + release_delay);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    released   = 1'b1;
    #100.0;
    playing = 1'b1;
    #(1.21 * length + 200.0);
    $display("fourstate igr_lane: lane clock phase %0.3f ns, reset released at %0.3f ns", lane_phase, 50.0 + release_delay);
    $display("fourstate igr_lane: %0d checks, %0d unknown (%0d with valid high, last at %0t), %0d words, AM lock %s",
             checks, unknown, unknown_valid, last_unknown, words, locked ? "reached" : "never reached");
    if (!locked) begin
      $error("the lane never reached AM lock, so its word path was never exercised");
    end
    if (unknown == 0 && locked) begin
      $display("FOURSTATE PASS igr_lane");
    end
    $finish;
  end

endmodule
