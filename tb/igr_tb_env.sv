`define IGR_TB_LANE(index, call) \
  case (index) \
    0: g_lane[0].u_driver.call; \
    1: g_lane[1].u_driver.call; \
    2: g_lane[2].u_driver.call; \
    3: g_lane[3].u_driver.call; \
    4: g_lane[4].u_driver.call; \
    5: g_lane[5].u_driver.call; \
    6: g_lane[6].u_driver.call; \
    default: g_lane[7].u_driver.call; \
  endcase

`define IGR_TB_LANE_GET(index, result, member) \
  case (index) \
    0: result = g_lane[0].u_driver.member; \
    1: result = g_lane[1].u_driver.member; \
    2: result = g_lane[2].u_driver.member; \
    3: result = g_lane[3].u_driver.member; \
    4: result = g_lane[4].u_driver.member; \
    5: result = g_lane[5].u_driver.member; \
    6: result = g_lane[6].u_driver.member; \
    default: result = g_lane[7].u_driver.member; \
  endcase

module igr_tb_env (
  output logic [7:0]        lane_clk,
  output logic [7:0]        lane_rst_n,
  output logic [7:0][131:0] lane_data,
  output logic [7:0]        lane_valid,

  input  logic [1:0]        out_valid,
  input  logic [1:0][511:0] out_data,
  input  logic [1:0]        out_sop,
  input  logic [1:0]        out_eop,
  input  logic [1:0][5:0]   out_mty,
  input  logic [1:0][1:0]   out_port,
  input  logic [1:0]        out_err,
  output logic [1:0]        out_ready,

  output logic              core_clk,
  output logic              core_rst_n,

  output logic              hclk,
  output logic              hresetn,
  output logic              hsel,
  output logic [11:0]       haddr,
  output logic [1:0]        htrans,
  output logic              hwrite,
  output logic [2:0]        hsize,
  output logic [2:0]        hburst,
  output logic [3:0]        hprot,
  output logic              hmastlock,
  output logic [31:0]       hwdata,
  output logic              hready,
  input  logic [31:0]       hrdata,
  input  logic              hreadyout,
  input  logic              hresp,

  output logic              scan_clk,
  output logic              test_mode,
  output logic              scan_en,
  output logic [39:0]       scan_in,
  input  logic [39:0]       scan_out
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam real LANE_PERIOD = 1.2045;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_LANE_EN     = 12'h008;
  localparam logic [11:0] REG_AM_SPACING  = 12'h00C;
  localparam logic [11:0] REG_STATUS      = 12'h010;
  localparam logic [11:0] REG_LANE_STATUS = 12'h014;
  localparam logic [11:0] REG_PORT_STATUS = 12'h018;
  localparam logic [31:0] ID_VALUE        = 32'h4947_5201;

  localparam int HDR_ERR = 0, BIP_ERR = 1, BLOCK_LOSS = 2, AM_LOSS = 3;
  localparam int PKT = 0, DROP = 1, CUT = 2, DESKEW_ERR = 3;

  string test;
  int    errors;
  real   watchdog_ns = 100000.0;
  longint core_cycles;

  // clocks
  real core_period = 1.0;

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #2.0 hclk = ~hclk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  initial begin
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // lanes
  real lane_period  [8];
  real lane_phase   [8];
  bit  lane_clock_on[8];
  bit  lane_hold    [8];
  bit  lane_zeros   [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    igr_tb_lane_driver u_driver (
      .period_ns (lane_period[i]),
      .phase_ns  (lane_phase[i]),
      .clock_on  (lane_clock_on[i]),
      .hold      (lane_hold[i]),
      .zeros     (lane_zeros[i]),
      .clk       (lane_clk[i]),
      .data      (lane_data[i]),
      .valid     (lane_valid[i])
    );
  end

  // register bus
  igr_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // streams
  logic [1:0] sb_mode;

  igr_tb_scoreboard u_sb (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .mode  (sb_mode),
    .valid (out_valid),
    .ready (out_ready),
    .sop   (out_sop),
    .eop   (out_eop),
    .err   (out_err),
    .mty   (out_mty),
    .port  (out_port),
    .data  (out_data)
  );

  function automatic void fail(string msg);
    if (errors < 30) $display("%0t ns ERROR %s", $realtime, msg);
    errors++;
  endfunction

  function automatic void note(string msg);
    $display("%0t ns %s", $realtime, msg);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ns(real t);
    #(t);
  endtask

  // register access
  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    u_ahb.write(addr, value);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    u_ahb.read(addr, value);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("%s reads %08x, expected %08x under mask %08x", name, got, value, mask));
  endtask

  function automatic logic [11:0] lane_counter(int lane, int k);
    return 12'h100 + 12'(16 * lane + 4 * k);
  endfunction

  function automatic logic [11:0] unit_counter(int unit, int k);
    return 12'h200 + 12'(16 * unit + 4 * k);
  endfunction

  task automatic read_lane_counters(int lane, output logic [31:0] value [4]);
    for (int k = 0; k < 4; k++) reg_read(lane_counter(lane, k), value[k]);
  endtask

  task automatic read_unit_counters(int unit, output logic [31:0] value [4]);
    for (int k = 0; k < 4; k++) reg_read(unit_counter(unit, k), value[k]);
  endtask

  // modes
  function automatic int ports_of(int mode);
    return mode == 0 ? 2 : mode == 1 ? 4 : 8;
  endfunction

  function automatic int unit_of(int mode, int port);
    return port * (8 / ports_of(mode));
  endfunction

  function automatic int port_of_lane(int mode, int lane);
    return lane / (8 / ports_of(mode));
  endfunction

  function automatic logic [7:0] lanes_of_port(int mode, int port);
    logic [7:0] mask;
    int width;
    width = 8 / ports_of(mode);
    mask = '0;
    for (int i = 0; i < width; i++) mask[port * width + i] = 1'b1;
    return mask;
  endfunction

  function automatic logic [7:0] all_ports(int mode);
    return 8'((1 << ports_of(mode)) - 1);
  endfunction

  // wait for the running configuration to reach the core
  task automatic wait_active(int mode, bit active, real timeout_ns);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0] && status[1] == active && (!active || int'(status[5:4]) == mode)) break;
      if ($realtime > limit) begin
        fail($sformatf("STATUS %08x, mode %0d %s not reached", status, mode, active ? "open" : "closed"));
        break;
      end
    end
  endtask

  // case files
  string case_name;
  string case_dir;
  int    case_mode;
  int    case_lines;
  logic [31:0] case_spacing;
  logic [11:0] case_reg_addr [$];
  logic [31:0] case_reg_data [$];

  function automatic int mode_of_case(string name);
    int n;
    n = name.len();
    if (n > 6 && name.substr(n - 5, n - 1) == "2x400") return 0;
    if (n > 6 && name.substr(n - 5, n - 1) == "4x200") return 1;
    return 2;
  endfunction

  task automatic read_case(string name);
    int fd;
    int code;
    logic [47:0] entry;
    string line;
    case_name = name;
    case_dir = {"tests/cases/", name};
    case_mode = mode_of_case(name);
    case_lines = 0;
    case_spacing = 32'h4000;
    case_reg_addr.delete();
    case_reg_data.delete();
    fd = $fopen({case_dir, "/length.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("%s/length.hex missing", case_dir));
      return;
    end
    code = $fscanf(fd, "%h", case_lines);
    $fclose(fd);
    if (code != 1 || case_lines <= 0 || case_lines > 32768) fail($sformatf("%s/length.hex unreadable", case_dir));
    fd = $fopen({case_dir, "/regs.hex"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (line.len() < 12) continue;
        if ($sscanf(line, "%h", entry) != 1) begin
          fail($sformatf("%s/regs.hex: unreadable line %s", case_dir, line));
          continue;
        end
        case_reg_addr.push_back(entry[43:32]);
        case_reg_data.push_back(entry[31:0]);
        if (entry[43:32] == REG_AM_SPACING) case_spacing = entry[31:0];
        if (entry[43:32] == REG_CTRL && int'(entry[5:4]) != case_mode)
          fail($sformatf("%s: regs.hex sets mode %0d", case_dir, entry[5:4]));
      end
      $fclose(fd);
    end
  endtask

  task automatic configure(real timeout_ns);
    bit ctrl_written;
    ctrl_written = 1'b0;
    foreach (case_reg_addr[k]) begin
      reg_write(case_reg_addr[k], case_reg_data[k]);
      if (case_reg_addr[k] == REG_CTRL) ctrl_written = 1'b1;
    end
    if (!ctrl_written) reg_write(REG_CTRL, 32'(case_mode << 4) | 32'h1);
    wait_active(case_mode, 1'b1, timeout_ns);
    sb_mode = 2'(case_mode);
  endtask

  // lane src[i] of the case drives physical lane i
  task automatic load_lanes(int src [8]);
    for (int i = 0; i < 8; i++) begin
      int found;
      string path;
      path = $sformatf("%s/lane%0d.hex", case_dir, src[i]);
      `IGR_TB_LANE(i, load(path, case_lines))
      `IGR_TB_LANE_GET(i, found, find_markers())
      if (found < 2) fail($sformatf("%s: %0d markers found", path, found));
    end
    if (u_sb.load({case_dir, "/expect.hex"}) == 0) fail({case_dir, "/expect.hex holds no beat"});
  endtask

  function automatic int first_marker_line(int lane);
    int pos;
    int line;
    `IGR_TB_LANE_GET(lane, pos, marker_pos[0])
    `IGR_TB_LANE_GET(lane, line, line_of(pos))
    return line;
  endfunction

  function automatic int marker_line(int lane, int k);
    int pos;
    int line;
    `IGR_TB_LANE_GET(lane, pos, marker_pos[k])
    `IGR_TB_LANE_GET(lane, line, line_of(pos))
    return line;
  endfunction

  // start every lane so that its first marker arrives arrive[i] ns after a common time
  real play_base;

  task automatic play(real arrive [8]);
    real start [8];
    real earliest;
    earliest = 1.0e9;
    for (int i = 0; i < 8; i++) begin
      start[i] = arrive[i] - real'(first_marker_line(i)) * lane_period[i];
      if (start[i] < earliest) earliest = start[i];
    end
    play_base = $realtime + 20.0 - earliest;
    for (int i = 0; i < 8; i++) begin
      `IGR_TB_LANE(i, start(play_base + start[i]))
    end
  endtask

  function automatic real marker_time(int lane, int k);
    real start;
    `IGR_TB_LANE_GET(lane, start, play_at)
    return start + real'(marker_line(lane, k)) * lane_period[lane];
  endfunction

  function automatic real line_time(int lane, int line);
    real start;
    `IGR_TB_LANE_GET(lane, start, play_at)
    return start + real'(line) * lane_period[lane];
  endfunction

  function automatic bit lanes_done();
    bit all;
    all = 1'b1;
    for (int i = 0; i < 8; i++) begin
      bit d;
      `IGR_TB_LANE_GET(i, d, done)
      all &= d;
    end
    return all;
  endfunction

  task automatic wait_lanes_done();
    while (!lanes_done()) cycles(64);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // resets
  task automatic reset_all();
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = '0;
    out_ready  = 2'b11;
    #30.3;
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    cycles(20);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
  endtask

  // figures and the verdict
  task automatic finish_run();
    int total;
    cycles(10);
    $display("FIGURE cycles %0d", core_cycles);
    total = errors + u_sb.errors + u_ahb.errors;
    $display("%s: %0d errors (bench %0d, scoreboard %0d, bus %0d), %0d core cycles",
             test, total, errors, u_sb.errors, u_ahb.errors, core_cycles);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("%0t ns ERROR watchdog: %s did not finish", $realtime, test);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // default lane set-up: nominal clocks, own files, random phases
  int  identity [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
  real aligned  [8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  initial begin
    for (int i = 0; i < 8; i++) begin
      lane_period[i]   = LANE_PERIOD;
      lane_phase[i]    = 0.137 * real'(i + 1);
      lane_clock_on[i] = 1'b1;
      lane_hold[i]     = 1'b0;
      lane_zeros[i]    = 1'b0;
    end
    sb_mode    = 2'd0;
    out_ready  = 2'b11;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = '0;
  end

  // case start: configuration, lane files and playback
  task automatic start_case(string name, int src [8], real arrive [8]);
    read_case(name);
    configure(3000.0);
    load_lanes(src);
    play(arrive);
  endtask

  // port counters read in the tail idles
  logic [31:0] tail_count [8][4];
  logic [7:0]  tail_aligned;
  int          tail_exact [8];
  int          tail_with_err [8];

  // time until the first lane plays its last line
  function automatic real time_left();
    real least;
    least = 1.0e9;
    for (int i = 0; i < 8; i++) begin
      int index;
      int length;
      bit playing;
      bit done;
      real start;
      real t;
      `IGR_TB_LANE_GET(i, index, index)
      `IGR_TB_LANE_GET(i, length, length)
      `IGR_TB_LANE_GET(i, playing, playing)
      `IGR_TB_LANE_GET(i, done, done)
      `IGR_TB_LANE_GET(i, start, play_at)
      if (done) t = 0.0;
      else if (playing) t = real'(length - index) * lane_period[i];
      else if (start >= 0.0) t = start - $realtime + real'(length) * lane_period[i];
      else t = 1.0e9;
      if (t < least) least = t;
    end
    return least;
  endfunction

  function automatic bit any_lane_done();
    for (int i = 0; i < 8; i++) begin
      bit d;
      `IGR_TB_LANE_GET(i, d, done)
      if (d) return 1'b1;
    end
    return 1'b0;
  endfunction

  // two hclk cycles a read, and the counter synchronizers
  function automatic real reading_ns(int reads);
    return 8.0 * real'(reads) + 24.0;
  endfunction

  task automatic read_tail(int mode);
    logic [11:0] addr [$];
    logic [31:0] value [$];
    real start;
    real drained_at;

    // alignment and deskew faults first, early enough to leave the packet counters time before the lanes stop
    addr.push_back(REG_PORT_STATUS);
    for (int p = 0; p < ports_of(mode); p++) addr.push_back(unit_counter(unit_of(mode, p), DESKEW_ERR));
    while (!u_sb.drained(ports_of(mode)) && time_left() > reading_ns(addr.size()) + reading_ns(3 * ports_of(mode)))
      cycles(4);
    start = $realtime;
    u_ahb.read_list(addr, value);
    if (any_lane_done())
      fail($sformatf("%s: DESKEW_ERR read from %.1f to %.1f ns, after a lane stopped", case_name, start, $realtime));
    tail_aligned = value[0][7:0];
    for (int g = 0; g < 8; g++)
      for (int k = 0; k < 4; k++) tail_count[g][k] = 'x;
    for (int p = 0; p < ports_of(mode); p++) tail_count[unit_of(mode, p)][DESKEW_ERR] = value[1 + p];
    note($sformatf("%s: DESKEW_ERR read from %.1f to %.1f ns, %.1f ns before the first lane stops", case_name,
                   start, $realtime, time_left()));

    // packet counters once the last packets are out. A packet is counted before its last beat leaves, so
    // 8 ns covers the counter synchronizers.
    while (!u_sb.drained(ports_of(mode)) && !any_lane_done()) cycles(4);
    drained_at = u_sb.drained(ports_of(mode)) ? $realtime : -1.0;
    #8.0;
    addr.delete();
    for (int p = 0; p < ports_of(mode); p++)
      for (int k = PKT; k <= CUT; k++) addr.push_back(unit_counter(unit_of(mode, p), k));
    for (int p = 0; p < 8; p++) begin
      tail_exact[p] = u_sb.exact[p];
      tail_with_err[p] = u_sb.with_err[p];
    end
    start = $realtime;
    u_ahb.read_list(addr, value);
    for (int p = 0; p < ports_of(mode); p++)
      for (int k = PKT; k <= CUT; k++) tail_count[unit_of(mode, p)][k] = value[3 * p + k];
    note($sformatf("%s: traffic drained by %.1f ns, PKT, DROP and CUT read from %.1f to %.1f ns, %.1f ns before the first lane stops",
                   case_name, drained_at, start, $realtime, time_left()));
  endtask

  // once every lane has stopped, one lane fault on each port and no packet left open
  task automatic check_lane_stop(int mode);
    logic [11:0] addr [$];
    logic [31:0] value [$];
    addr.push_back(REG_PORT_STATUS);
    for (int p = 0; p < ports_of(mode); p++)
      for (int k = 0; k < 4; k++) addr.push_back(unit_counter(unit_of(mode, p), k));
    u_ahb.read_list(addr, value);
    for (int p = 0; p < ports_of(mode); p++) begin
      int g;
      logic [31:0] count [4];
      g = unit_of(mode, p);
      for (int k = 0; k < 4; k++) count[k] = value[1 + 4 * p + k];
      if (!tail_aligned[g]) fail($sformatf("unit %0d not aligned before the lanes stopped", g));
      if (value[0][g]) fail($sformatf("unit %0d still aligned after the lanes stopped", g));
      if (count[DESKEW_ERR] - tail_count[g][DESKEW_ERR] != 1)
        fail($sformatf("unit %0d DESKEW_ERR rose by %0d when the lanes stopped, expected 1", g,
                       count[DESKEW_ERR] - tail_count[g][DESKEW_ERR]));
      // a packet still open at the stop must reach the stream with err and count as cut
      if (count[PKT] - tail_count[g][PKT] != 32'(u_sb.exact[p] - tail_exact[p]) ||
          count[DROP] != tail_count[g][DROP] ||
          count[CUT] - tail_count[g][CUT] != 32'(u_sb.with_err[p] - tail_with_err[p]))
        fail($sformatf("unit %0d PKT %0d DROP %0d CUT %0d after the lanes stopped, %0d exact and %0d with err delivered since",
                       g, count[PKT] - tail_count[g][PKT], count[DROP] - tail_count[g][DROP],
                       count[CUT] - tail_count[g][CUT], u_sb.exact[p] - tail_exact[p], u_sb.with_err[p] - tail_with_err[p]));
    end
  endtask

  task automatic end_case(real drain_ns, bit tail_may_be_lost);
    read_tail(case_mode);
    wait_lanes_done();
    #(drain_ns);
    u_sb.finish(tail_may_be_lost);
    check_lane_stop(case_mode);
  endtask

  task automatic check_lanes_clean(logic [7:0] lanes);
    logic [31:0] value [4];
    for (int i = 0; i < 8; i++)
      if (lanes[i]) begin
        read_lane_counters(i, value);
        for (int k = 0; k < 4; k++)
          if (value[k] != 0) fail($sformatf("lane %0d counter %0d is %0d, expected 0", i, k, value[k]));
      end
  endtask

  // port-unit counters of the tail reading against what the scoreboard saw since the case was loaded
  localparam int CHECK_PKT = 1, CHECK_DROP = 2, CHECK_CUT = 4;

  task automatic check_units(int mode, logic [31:0] base [8][4], int deskew [8], int checks);
    logic [31:0] value [4];
    for (int p = 0; p < ports_of(mode); p++) begin
      int g;
      g = unit_of(mode, p);
      value = tail_count[g];
      if ((checks & CHECK_PKT) != 0 && value[PKT] - base[g][PKT] != 32'(u_sb.exact[p]))
        fail($sformatf("unit %0d PKT %0d, %0d exact packets delivered", g, value[PKT] - base[g][PKT], u_sb.exact[p]));
      // a loss before the first delivery may fall before the port aligned, where nothing counts
      if ((checks & CHECK_DROP) != 0 && (value[DROP] - base[g][DROP] < 32'(u_sb.missing_after[p]) ||
                                         value[DROP] - base[g][DROP] > 32'(u_sb.missing[p])))
        fail($sformatf("unit %0d DROP %0d, %0d packets missing, %0d of them after the first delivered",
                       g, value[DROP] - base[g][DROP], u_sb.missing[p], u_sb.missing_after[p]));
      if ((checks & CHECK_CUT) != 0 && value[CUT] - base[g][CUT] != 32'(u_sb.with_err[p]))
        fail($sformatf("unit %0d CUT %0d, %0d packets ended with err", g, value[CUT] - base[g][CUT], u_sb.with_err[p]));
      if (deskew[g] >= 0 && value[DESKEW_ERR] - base[g][DESKEW_ERR] != 32'(deskew[g]))
        fail($sformatf("unit %0d DESKEW_ERR %0d, expected %0d", g, value[DESKEW_ERR] - base[g][DESKEW_ERR], deskew[g]));
      note($sformatf("port %0d: %0d exact, %0d with err, %0d missing (%0d after the first), PKT %0d DROP %0d CUT %0d DESKEW_ERR %0d",
                     p, u_sb.exact[p], u_sb.with_err[p], u_sb.missing[p], u_sb.missing_after[p],
                     value[PKT] - base[g][PKT], value[DROP] - base[g][DROP], value[CUT] - base[g][CUT],
                     value[DESKEW_ERR] - base[g][DESKEW_ERR]));
    end
  endtask

  task automatic read_all_units(output logic [31:0] base [8][4]);
    for (int g = 0; g < 8; g++) begin
      logic [31:0] value [4];
      read_unit_counters(g, value);
      for (int k = 0; k < 4; k++) base[g][k] = value[k];
    end
  endtask

  function automatic void zero_base(output logic [31:0] base [8][4]);
    for (int g = 0; g < 8; g++)
      for (int k = 0; k < 4; k++) base[g][k] = '0;
  endfunction

  function automatic void no_deskew(output int deskew [8]);
    for (int g = 0; g < 8; g++) deskew[g] = 0;
  endfunction

  function automatic int markers_of(int lane);
    int n;
    `IGR_TB_LANE_GET(lane, n, marker_pos.size())
    return n;
  endfunction

  task automatic need_markers(int lane, int count);
    if (markers_of(lane) < count)
      fail($sformatf("%s: lane %0d has %0d markers, the run needs %0d", case_name, lane, markers_of(lane), count));
  endtask

  // largest spread of first-marker arrival among the lanes of each port
  task automatic report_skew(int mode);
    for (int p = 0; p < ports_of(mode); p++) begin
      real lo;
      real hi;
      lo = 1.0e9;
      hi = -1.0e9;
      for (int i = 0; i < 8; i++)
        if (lanes_of_port(mode, p)[i]) begin
          real t;
          t = marker_time(i, 0);
          if (t < lo) lo = t;
          if (t > hi) hi = t;
        end
      note($sformatf("port %0d: markers arrive %.3f ns apart", p, hi - lo));
      if (hi - lo > 32.0 + LANE_PERIOD) fail($sformatf("port %0d skew %.3f ns exceeds 32 ns", p, hi - lo));
    end
  endtask

  // delivered over offered 64-byte packets of the case just played
  task automatic line_rate(string figure, output real pct);
    int delivered;
    int offered;
    real first;
    real last;
    u_sb.count_offered();
    delivered = 0;
    offered = 0;
    first = 1.0e12;
    last = 0.0;
    for (int p = 0; p < ports_of(case_mode); p++) begin
      delivered += u_sb.small_delivered[p];
      offered += u_sb.small_offered[p];
      if (u_sb.first_index[p] >= 0 && u_sb.first_time[p] < first) first = u_sb.first_time[p];
      if (u_sb.last_time[p] > last) last = u_sb.last_time[p];
    end
    pct = offered == 0 ? 0.0 : 100.0 * real'(delivered) / real'(offered);
    note($sformatf("%s: %0d of %0d 64-byte packets delivered over %.0f core cycles", case_name, delivered, offered,
                   (last - first) / core_period));
    $display("FIGURE %s %.2f", figure, pct);
    if (pct < 99.5) fail($sformatf("%s: line rate %.2f%% below 99.5%%", case_name, pct));
    if ((last - first) / core_period < 2000.0) fail($sformatf("%s: line-rate window shorter than 2000 core cycles", case_name));
  endtask

  // 1: 64-byte packets at line rate, 2x400G, aligned
  task automatic run_workload();
    logic [31:0] base [8][4];
    int deskew [8];
    real pct;
    watchdog_ns = 60000.0;
    reset_all();
    start_case("workload_2x400", identity, aligned);
    end_case(400.0, 1'b0);
    line_rate("line_rate_pct", pct);
    zero_base(base);
    no_deskew(deskew);
    check_units(0, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    check_lanes_clean(8'hFF);
  endtask

  // 64-byte packets at line rate in every mode, then short packets of mixed lengths, no drop allowed
  task automatic run_line_rate_all();
    string names [3] = '{"workload_2x400", "small64_4x200", "small64_8x100"};
    string short_names [4] = '{"../depth2/cases/sizes_2x400", "../depth2/cases/sizes_4x200",
                               "../depth2/cases/short_2x400", "../depth2/cases/short_4x200"};
    logic [31:0] base [8][4];
    int deskew [8];
    real pct;
    watchdog_ns = 200000.0;
    reset_all();
    for (int g = 0; g < 8; g++) deskew[g] = -1;
    for (int c = 0; c < 3; c++) begin
      if (c > 0) lanes_restart();
      read_all_units(base);
      start_case(names[c], identity, aligned);
      end_case(400.0, 1'b0);
      line_rate($sformatf("line_rate_pct_%s", names[c]), pct);
      for (int p = 0; p < ports_of(case_mode); p++)
        if (u_sb.missing[p] != 0) fail($sformatf("%s port %0d: %0d packets missing", names[c], p, u_sb.missing[p]));
      check_units(case_mode, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
      for (int p = 0; p < ports_of(case_mode); p++) begin
        logic [31:0] value [4];
        value = tail_count[unit_of(case_mode, p)];
        if (value[DROP] != base[unit_of(case_mode, p)][DROP])
          fail($sformatf("%s unit %0d dropped %0d packets", names[c], unit_of(case_mode, p),
                         value[DROP] - base[unit_of(case_mode, p)][DROP]));
      end
    end

    // one- to three-word packets at line rate, then the same with runs of 80 bytes, 64 bytes and any
    play_short_cases(short_names);
    run_line_rate_mixed();
  endtask

  // 2x400G mixes and repeated runs, aligned and then with the far end 100 ppm fast and skewed lanes
  real skewed_30 [8] = '{0.0, 30.0, 11.0, 23.0, 30.0, 0.0, 17.0, 6.0};

  // lateness by port and logical lane, put on the physical lanes by marker number because the case's
  // lane files are shuffled within each port
  real quartet_late [8] = '{5.9, 13.5, 7.0, 0.0, 5.9, 13.5, 7.0, 0.0};

  task automatic run_line_rate_mixed();
    string mixed_names [3] = '{"../depth2/cases/mixed_2x400", "../depth2/cases/spaced_2x400",
                               "../depth2/cases/doubt_2x400"};
    string quartet_names [1] = '{"../depth2/cases/quartet_2x400"};
    // keep this order: the one drop of the skewed spaced_2x400 needs the lane phases that the plays
    // before it leave
    play_short_cases(mixed_names);
    far_end_fast(1'b1);
    play_short_cases(mixed_names, skewed_30);
    far_end_fast(1'b0);

    play_short_cases(quartet_names);
    far_end_fast(1'b1);
    play_short_cases(quartet_names, skewed_30);
    play_short_cases(quartet_names, quartet_late, 1'b1);
    far_end_fast(1'b0);
  endtask

  // the aligned plays alone, for the latency test
  task automatic run_line_rate_aligned();
    string names [4] = '{"../depth2/cases/mixed_2x400", "../depth2/cases/spaced_2x400",
                         "../depth2/cases/doubt_2x400", "../depth2/cases/quartet_2x400"};
    watchdog_ns = 200000.0;
    reset_all();
    play_short_cases(names);
  endtask

  // runs of rows that finish more words than may wait, where the tracking unit holds a row, aligned
  // and skewed; played after skew_2x400, whose lane clocks it sets back
  task automatic run_quartet();
    string names [1] = '{"../depth2/cases/quartet_2x400"};
    watchdog_ns += 20000.0;
    far_end_fast(1'b0);
    play_short_cases(names);
    far_end_fast(1'b1);
    play_short_cases(names, quartet_late, 1'b1);
    far_end_fast(1'b0);
  endtask

  task automatic far_end_fast(bit fast);
    for (int i = 0; i < 8; i++) lane_period[i] = LANE_PERIOD * (fast ? 1.0 - 100.0e-6 : 1.0);
  endtask

  // arrival of each physical lane, taken from a table by port and logical lane
  function automatic void logical_arrival(real late [8], output real arrive [8]);
    int width;
    width = 8 / ports_of(case_mode);
    for (int i = 0; i < 8; i++) begin
      int n;
      `IGR_TB_LANE_GET(i, n, marker_num[0])
      if (n >= 0 && n < width) begin
        arrive[i] = late[i / width * width + n];
      end else begin
        fail($sformatf("%s: lane %0d starts with marker number %0d", case_name, i, n));
        arrive[i] = 0.0;
      end
    end
  endfunction

  task automatic play_short_cases(string short_names [], real arrive [8] = aligned, bit logical = 1'b0);
    logic [31:0] base [8][4];
    int deskew [8];
    no_deskew(deskew);
    foreach (short_names[c]) begin
      lanes_restart();
      read_all_units(base);
      if (logical) begin
        real placed [8];
        read_case(short_names[c]);
        configure(3000.0);
        load_lanes(identity);
        logical_arrival(arrive, placed);
        play(placed);
      end else begin
        start_case(short_names[c], identity, arrive);
      end
      end_case(400.0, 1'b0);
      for (int p = 0; p < ports_of(case_mode); p++)
        if (u_sb.missing[p] != 0) fail($sformatf("%s port %0d: %0d packets missing", case_name, p, u_sb.missing[p]));
      check_units(case_mode, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
      for (int p = 0; p < ports_of(case_mode); p++) begin
        logic [31:0] value [4];
        value = tail_count[unit_of(case_mode, p)];
        if (value[DROP] != base[unit_of(case_mode, p)][DROP])
          fail($sformatf("%s unit %0d dropped %0d packets", case_name, unit_of(case_mode, p),
                         value[DROP] - base[unit_of(case_mode, p)][DROP]));
      end
    end
  endtask

  // 2 to 4: skewed lanes, clocks off by up to 100 ppm, lanes swapped within ports
  task automatic run_skew(string name, int src [8], real arrive [8], real ppm [8]);
    logic [31:0] base [8][4];
    int deskew [8];
    watchdog_ns = 60000.0;
    for (int i = 0; i < 8; i++) lane_period[i] = LANE_PERIOD * (1.0 + ppm[i] * 1.0e-6);
    reset_all();
    start_case(name, src, arrive);
    report_skew(case_mode);
    end_case(400.0, 1'b0);
    zero_base(base);
    no_deskew(deskew);
    check_units(case_mode, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    check_lanes_clean(8'hFF);
    if (name == "mix_4x200") run_search_points();
    if (name == "mix_2x400") run_lane_slips();
    if (name != "mix_8x100") run_lagging_lanes(mode_of_case(name));
  endtask

  // A lane of an aligned port pauses for 70 to 90 ns, 4 to 23 rows before a marker row, and then plays
  // its valid lines back to back, skipping the idle lines of its file, until it is back on time. It lags
  // by 55 to 75 words and is back in line about 1.3 us later, since 5.5% of the lines are idle. The
  // port faults on the pause and on the trailing marker of that row, then at most once a marker period,
  // and aligns again on the first marker row that the buffer absorbs. The lag of a 90 ns pause falls
  // under 28 words within about 1.05 us, and that row follows within one marker period (328 ns at a
  // spacing of 512 blocks), hence the bound of 1.5 us.
  localparam real LAG_REALIGN_NS = 1500.0;

  task automatic pause_lane(int lane, real at, real pause_ns);
    int behind;
    int next;
    bit valid;
    real start;
    wait_until(at);
    lane_hold[lane] = 1'b1;
    #(pause_ns);
    lane_hold[lane] = 1'b0;
    `IGR_TB_LANE_GET(lane, start, play_at)
    `IGR_TB_LANE_GET(lane, next, index)
    behind = int'(($realtime - start) / lane_period[lane]) - next;
    note($sformatf("lane %0d paused %.1f ns from %.1f ns, %0d lines behind", lane, pause_ns, at, behind));
    while (behind > 0) begin
      @(posedge lane_clk[lane]);
      `IGR_TB_LANE_GET(lane, next, index)
      `IGR_TB_LANE_GET(lane, valid, lines[next][132])
      if (!valid) begin
        `IGR_TB_LANE(lane, index += 1)
        behind--;
      end
    end
  endtask

  // a lane number below zero pauses nothing, and every port of the mode is watched
  task automatic lag_round(int marker, int lanes [2], int rows [2], real pause [2]);
    logic [7:0] units;
    logic [7:0] paused;
    logic [7:0] ports;
    logic [7:0] port_up;
    logic [7:0] went_down;
    logic [7:0] reported;
    logic [31:0] at_pause [8];
    logic [31:0] last [8];
    logic [31:0] faults [8];
    real up_at [8];
    int exact_at_up [8];
    real pause_at [2];
    real row_at;
    real period;
    real released;
    real settled;
    int partner;
    int sample;

    units = '0;
    for (int p = 0; p < ports_of(case_mode); p++) units[unit_of(case_mode, p)] = 1'b1;
    paused = '0;
    ports = '0;
    released = 0.0;
    for (int i = 0; i < 2; i++)
      if (lanes[i] >= 0) begin
        paused[unit_of(case_mode, port_of_lane(case_mode, lanes[i]))] = 1'b1;
        ports[port_of_lane(case_mode, lanes[i])] = 1'b1;
        pause_at[i] = line_time(lanes[i], marker_line(lanes[i], marker) - rows[i]);
        if (pause_at[i] + pause[i] > released) released = pause_at[i] + pause[i];
      end
    partner = lanes[0] ^ 1;
    need_markers(partner, marker + 8);
    row_at = marker_time(partner, marker);
    period = marker_period(partner, marker);
    wait_until(row_at - 200.0);
    read_ports(units, port_up, at_pause);
    if ((port_up & units) != units) fail($sformatf("%s: PORT_STATUS %02x before the pause", case_name, port_up));
    u_sb.open_window(ports, released + LAG_REALIGN_NS);
    fork
      if (lanes[0] >= 0) pause_lane(lanes[0], pause_at[0], pause[0]);
      if (lanes[1] >= 0) pause_lane(lanes[1], pause_at[1], pause[1]);
    join_none

    // faults sampled three quarters into each marker period, where the row's trailing marker has expired
    last = at_pause;
    went_down = '0;
    reported = '0;
    for (int g = 0; g < 8; g++) up_at[g] = -1.0;
    sample = 0;
    settled = released + LAG_REALIGN_NS + period;
    while ($realtime < settled) begin
      #40.0;
      read_ports(units, port_up, faults);
      for (int g = 0; g < 8; g++) begin
        if (paused[g]) begin
          if (!port_up[g]) begin
            if (up_at[g] >= 0.0 && !reported[g]) begin
              fail($sformatf("unit %0d lost alignment again %.0f ns after the pause", g, $realtime - released));
              reported[g] = 1'b1;
            end
            went_down[g] = 1'b1;
          end else if (went_down[g] && up_at[g] < 0.0) begin
            up_at[g] = $realtime;
            exact_at_up[g] = u_sb.exact[port_of_lane(case_mode, g)];
          end
        end else if (units[g] && !reported[g] && (!port_up[g] || faults[g] != at_pause[g])) begin
          fail($sformatf("unit %0d beside the pause: ALIGNED %0d, DESKEW_ERR rose by %0d", g, port_up[g],
                         faults[g] - at_pause[g]));
          reported[g] = 1'b1;
        end
      end
      if ($realtime >= row_at + (real'(sample) + 0.75) * period) begin
        for (int g = 0; g < 8; g++)
          if (paused[g] && faults[g] - last[g] > (sample == 0 ? 2 : 1))
            fail($sformatf("unit %0d: DESKEW_ERR rose by %0d in marker period %0d of the pause", g,
                           faults[g] - last[g], sample));
        last = faults;
        sample++;
      end
      if ((paused & went_down) == paused) begin
        real latest;
        latest = 0.0;
        for (int g = 0; g < 8; g++)
          if (paused[g]) latest = up_at[g] < 0.0 ? 1.0e9 : (up_at[g] > latest ? up_at[g] : latest);
        if (latest + period < settled) settled = latest + period;
      end
    end

    for (int g = 0; g < 8; g++)
      if (paused[g]) begin
        int p;
        p = port_of_lane(case_mode, g);
        if (!went_down[g]) fail($sformatf("unit %0d stayed aligned over the pause", g));
        else if (up_at[g] < 0.0 || up_at[g] > released + LAG_REALIGN_NS)
          fail($sformatf("unit %0d not aligned within %.0f ns of the pause, DESKEW_ERR rose by %0d", g,
                         LAG_REALIGN_NS, faults[g] - at_pause[g]));
        else if (u_sb.exact[p] <= exact_at_up[g])
          fail($sformatf("unit %0d delivered no packet in the marker period after it aligned again", g));
        note($sformatf("%s unit %0d: aligned again %.0f ns after the pause, DESKEW_ERR rose by %0d over %0d marker periods",
                       case_name, g, up_at[g] < 0.0 ? -1.0 : up_at[g] - released, faults[g] - at_pause[g], sample));
      end
  endtask

  task automatic run_lagging_lanes(int mode);
    int lanes [2];
    int rows [2];
    real pause [2];
    real period;
    watchdog_ns = $realtime + 20000.0;
    for (int i = 0; i < 8; i++) lane_period[i] = LANE_PERIOD;
    lanes_restart();
    read_case(mode == 0 ? "mix_2x400" : "spaced_4x200");
    configure(3000.0);
    load_lanes(identity);
    play(aligned);
    period = marker_period(0, 1);
    u_sb.open_window(all_ports(mode), marker_time(7, 2) + period);
    wait_until(marker_time(7, 2) + 100.0);
    wait_units_aligned(mode == 0 ? 8'h11 : 8'h55, 2.0 * period, "the first lock");
    if (mode == 0) begin
      lanes = '{5, -1};
      rows = '{8, 0};
      pause = '{70.0, 0.0};
      lag_round(4, lanes, rows, pause);
      lanes = '{2, -1};
      rows = '{20, 0};
      pause = '{90.0, 0.0};
      lag_round(12, lanes, rows, pause);
    end else begin
      lanes = '{5, 0};
      rows = '{4, 23};
      pause = '{70.0, 90.0};
      lag_round(4, lanes, rows, pause);
      lanes = '{2, 7};
      rows = '{12, 18};
      pause = '{80.0, 85.0};
      lag_round(11, lanes, rows, pause);
    end
    u_sb.open_window(all_ports(mode), 1.0e9);
    lanes_restart();
    #400.0;
    u_sb.finish(1'b1);
  endtask

  // configuration writes that change nothing
  task automatic rewrite_config(int count);
    for (int k = 0; k < count; k++)
      if (k % 2 == 0) reg_write(REG_AM_SPACING, case_spacing);
      else reg_write(REG_CTRL, 32'(case_mode << 4) | 32'h1);
  endtask

  // 5: a reset of every lane alone in mid-traffic, after odd and even numbers of configuration writes,
  // then every lane disabled in turn
  task automatic run_reset_lane();
    logic [31:0] base [8][4];
    logic [31:0] status;
    int deskew [8];
    int order [9] = '{3, 1, 6, 4, 0, 7, 2, 5, 1};
    int headers [8] = '{3, 4, 5, 6, 7, 8, 9, 10};
    int bip [8];
    logic [11:0] addr [$];
    logic [31:0] reads [$];
    int faults_before;
    real first_at;
    watchdog_ns = 60000.0;
    reset_all();
    read_case("mix_8x100");
    configure(3000.0);
    load_lanes(identity);
    need_markers(3, 20);
    // invalid headers on every lane and two BIP errors on lane 3 before the resets, so that the
    // restart from zero shows. Lane 1 is reset twice, the second time with its counters at zero.
    for (int i = 0; i < 8; i++) spoil_headers(i, 2, headers[i], 14, bip[i]);
    g_lane[3].u_driver.corrupt_bip(2, 1);
    g_lane[3].u_driver.corrupt_bip(3, 6);
    bip[3] = 2;
    play(aligned);
    wait_until(marker_time(3, 2) - 20.0);
    u_sb.open_window(8'hFF, marker_time(3, 3) + 500.0);
    first_at = marker_time(3, 3) + 60.0;
    for (int r = 0; r < 9; r++) begin
      int lane;
      lane = order[r];
      if (r == 8) begin
        headers[lane] = 0;
        bip[lane] = 0;
      end
      wait_until(first_at + 200.0 * real'(r));
      addr.delete();
      for (int k = 0; k < 4; k++) addr.push_back(lane_counter(lane, k));
      addr.push_back(unit_counter(lane, DESKEW_ERR));
      u_ahb.read_list(addr, reads);
      if (reads[HDR_ERR] != 32'(headers[lane]) || reads[BIP_ERR] != 32'(bip[lane]) || reads[BLOCK_LOSS] != 0 || reads[AM_LOSS] != 0)
        fail($sformatf("lane %0d before its reset: HDR_ERR %0d BIP_ERR %0d BLOCK_LOSS %0d AM_LOSS %0d, expected %0d %0d 0 0",
                       lane, reads[HDR_ERR], reads[BIP_ERR], reads[BLOCK_LOSS], reads[AM_LOSS], headers[lane], bip[lane]));
      faults_before = int'(reads[4]);
      rewrite_config(r % 2 + 1);
      u_sb.open_window(8'(1 << lane), $realtime + 700.0);
      if (r % 2 == 0 && r < 8) begin
        lane_rst_n[lane] = 1'b0;
        #17.3;
        lane_rst_n[lane] = 1'b1;
      end else begin
        // A 0.1 ns pulse just after a lane edge that ends just before a core edge. The lane side
        // zeroes its pointer a whole lane period later, so the core side must not leave reset
        // before that zero has crossed. A pointer that happens to stand at zero hides a replay,
        // so lane 1 takes this pulse twice, at different fills.
        forever begin
          real to_core;
          @(posedge lane_clk[lane]);
          to_core = core_period * ($ceil($realtime / core_period - 0.5) + 0.5) - $realtime;
          if (to_core > 0.12 && to_core < 0.19) break;
        end
        #0.01;
        lane_rst_n[lane] = 1'b0;
        #0.1;
        lane_rst_n[lane] = 1'b1;
      end
      reg_read(REG_LANE_STATUS, status);
      #80.0;
      addr.delete();
      addr.push_back(REG_LANE_STATUS);
      for (int k = 0; k < 4; k++) addr.push_back(lane_counter(lane, k));
      addr.push_back(unit_counter(lane, DESKEW_ERR));
      if (r % 4 == 0) begin
        addr.push_back(REG_CTRL);
        addr.push_back(REG_AM_SPACING);
      end
      u_ahb.read_list(addr, reads);
      if (reads[0][8 + lane]) fail($sformatf("lane %0d AM lock still set after its reset", lane));
      for (int k = 0; k < 4; k++)
        if (reads[1 + k] != 0) fail($sformatf("lane %0d counter %0d is %0d after its reset", lane, k, reads[1 + k]));
      if (int'(reads[5]) - faults_before != 1)
        fail($sformatf("unit %0d: %0d deskew faults on the reset of lane %0d, expected 1", lane, int'(reads[5]) - faults_before, lane));
      if (r % 4 == 0 && (reads[6][5:0] != 6'(case_mode << 4 | 1) || reads[7][15:0] != case_spacing[15:0]))
        fail($sformatf("CTRL %08x AM_SPACING %08x after the reset of lane %0d", reads[6], reads[7], lane));
    end
    end_case(400.0, 1'b0);
    zero_base(base);
    for (int g = 0; g < 8; g++) deskew[g] = -1;
    check_units(2, base, deskew, CHECK_PKT);
    check_lanes_clean(8'hFF);
    expect_reg(REG_LANE_STATUS, 32'hFFFF, 32'hFFFF, "LANE_STATUS");
    check_lane_enables();
  endtask

  // fresh playback of the case's own lane files, with nothing for the scoreboard
  task automatic replay_lanes();
    for (int i = 0; i < 8; i++) begin
      int found;
      `IGR_TB_LANE(i, load($sformatf("%s/lane%0d.hex", case_dir, i), case_lines))
      `IGR_TB_LANE_GET(i, found, find_markers())
      if (found < 2) fail($sformatf("%s: lane %0d has %0d markers", case_name, i, found));
    end
    play(aligned);
  endtask

  task automatic wait_locked(logic [7:0] lanes, real timeout_ns);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(REG_LANE_STATUS, status);
      if ((status[7:0] & lanes) == lanes && (status[15:8] & lanes) == lanes) break;
      if ($realtime > limit) begin
        fail($sformatf("LANE_STATUS %04x, lanes %02x not locked within %.0f ns", status[15:0], lanes, timeout_ns));
        break;
      end
    end
  endtask

  // even lanes off, then odd lanes off, then all on again
  task automatic check_lane_enables();
    logic [7:0] enables [3] = '{8'hAA, 8'h55, 8'hFF};
    logic [7:0] running;
    logic [31:0] status;
    reg_write(REG_CTRL, 32'(case_mode << 4));
    wait_active(case_mode, 1'b0, 2000.0);
    running = 8'hFF;
    for (int k = 0; k < 3; k++) begin
      // Playback restarts with a lane reset each time, because one case is too short for three relocks.
      lanes_restart();
      replay_lanes();
      wait_locked(running, 3000.0);
      reg_write(REG_LANE_EN, 32'(enables[k]));
      wait_locked(enables[k], 3000.0);
      #1000.0;
      reg_read(REG_LANE_STATUS, status);
      if (status[15:0] != {enables[k], enables[k]})
        fail($sformatf("LANE_STATUS %04x with LANE_EN %02x, after LANE_EN %02x", status[15:0], enables[k], running));
      else note($sformatf("LANE_STATUS %04x with LANE_EN %02x", status[15:0], enables[k]));
      running = enables[k];
    end
  endtask

  // 6: a core reset in mid-traffic, after one and after two configuration writes
  task automatic run_reset_core();
    logic [31:0] base [8][4];
    logic [31:0] status;
    int deskew [8];
    int at [2];
    int delivered_at_reset [8];
    watchdog_ns = 60000.0;
    reset_all();
    read_case("mix_4x200");
    configure(3000.0);
    load_lanes(identity);
    need_markers(0, 12);
    at[0] = markers_of(0) / 3;
    at[1] = 2 * markers_of(0) / 3;
    play(aligned);
    for (int r = 0; r < 2; r++) begin
      wait_until(marker_time(0, at[r]) + 70.0);
      rewrite_config(r + 1);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      #0.1;
      u_sb.abandon();
      u_sb.open_window(all_ports(case_mode), $realtime + 700.0);
      #21.7;
      core_rst_n = 1'b1;
      reg_read(REG_STATUS, status);
      for (int p = 0; p < 8; p++) delivered_at_reset[p] = u_sb.exact[p];
      #60.0;
      expect_reg(REG_LANE_STATUS, 32'hFFFF, 32'hFFFF, "LANE_STATUS after core reset");
      expect_reg(REG_CTRL, 32'h33, 32'(case_mode << 4) | 32'h1, "CTRL after core reset");
      wait_active(case_mode, 1'b1, 2000.0);
    end
    end_case(400.0, 1'b0);
    zero_base(base);
    for (int p = 0; p < 4; p++) begin
      logic [31:0] value [4];
      int g;
      g = unit_of(1, p);
      value = tail_count[g];
      if (value[PKT] != 32'(u_sb.exact[p] - delivered_at_reset[p]))
        fail($sformatf("unit %0d PKT %0d after the core reset, %0d packets delivered since", g, value[PKT], u_sb.exact[p] - delivered_at_reset[p]));
      if (value[DESKEW_ERR] != 0) fail($sformatf("unit %0d DESKEW_ERR %0d", g, value[DESKEW_ERR]));
      if (value[CUT] != 0) fail($sformatf("unit %0d CUT %0d", g, value[CUT]));
    end
    check_lanes_clean(8'hFF);
    check_cut_transfers();
    run_reset_stopped();
  endtask

  // core reset pulse timed from the edge that ends a write's data phase
  task automatic write_then_core_reset(logic [11:0] addr, logic [31:0] value, real after_ns, real width_ns);
    reg_write(addr, value);
    #(after_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fresh_lanes(logic [7:0] lanes);
    lanes_restart();
    replay_lanes();
    wait_locked(lanes, 3000.0);
  endtask

  // Core resets 9 to 11 ns after AM_SPACING and LANE_EN writes, while the partitions carry the new
  // word into their lane clocks. The AM_SPACING write and the last LANE_EN write find a lane clock
  // stopped, which holds that lane's transfer open across the reset. The datapath is closed.
  task automatic check_cut_transfers();
    logic [7:0] running;
    logic [7:0] enables;
    logic [31:0] status;
    reg_write(REG_CTRL, 32'(case_mode << 4));
    wait_active(case_mode, 1'b0, 2000.0);
    fresh_lanes(8'hFF);

    // a lane left at 224 blocks loses AM lock within 900 blocks and never finds it again
    reg_write(REG_AM_SPACING, 32'h00E0);
    #100.0;
    lane_clock_on[7] = 1'b0;
    write_then_core_reset(REG_AM_SPACING, case_spacing, 10.1, 4.5);
    #60.0;
    lane_clock_on[7] = 1'b1;
    #700.0;
    wait_locked(8'hFF, 1500.0);
    expect_reg(REG_AM_SPACING, 32'hFFFF, case_spacing, "AM_SPACING after the core reset");

    // disabled lanes must clear at once, and enabled ones relock before the next write
    running = 8'hFF;
    for (int k = 0; k < 5; k++) begin
      bit stopped;
      real after;
      stopped = k == 4;
      after = 9.0 + 0.5 * real'(k);
      enables = k % 2 == 0 ? 8'h0F : 8'hF0;
      if (time_left() < 1000.0) fresh_lanes(running);
      wait_locked(running, 2000.0);
      if (stopped) lane_clock_on[5] = 1'b0;
      write_then_core_reset(REG_LANE_EN, 32'(enables), after, 2.0 + 1.2 * real'(k));
      #60.0;
      if (stopped) lane_clock_on[5] = 1'b1;
      #100.0;
      reg_read(REG_LANE_STATUS, status);
      if ((status[7:0] & ~enables) != 0 || (status[15:8] & ~enables) != 0 ||
          (status[7:0] & running & enables) != (running & enables) || (status[15:8] & running & enables) != (running & enables))
        fail($sformatf("LANE_STATUS %04x after LANE_EN %02x and a core reset %.2f ns after the write%s", status[15:0],
                       enables, after, stopped ? ", lane 5 clock stopped" : ""));
      running = enables;
    end
    wait_locked(running, 2000.0);

    // every lane enabled again for the run that follows
    reg_write(REG_LANE_EN, 32'h00FF);
  endtask

  // 7: hresetn alone, with a transfer in the first cycle after it
  task automatic run_reset_hclk();
    logic [31:0] base [8][4];
    logic [31:0] value;
    logic [31:0] pkt_before;
    logic [31:0] unused;
    int deskew [8];
    int at [2];
    watchdog_ns = 60000.0;
    reset_all();
    read_case("mix_4x200");
    configure(3000.0);
    load_lanes(identity);
    need_markers(0, 12);
    at[0] = markers_of(0) / 3;
    at[1] = 2 * markers_of(0) / 3;
    play(aligned);

    // even count, then a write in the first cycle: the update carries the defaults and closes the datapath
    wait_until(marker_time(0, at[0]) + 70.0);
    rewrite_config(2);
    u_sb.open_window(all_ports(case_mode), 1.0e9);
    fork
      begin
        #1.3;
        hresetn = 1'b0;
        #9.1;
        hresetn = 1'b1;
      end
      u_ahb.first_after_reset(1'b1, REG_AM_SPACING, case_spacing, unused);
    join
    expect_reg(REG_AM_SPACING, 32'hFFFF, case_spacing, "AM_SPACING written in the first cycle");
    expect_reg(REG_CTRL, 32'h33, 32'h0, "CTRL after hresetn");
    wait_active(case_mode, 1'b0, 2000.0);
    reg_write(REG_CTRL, 32'(case_mode << 4) | 32'h1);
    wait_active(case_mode, 1'b1, 2000.0);
    u_sb.open_window(all_ports(case_mode), $realtime + 500.0);

    // odd count, then a read in the first cycle: traffic runs on untouched
    wait_until(marker_time(0, at[1]) + 70.0);
    for (int p = 0; p < 4; p++)
      if (u_sb.tolerant[p]) fail($sformatf("port %0d: no exact packet since the datapath reopened", p));
    reg_read(unit_counter(0, PKT), pkt_before);
    rewrite_config(1);
    fork
      begin
        #0.7;
        hresetn = 1'b0;
        #13.9;
        hresetn = 1'b1;
      end
      begin
        u_ahb.first_after_reset(1'b0, REG_ID, '0, value);
        if (value != ID_VALUE) fail($sformatf("ID read in the first cycle after hresetn gives %08x", value));
      end
    join
    expect_reg(REG_CTRL, 32'h33, 32'h0, "CTRL after hresetn");
    expect_reg(REG_LANE_EN, 32'hFF, 32'hFF, "LANE_EN after hresetn");
    expect_reg(REG_AM_SPACING, 32'hFFFF, 32'h4000, "AM_SPACING after hresetn");
    expect_reg(REG_STATUS, 32'h32, 32'(case_mode << 4) | 32'h2, "STATUS after hresetn");
    reg_read(unit_counter(0, PKT), value);
    if (value < pkt_before) fail($sformatf("PKT went from %0d to %0d over hresetn", pkt_before, value));
    end_case(400.0, 1'b0);
    check_lanes_clean(8'hFF);
    for (int p = 0; p < 4; p++) begin
      logic [31:0] count [4];
      count = tail_count[unit_of(1, p)];
      if (count[DESKEW_ERR] != 0) fail($sformatf("unit %0d DESKEW_ERR %0d", unit_of(1, p), count[DESKEW_ERR]));
    end
  endtask

  // 8: out_ready held low over long packets, then released
  task automatic run_ready_low();
    logic [31:0] base [8][4];
    int deskew [8];
    int drops;
    int cuts;
    real release_at;
    watchdog_ns = 80000.0;
    reset_all();
    start_case("long_2x400", identity, aligned);
    need_markers(0, 10);
    // ready falls at the start of a 9,216-byte packet, so that the next long one is cut. The
    // banks drain at about 0.2 words a cycle once it rises, so drops can go on to the end of
    // the case: every loss must then be a counted drop and every err ending a counted cut.
    wait_until(marker_time(0, 2));
    wait_long_open(0, 140);
    // away from the clock edge, where the flops would see the new value first
    #0.3;
    out_ready = 2'b00;
    u_sb.open_window(8'h03, 1.0e9);
    #700.0;
    out_ready = 2'b11;
    end_case(600.0, 1'b1);
    zero_base(base);
    no_deskew(deskew);
    check_units(0, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    drops = 0;
    cuts = 0;
    for (int p = 0; p < 2; p++) begin
      drops += u_sb.missing_after[p];
      cuts += u_sb.with_err[p];
    end
    if (drops == 0) fail("no packet was dropped while ready was low");
    if (cuts == 0) fail("no packet was cut while ready was low");
    check_lanes_clean(8'hFF);
  endtask

  // deskew faults of one unit since a reading
  task automatic deskew_count(int unit, output int count);
    logic [31:0] value;
    reg_read(unit_counter(unit, DESKEW_ERR), value);
    count = int'(value);
  endtask

  task automatic expect_deskew(int unit, int faults_before, int delta, string what);
    int now;
    deskew_count(unit, now);
    if (now - faults_before != delta) fail($sformatf("unit %0d: %0d deskew faults on %s, expected %0d", unit, now - faults_before, what, delta));
    else note($sformatf("unit %0d: %0d deskew fault on %s", unit, delta, what));
  endtask

  // HDR_ERR of one lane read over and over; it never falls
  bit  watch_on;
  int  watch_lane;
  int  watch_reads;

  task automatic watch_hdr_err();
    logic [31:0] last;
    logic [31:0] value;
    last = '0;
    watch_reads = 0;
    while (watch_on) begin
      reg_read(lane_counter(watch_lane, HDR_ERR), value);
      watch_reads++;
      if (value < last) fail($sformatf("lane %0d HDR_ERR fell from %0d to %0d", watch_lane, last, value));
      last = value;
    end
  endtask

  // wait for a long packet to be open on the stream of port p
  task automatic wait_long_open(int p, int beats);
    forever begin
      @(posedge core_clk);
      if (u_sb.observed_len[p] >= 1 && u_sb.observed_len[p] <= 2 &&
          u_sb.next_packet[p] < u_sb.packet_count[p] &&
          u_sb.packet_beats[p][u_sb.next_packet[p]] >= beats) break;
    end
  endtask

  // wait for the open packet of port p to end, with err, within limit cycles
  task automatic expect_err_end(int p, int limit, string what);
    int errs;
    int n;
    errs = u_sb.with_err[p];
    n = 0;
    while (u_sb.with_err[p] == errs && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (u_sb.with_err[p] == errs) fail($sformatf("port %0d: open packet not ended with err within %0d cycles of %s", p, limit, what));
    else note($sformatf("port %0d: open packet ended with err %0d cycles after %s", p, n, what));
  endtask

  // Invalid headers on one lane, every spacing blocks from a marker, block0 and block1 in turn for an
  // even spacing. Each one flips BIP bit 3 or 4 of the next marker, and bip_count returns the markers
  // whose parity ends up changed.
  task automatic spoil_headers(int lane, int marker, int count, int spacing, output int bip_count);
    logic [1:0] flips [int];
    int pos;
    int found;
    bip_count = 0;
    `IGR_TB_LANE_GET(lane, pos, marker_pos[marker])
    `IGR_TB_LANE_GET(lane, found, marker_pos.size())
    for (int j = 1; j <= count; j++) begin
      int at;
      int next;
      logic b0;
      logic b1;
      at = pos + 66 * spacing * j + (j % 2 == 0 ? 66 : 0);
      next = marker + 1;
      forever begin
        int m;
        if (next >= found) break;
        `IGR_TB_LANE_GET(lane, m, marker_pos[next])
        if (m > at) break;
        next++;
      end
      `IGR_TB_LANE_GET(lane, b0, stream_bit(at))
      `IGR_TB_LANE_GET(lane, b1, stream_bit(at + 1))
      if (!flips.exists(next)) flips[next] = 2'b00;
      flips[next] ^= {b1, b0};
      `IGR_TB_LANE(lane, corrupt_header(at))
    end
    foreach (flips[m])
      if (flips[m] != 2'b00) bip_count++;
  endtask

  // four markers in a row carry another lane's number, so the lane loses AM lock
  task automatic spoil_markers(int lane, int first);
    int number;
    `IGR_TB_LANE_GET(lane, number, marker_num[first])
    for (int m = first; m < first + 4; m++) begin
      `IGR_TB_LANE(lane, renumber_marker(m, (number + 1) % 4))
    end
  endtask

  // 9: header errors, BIP errors, a duplicated marker number and stopped lanes
  task automatic run_errors();
    logic [31:0] base [8][4];
    logic [31:0] value [4];
    int deskew [8];
    int pos;
    int faults_before [8];
    real last_header;
    watchdog_ns = 80000.0;
    reset_all();
    read_case("long_2x400");
    configure(3000.0);
    load_lanes(identity);
    need_markers(1, 18);

    // port 0, lane 1: 40 single invalid headers from marker 4, block0 and block1 alternately
    pos = g_lane[1].u_driver.marker_pos[4];
    for (int j = 1; j <= 40; j++) g_lane[1].u_driver.corrupt_header(pos + 132 * 7 * j + (j % 2 == 0 ? 66 : 0));
    // port 1, lane 5: BIP errors on markers 5 to 7
    for (int m = 0; m < 3; m++) g_lane[5].u_driver.corrupt_bip(5 + m, m + 2);
    // port 1, lane 6: marker 8 carries the number of lane 7's marker
    g_lane[6].u_driver.renumber_marker(8, g_lane[7].u_driver.marker_num[8]);

    play(aligned);
    wait_until(marker_time(1, 4) - 60.0);
    deskew_count(0, faults_before[0]);
    deskew_count(4, faults_before[4]);
    last_header = line_time(1, g_lane[1].u_driver.line_of(pos + 132 * 7 * 41));
    wait_until(marker_time(1, 4) - 20.0);
    u_sb.open_window(8'h01, last_header + 500.0);
    watch_lane = 1;
    watch_on = 1'b1;
    fork
      watch_hdr_err();
    join_none
    wait_until(last_header + 100.0);
    watch_on = 1'b0;

    // port 1: the duplicated marker number
    wait_until(marker_time(6, 8) - 20.0);
    u_sb.open_window(8'h02, marker_time(6, 8) + 500.0);
    expect_deskew(0, faults_before[0], 0, "40 invalid headers");
    expect_deskew(4, faults_before[4], 0, "three BIP errors");
    wait_until(marker_time(6, 8) + 80.0);
    expect_deskew(4, faults_before[4], 1, "a duplicated marker number");
    read_lane_counters(1, value);
    if (value[HDR_ERR] != 40) fail($sformatf("lane 1 HDR_ERR %0d after 40 invalid headers", value[HDR_ERR]));
    if (value[BLOCK_LOSS] != 0 || value[AM_LOSS] != 0)
      fail($sformatf("lane 1 lost lock on 40 invalid headers: BLOCK_LOSS %0d AM_LOSS %0d", value[BLOCK_LOSS], value[AM_LOSS]));
    note($sformatf("lane 1 HDR_ERR %0d, read %0d times while counting", value[HDR_ERR], watch_reads));
    read_lane_counters(5, value);
    if (value[BIP_ERR] != 3) fail($sformatf("lane 5 BIP_ERR %0d after three BIP errors", value[BIP_ERR]));
    if (value[AM_LOSS] != 0) fail($sformatf("lane 5 AM_LOSS %0d", value[AM_LOSS]));

    // port 0 stops by lane_valid, port 1 by its clocks, each in mid-packet
    wait_until(marker_time(0, 9));
    deskew_count(0, faults_before[0]);
    deskew_count(4, faults_before[4]);
    wait_long_open(0, 40);
    u_sb.open_window(8'h01, $realtime + 700.0);
    for (int i = 0; i < 4; i++) lane_hold[i] = 1'b1;
    expect_err_end(0, 200, "lane_valid low");
    expect_deskew(0, faults_before[0], 1, "lanes stopped by lane_valid");
    #150.0;
    for (int i = 0; i < 4; i++) lane_hold[i] = 1'b0;
    wait_until(marker_time(4, 11));
    wait_long_open(1, 40);
    u_sb.open_window(8'h02, $realtime + 700.0);
    for (int i = 4; i < 8; i++) lane_clock_on[i] = 1'b0;
    expect_err_end(1, 200, "the lane clocks stopped");
    expect_deskew(4, faults_before[4], 1, "lanes stopped by their clocks");
    #150.0;
    for (int i = 4; i < 8; i++) lane_clock_on[i] = 1'b1;

    // port 0, lane 2: invalid headers in both blocks until block lock is lost
    wait_until(marker_time(2, 13) - 100.0);
    deskew_count(0, faults_before[0]);
    wait_until(marker_time(2, 13) + 30.0);
    u_sb.open_window(8'h01, $realtime + 400.0);
    watch_lane = 2;
    watch_on = 1'b1;
    fork
      watch_hdr_err();
    join_none
    lane_zeros[2] = 1'b1;
    #(LANE_PERIOD * 120.0);
    lane_zeros[2] = 1'b0;
    #100.0;
    watch_on = 1'b0;
    #100.0;
    expect_deskew(0, faults_before[0], 1, "the loss of block lock");
    read_lane_counters(2, value);
    if (value[HDR_ERR] < 64 || value[HDR_ERR] > 66)
      fail($sformatf("lane 2 HDR_ERR %0d, expected 65 invalid headers faults_before the loss", value[HDR_ERR]));
    if (value[BLOCK_LOSS] != 1) fail($sformatf("lane 2 BLOCK_LOSS %0d, expected 1", value[BLOCK_LOSS]));
    if (value[AM_LOSS] > 1) fail($sformatf("lane 2 AM_LOSS %0d", value[AM_LOSS]));
    note($sformatf("lane 2: HDR_ERR %0d, BLOCK_LOSS %0d, AM_LOSS %0d, %0d reads", value[HDR_ERR],
                   value[BLOCK_LOSS], value[AM_LOSS], watch_reads));

    end_case(500.0, 1'b0);
    zero_base(base);
    for (int g = 0; g < 8; g++) deskew[g] = -1;
    check_units(0, base, deskew, CHECK_PKT);
    check_lanes_clean(8'b1101_1001);
    expect_reg(REG_LANE_STATUS, 32'hFFFF, 32'hFFFF, "LANE_STATUS");
    run_outage();
  endtask

  // stop playback on every lane, then reset the lanes so that the next case locks afresh
  task automatic lanes_restart();
    for (int i = 0; i < 8; i++) begin
      `IGR_TB_LANE(i, stop())
    end
    #10.0;
    for (int i = 0; i < 8; i++) lane_hold[i] = 1'b0;
    lane_rst_n = '0;
    #20.0;
    lane_rst_n = '1;
  endtask

  // 10: mode changes in mid-traffic, each held off by a full bank
  task automatic run_mode_change();
    string names [3] = '{"mix_2x400", "mix_8x100", "mix_4x200"};
    logic [31:0] status;
    watchdog_ns = 80000.0;
    reset_all();
    for (int c = 0; c < 3; c++) begin
      if (c > 0) begin
        lanes_restart();
        read_case(names[c]);
        sb_mode = 2'(case_mode);
        configure(3000.0);
        load_lanes(identity);
        play(aligned);
      end else begin
        start_case(names[c], identity, aligned);
      end
      if (c < 2) begin
        int next;
        next = mode_of_case(names[c + 1]);
        need_markers(0, 10);
        wait_until(marker_time(0, 5) + 50.0);
        out_ready = 2'b00;
        reg_write(REG_CTRL, 32'(next << 4) | 32'h1);
        u_sb.open_window(all_ports(case_mode), 1.0e9);
        #100.0;
        for (int i = 0; i < 8; i++) lane_hold[i] = 1'b1;
        for (int n = 0; n < 4; n++) begin
          reg_read(REG_STATUS, status);
          if (int'(status[5:4]) != case_mode)
            fail($sformatf("mode %0d active while a bank still holds words (STATUS %08x)", status[5:4], status));
          #50.0;
        end
        out_ready = 2'b11;
        wait_active(next, 1'b1, 3000.0);
        #200.0;
        u_sb.finish(1'b1);
      end else begin
        end_case(400.0, 1'b0);
      end
    end
  endtask

  // 11: odd packet sizes, aligned, in every mode
  task automatic run_odd_sizes();
    logic [31:0] base [8][4];
    int deskew [8];
    watchdog_ns = 80000.0;
    reset_all();
    start_case("odd_2x400", identity, aligned);
    end_case(400.0, 1'b0);
    zero_base(base);
    no_deskew(deskew);
    check_units(0, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    lanes_restart();
    read_all_units(base);
    start_case("odd_8x100", identity, aligned);
    end_case(400.0, 1'b0);
    check_units(2, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    lanes_restart();
    read_all_units(base);
    start_case("odd_4x200", identity, aligned);
    end_case(400.0, 1'b0);
    check_units(1, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    run_runt_bursts();

    // an 80-byte packet ending two words in the row where a 64-byte packet starts, in a burst
    begin
      string burst_names [1] = '{"../depth2/cases/burst_2x400"};
      play_short_cases(burst_names);
    end
  endtask

  // 40 bursts a port of two runts back to back, 40 idle blocks apart, then random lengths. DROP
  // must rise by exactly 80 on every port, also for the bursts whose two runts end in one row.
  task automatic run_runt_bursts();
    string names [2] = '{"runt_2x400", "runt_4x200"};
    logic [31:0] base [8][4];
    int deskew [8];
    no_deskew(deskew);
    for (int c = 0; c < 2; c++) begin
      lanes_restart();
      read_all_units(base);
      start_case(names[c], identity, aligned);
      end_case(400.0, 1'b0);
      check_units(case_mode, base, deskew, CHECK_PKT | CHECK_CUT);
      for (int p = 0; p < ports_of(case_mode); p++) begin
        int g;
        logic [31:0] rise;
        g = unit_of(case_mode, p);
        rise = tail_count[g][DROP] - base[g][DROP];
        note($sformatf("%s unit %0d: DROP rose by %0d for 80 runts", names[c], g, rise));
        if (rise != 32'd80) fail($sformatf("%s unit %0d: DROP rose by %0d, expected 80", names[c], g, rise));
      end
    end
  endtask

  // counters of one lane against the expected four
  task automatic expect_lane(int lane, int hdr, int bip, int block_loss, int am_loss);
    logic [31:0] value [4];
    read_lane_counters(lane, value);
    if (value[HDR_ERR] != 32'(hdr) || value[BIP_ERR] != 32'(bip) || value[BLOCK_LOSS] != 32'(block_loss) ||
        value[AM_LOSS] != 32'(am_loss))
      fail($sformatf("%s lane %0d: HDR_ERR %0d BIP_ERR %0d BLOCK_LOSS %0d AM_LOSS %0d, expected %0d %0d %0d %0d",
                     case_name, lane, value[HDR_ERR], value[BIP_ERR], value[BLOCK_LOSS], value[AM_LOSS],
                     hdr, bip, block_loss, am_loss));
  endtask

  // 12: the error cases of the reference model, against its expectations and counts
  task automatic run_model_errors();
    logic [31:0] base [8][4];
    logic [31:0] value [4];
    int deskew [8];
    watchdog_ns = 80000.0;
    reset_all();
    for (int g = 0; g < 8; g++) deskew[g] = -1;

    // lanes 3 and 7 also lose AM lock, on markers 11 to 14, and relock two markers later
    read_case("err_hdr_2x400");
    configure(3000.0);
    load_lanes(identity);
    need_markers(3, 18);
    spoil_markers(3, 11);
    spoil_markers(7, 11);
    play(aligned);
    wait_until(marker_time(3, 11) - 20.0);
    u_sb.open_window(8'h03, marker_time(3, 16) + 500.0);
    wait_until(marker_time(3, 14) + 100.0);
    expect_reg(REG_LANE_STATUS, 32'h8888, 32'h0088, "LANE_STATUS after four bad markers on lanes 3 and 7");
    end_case(400.0, 1'b0);
    expect_lane(1, 126, 6, 0, 0);
    expect_lane(6, 0, 8, 0, 0);
    expect_lane(3, 0, 0, 0, 1);
    expect_lane(7, 0, 0, 0, 1);
    check_lanes_clean(8'b0011_0101);
    zero_base(base);
    check_units(0, base, deskew, CHECK_PKT);

    lanes_restart();
    read_all_units(base);
    start_case("err_map_4x200", identity, aligned);
    end_case(400.0, 1'b0);
    expect_lane(2, 0, 0, 0, 1);
    check_lanes_clean(8'b1111_1011);
    check_units(1, base, deskew, CHECK_PKT);
    value = tail_count[2];
    if (value[DESKEW_ERR] - base[2][DESKEW_ERR] == 0) fail("err_map_4x200: no deskew fault on unit 2");

    lanes_restart();
    read_all_units(base);
    start_case("err_loss_8x100", identity, aligned);
    end_case(400.0, 1'b0);
    expect_lane(5, 64, 0, 1, 1);
    check_lanes_clean(8'b1101_1111);
    check_units(2, base, deskew, CHECK_PKT);
    value = tail_count[5];
    if (value[DESKEW_ERR] - base[5][DESKEW_ERR] != 1)
      fail($sformatf("err_loss_8x100: unit 5 DESKEW_ERR rose by %0d, expected 1", value[DESKEW_ERR] - base[5][DESKEW_ERR]));

    lanes_restart();
    run_close_markers();
  endtask

  // One lane of each port trails the other by one marker interval less a core cycle, so the leading
  // lane writes its next marker in the cycle in which the port aligns. That marker must not be taken.
  // The window of lags that does this is one core cycle wide and moves with the phase of the lane
  // clocks to core_clk, which repeats every 2,409 ns. Each play therefore starts at a fixed offset
  // from a multiple of that period, and each lag sits mid-way in the window that a sweep found there.
  // The second play swaps the roles of the lanes. No window was found for port 0 in the first play,
  // so lane 0 leads there without the test.
  real close_lag [2][8] = '{'{0.0, 18.3, 19.7, 0.0, 18.6, 0.0, 0.0, 19.1},
                            '{18.1, 0.0, 0.0, 19.7, 0.0, 19.9, 17.7, 0.0}};
  real close_phase [2] = '{1.1, 0.0};

  task automatic run_close_markers();
    logic [31:0] base [8][4];
    int deskew [8];
    no_deskew(deskew);
    for (int k = 0; k < 2; k++) begin
      if (k > 0) lanes_restart();
      read_all_units(base);
      read_case("close_4x200");
      configure(3000.0);
      load_lanes(identity);
      wait_until($ceil($realtime / 2409.0) * 2409.0 + close_phase[k]);
      play(close_lag[k]);
      end_case(400.0, 1'b0);
      check_lanes_clean(8'hFF);
      check_units(1, base, deskew, CHECK_PKT | CHECK_DROP | CHECK_CUT);
    end
  endtask

  // Deskew searches that start or restart between the marker words of one row, at a marker spacing of 512
  // blocks. The lanes of each port are 25 ns apart, which the buffer absorbs, and the ports are staggered by
  // 17.5 ns, so that one opening of the datapath or one outage falls at a different point of the row on
  // each port. Times are taken from the leading marker of port 0 at the pins.
  localparam real SEARCH_LAG = 25.0;
  // a CTRL write opens the deskew 7 to 9 ns later than a marker that reaches the pins at the same time
  // reaches it, as read from the core's enable and the lane words in a skew_4x200 run
  localparam real SEARCH_OPEN_LATENCY = 8.0;

  real search_lead [4] = '{0.0, 17.5, 35.0, 52.5};
  real search_open [6] = '{32.5, 35.4, 38.3, 41.2, 44.1, 47.0};
  real search_hold [2] = '{40.0, 65.0};

  task automatic read_search(output logic [7:0] aligned_now, output int faults [4]);
    logic [11:0] addr [$];
    logic [31:0] value [$];
    addr.push_back(REG_PORT_STATUS);
    for (int p = 0; p < 4; p++) addr.push_back(unit_counter(unit_of(1, p), DESKEW_ERR));
    u_ahb.read_list(addr, value);
    aligned_now = value[0][7:0];
    for (int p = 0; p < 4; p++) faults[p] = int'(value[1 + p]);
  endtask

  task automatic wait_units_aligned(logic [7:0] units, real limit_ns, string what);
    logic [31:0] status;
    real limit;
    limit = $realtime + limit_ns;
    forever begin
      reg_read(REG_PORT_STATUS, status);
      if ((status[7:0] & units) == units) break;
      if ($realtime > limit) begin
        fail($sformatf("PORT_STATUS %02x, units %02x not aligned within %.0f ns of %s", status[7:0], units, limit_ns, what));
        break;
      end
    end
  endtask

  task automatic expect_faults(int earlier [4], int later [4], int expected [4], string what);
    for (int p = 0; p < 4; p++)
      if (later[p] - earlier[p] != expected[p])
        fail($sformatf("unit %0d: DESKEW_ERR rose by %0d on %s, expected %0d", unit_of(1, p), later[p] - earlier[p],
                       what, expected[p]));
  endtask

  task automatic run_search_points();
    real arrive [8];
    real period;
    real open_at;
    real stop_at;
    int earlier [4];
    int later [4];
    int none [4] = '{0, 0, 0, 0};
    int one [4] = '{1, 1, 1, 1};
    logic [7:0] aligned_now;
    int marker;
    int between;

    for (int i = 0; i < 8; i++) lane_period[i] = LANE_PERIOD;
    lanes_restart();
    read_case("spaced_4x200");
    sb_mode = 2'd1;
    configure(3000.0);
    load_lanes(identity);
    need_markers(0, 18);
    for (int p = 0; p < 4; p++) begin
      arrive[2 * p]     = search_lead[p];
      arrive[2 * p + 1] = search_lead[p] + SEARCH_LAG;
    end
    play(arrive);
    u_sb.open_window(8'h0F, 1.0e9);
    period = marker_time(0, 1) - marker_time(0, 0);
    wait_until(marker_time(7, 2) + 100.0);
    wait_units_aligned(8'h55, 2.0 * period, "the first lock");

    // openings: a port whose trailing marker reaches the deskew after the opening aligns on that row
    between = 0;
    marker = 3;
    for (int k = 0; k < 6; k++) begin
      reg_write(REG_CTRL, 32'h10);
      wait_active(1, 1'b0, 1000.0);
      read_search(aligned_now, later);
      if (k > 0) expect_faults(earlier, later, none, $sformatf("opening %0d", k - 1));
      earlier = later;
      open_at = marker_time(0, marker) + search_open[k] - SEARCH_OPEN_LATENCY;
      if (open_at < $realtime) fail($sformatf("opening %0d written %.1f ns late", k, $realtime - open_at));
      wait_until(open_at);
      reg_write(REG_CTRL, 32'h11);
      wait_until(marker_time(7, marker) + 100.0);
      read_search(aligned_now, later);
      for (int p = 0; p < 4; p++) begin
        real x;
        x = search_open[k] - search_lead[p];
        if (x > 0.0 && x < SEARCH_LAG) between++;
        if (x < SEARCH_LAG - 6.0 && !aligned_now[unit_of(1, p)])
          fail($sformatf("unit %0d not aligned on the row of an opening %.1f ns after its leading marker",
                         unit_of(1, p), x));
      end
      note($sformatf("opening %0d: %.1f ns after the leading marker of port 0, PORT_STATUS %02x", k, search_open[k],
                     aligned_now));
      marker++;
    end
    reg_write(REG_CTRL, 32'h10);
    wait_active(1, 1'b0, 1000.0);
    read_search(aligned_now, later);
    expect_faults(earlier, later, none, "opening 5");
    note($sformatf("%0d of 24 openings aimed between the marker words of a row", between));
    wait_until(marker_time(0, marker) - 60.0);
    reg_write(REG_CTRL, 32'h11);
    wait_active(1, 1'b1, 1000.0);
    wait_until(marker_time(7, marker) + 100.0);
    wait_units_aligned(8'h55, period, "the last opening");

    // outages of 150 ns on every lane, each counted once
    for (int k = 0; k < 2; k++) begin
      read_search(aligned_now, earlier);
      while (marker_time(0, marker) + search_hold[k] < $realtime + 10.0) marker++;
      wait_until(marker_time(0, marker) + search_hold[k]);
      for (int i = 0; i < 8; i++) lane_hold[i] = 1'b1;
      #150.0;
      for (int i = 0; i < 8; i++) lane_hold[i] = 1'b0;
      wait_units_aligned(8'h55, 4.0 * period, $sformatf("outage %0d", k));
      #50.0;
      read_search(aligned_now, later);
      expect_faults(earlier, later, one, $sformatf("outage %0d", k));
      note($sformatf("outage %0d: %.1f ns after the leading marker of port 0", k, search_hold[k]));
    end
    lanes_restart();
    #400.0;
    u_sb.finish(1'b1);

    // ports 0 and 1 about 31 and 58 words apart, one fault a marker period; a lane reset on ports 2 and 3
    read_case("spaced_4x200");
    configure(3000.0);
    load_lanes(identity);
    arrive = '{0.0, 40.0, 5.0, 79.0, 10.0, 35.0, 20.0, 45.0};
    play(arrive);
    u_sb.open_window(8'h0F, 1.0e9);
    wait_until(marker_time(7, 2) + 100.0);
    wait_units_aligned(8'h50, 2.0 * period, "the first lock");
    wait_until(marker_time(0, 3) + 200.0);
    read_search(aligned_now, earlier);
    // lane 5 trails its port and is reset between the two marker words, lane 6 leads and is reset ahead of its own
    wait_until(marker_time(4, 4) + 12.0);
    lane_rst_n[5] = 1'b0;
    #17.3;
    lane_rst_n[5] = 1'b1;
    wait_until(marker_time(6, 4) - 15.0);
    lane_rst_n[6] = 1'b0;
    #17.3;
    lane_rst_n[6] = 1'b1;
    for (marker = 4; marker <= 8; marker++) begin
      wait_until(marker_time(0, marker) + 200.0);
      read_search(aligned_now, later);
      for (int p = 0; p < 2; p++)
        if (later[p] - earlier[p] != marker - 3)
          fail($sformatf("unit %0d: DESKEW_ERR rose by %0d over %0d marker periods with lanes too far apart",
                         unit_of(1, p), later[p] - earlier[p], marker - 3));
      if (aligned_now[0] || aligned_now[2]) fail($sformatf("PORT_STATUS %02x with lanes too far apart", aligned_now));
    end
    note($sformatf("lanes too far apart: DESKEW_ERR rose by %0d and %0d over 5 marker periods",
                   later[0] - earlier[0], later[1] - earlier[1]));
    if (!aligned_now[4] || !aligned_now[6]) fail($sformatf("PORT_STATUS %02x five marker periods after the lane resets", aligned_now));
    for (int p = 2; p < 4; p++)
      if (later[p] - earlier[p] != 1)
        fail($sformatf("unit %0d: DESKEW_ERR rose by %0d on a lane reset, expected 1", unit_of(1, p), later[p] - earlier[p]));
    lanes_restart();
    #400.0;
    u_sb.finish(1'b1);
  endtask

  // stopped recovered clocks: the lines that a lane would have played meanwhile are lost
  task automatic stop_clock(int lane, real at, real length);
    wait_until(at);
    lane_clock_on[lane] = 1'b0;
    #(length);
    `IGR_TB_LANE(lane, index += int'(length / lane_period[lane]))
    lane_clock_on[lane] = 1'b1;
  endtask

  function automatic real marker_period(int lane, int k);
    return marker_time(lane, k + 1) - marker_time(lane, k);
  endfunction

  // port status and the deskew faults of the given port units, read together
  task automatic read_ports(logic [7:0] units, output logic [7:0] port_up, output logic [31:0] faults [8]);
    logic [11:0] addr [$];
    logic [31:0] value [$];
    int n;
    addr.push_back(REG_PORT_STATUS);
    for (int g = 0; g < 8; g++)
      if (units[g]) addr.push_back(unit_counter(g, DESKEW_ERR));
    u_ahb.read_list(addr, value);
    port_up = value[0][7:0];
    n = 1;
    for (int g = 0; g < 8; g++) begin
      faults[g] = '0;
      if (units[g]) begin
        faults[g] = value[n];
        n++;
      end
    end
  endtask

  // until time t, the 8x100G ports must read not aligned and their deskew faults must stay as given
  task automatic watch_ports_down(logic [7:0] ports, logic [31:0] base [8], real t, string what);
    logic [7:0] port_up;
    logic [31:0] faults [8];
    int reads;
    reads = 0;
    while ($realtime < t) begin
      read_ports(ports, port_up, faults);
      reads++;
      for (int p = 0; p < 8; p++)
        if (ports[p] && (port_up[p] || faults[p] != base[p])) begin
          fail($sformatf("port %0d %s: ALIGNED %0d, DESKEW_ERR %0d, expected 0 and %0d", p, what, port_up[p],
                         faults[p], base[p]));
          ports[p] = 1'b0;
        end
      #40.0;
    end
    note($sformatf("ports %02x %s: %0d reads", ports, what, reads));
  endtask

  // A core reset while lanes 1, 3, 5 and 7 have their clocks stopped, 1 to 8 rows after a marker row,
  // and before it a lane reset of lanes 2 and 6, stopped likewise. Each clock runs again 1.5 us
  // after its stop. Nothing may be read from the stopped lanes' buffers before then, and each port
  // aligns again only on markers that its lane writes after its clock returns.
  int stop_rows [8] = '{0, 1, 2, 3, 0, 5, 8, 7};

  task automatic run_reset_stopped();
    logic [7:0] stopped;
    logic [7:0] port_up;
    logic [31:0] faults [8];
    logic [31:0] zeros [8];
    real stop_at [8];
    real last_stop;
    real resumed;
    int delivered_at_reset [8];
    lanes_restart();
    read_case("small64_8x100");
    configure(3000.0);
    load_lanes(identity);
    need_markers(1, 12);
    play(aligned);
    stopped = 8'b1110_1110;
    last_stop = 0.0;
    for (int i = 0; i < 8; i++) begin
      zeros[i] = '0;
      if (stopped[i]) begin
        stop_at[i] = line_time(i, marker_line(i, 4) + stop_rows[i]);
        if (stop_at[i] > last_stop) last_stop = stop_at[i];
      end
    end
    wait_until(marker_time(1, 4) - 150.0);
    read_ports(stopped, port_up, faults);
    if ((port_up & stopped) != stopped) fail($sformatf("PORT_STATUS %02x before the clocks stopped", port_up));
    u_sb.open_window(stopped, last_stop + 2200.0);
    for (int i = 0; i < 8; i++)
      if (stopped[i]) begin
        automatic int lane = i;
        fork
          stop_clock(lane, stop_at[lane], 1500.0);
        join_none
      end

    // every stopped port faults once on the lane timeout
    wait_until(last_stop + 200.0);
    for (int p = 0; p < 8; p++) faults[p] += 32'(stopped[p]);
    watch_ports_down(stopped, faults, last_stop + 300.0, "after the lane timeout");
    lane_rst_n[2] = 1'b0;
    lane_rst_n[6] = 1'b0;
    #13.7;
    lane_rst_n[2] = 1'b1;
    lane_rst_n[6] = 1'b1;
    watch_ports_down(8'h44, faults, last_stop + 450.0, "after the lane reset");

    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.1;
    u_sb.abandon();
    u_sb.open_window(8'h11, $realtime + 700.0);
    #23.4;
    core_rst_n = 1'b1;
    for (int p = 0; p < 8; p++) delivered_at_reset[p] = u_sb.exact[p];
    wait_active(case_mode, 1'b1, 2000.0);
    watch_ports_down(stopped, zeros, last_stop + 1500.0, "after the core reset");

    // no lane can reach AM lock before the second marker after its return
    resumed = last_stop + 1500.0;
    wait_until(resumed + 120.0);
    read_ports(stopped, port_up, faults);
    if ((port_up & stopped) != 0) fail($sformatf("PORT_STATUS %02x 120 ns after the clocks returned", port_up));
    end_case(400.0, 1'b0);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] value [4];
      value = tail_count[p];
      if (value[PKT] != 32'(u_sb.exact[p] - delivered_at_reset[p]))
        fail($sformatf("unit %0d PKT %0d after the core reset, %0d packets delivered since", p, value[PKT],
                       u_sb.exact[p] - delivered_at_reset[p]));
      if (value[DESKEW_ERR] != 0) fail($sformatf("unit %0d DESKEW_ERR %0d after the core reset", p, value[DESKEW_ERR]));
    end
    check_lanes_clean(8'hFF);
  endtask

  // Stopped lanes take an outage of their clock 1 to 4 rows after a marker row, for 2.3 to 2.8 marker
  // periods. No packet may join bytes from both sides of it, and each port aligns again only on
  // markers written after it, then holds alignment.
  int  outage_rows [8] = '{0, 1, 0, 2, 3, 0, 4, 0};
  real outage_periods [8] = '{0.0, 2.3, 0.0, 2.45, 2.6, 0.0, 2.8, 0.0};

  task automatic outage_case(string name, logic [7:0] stopped);
    logic [7:0] units;
    logic [7:0] ports;
    logic [7:0] port_up;
    logic [31:0] faults [8];
    logic [31:0] at_stop [8];
    logic [31:0] base [8][4];
    real stop_at [8];
    real back_at [8];
    real last_back;
    real period;
    int first;
    int deskew [8];
    lanes_restart();
    read_all_units(base);
    read_case(name);
    configure(3000.0);
    load_lanes(identity);
    play(aligned);
    units = '0;
    ports = '0;
    first = -1;
    last_back = 0.0;
    for (int i = 0; i < 8; i++)
      if (stopped[i]) begin
        int g;
        g = unit_of(case_mode, port_of_lane(case_mode, i));
        if (first < 0) first = i;
        need_markers(i, 16);
        units[g] = 1'b1;
        ports[port_of_lane(case_mode, i)] = 1'b1;
        stop_at[g] = line_time(i, marker_line(i, 4) + outage_rows[i]);
        back_at[g] = stop_at[g] + outage_periods[i] * marker_period(i, 4);
        if (back_at[g] > last_back) last_back = back_at[g];
      end
    period = marker_period(first, 4);
    wait_until(marker_time(first, 4) - 150.0);
    read_ports(units, port_up, at_stop);
    if ((port_up & units) != units) fail($sformatf("%s: PORT_STATUS %02x before the clocks stopped", name, port_up));
    u_sb.open_window(ports, last_back + 3.0 * period);
    for (int i = 0; i < 8; i++)
      if (stopped[i]) begin
        automatic int lane = i;
        automatic int g = unit_of(case_mode, port_of_lane(case_mode, i));
        fork
          stop_clock(lane, stop_at[g], back_at[g] - stop_at[g]);
        join_none
      end

    // down from the lane timeout until a marker taken after the return has given AM lock
    for (int g = 0; g < 8; g++) at_stop[g] += 32'(units[g]);
    wait_until(marker_time(first, 4) + 200.0);
    while ($realtime < last_back + 150.0) begin
      read_ports(units, port_up, faults);
      for (int g = 0; g < 8; g++)
        if (units[g] && $realtime > stop_at[g] + 200.0 && $realtime < back_at[g] + 150.0 &&
            (port_up[g] || faults[g] != at_stop[g]))
          fail($sformatf("%s unit %0d %.0f ns after its lane clock stopped: ALIGNED %0d, DESKEW_ERR %0d, expected 0 and %0d",
                         name, g, $realtime - stop_at[g], port_up[g], faults[g], at_stop[g]));
      #20.0;
    end

    // aligned again within three marker periods, and no further fault for six
    wait_until(last_back + 3.0 * period);
    read_ports(units, port_up, faults);
    if ((port_up & units) != units)
      fail($sformatf("%s: PORT_STATUS %02x three marker periods after the outage", name, port_up));
    wait_until(last_back + 6.0 * period);
    read_ports(units, port_up, faults);
    for (int g = 0; g < 8; g++)
      if (units[g] && (!port_up[g] || faults[g] != at_stop[g]))
        fail($sformatf("%s unit %0d six marker periods after the outage: ALIGNED %0d, DESKEW_ERR rose by %0d, expected 1",
                       name, g, port_up[g], faults[g] - at_stop[g] + 1));
    end_case(400.0, 1'b0);
    for (int g = 0; g < 8; g++) deskew[g] = -1;
    check_units(case_mode, base, deskew, CHECK_PKT);
    check_lanes_clean(8'hFF);
  endtask

  task automatic run_outage();
    outage_case("mix_8x100", 8'b0101_1010);
    outage_case("mix_4x200", 8'b0100_0010);
    outage_case("mix_2x400", 8'b0001_0000);
  endtask

  // One lane of a 4x200G port in half 1 loses a word just ahead of a marker and keeps block lock. Its
  // marker then arrives a word early, off its slot, and is not flagged, so the port reads a row in which
  // only the other lane carries the marker.
  task automatic skip_before_marker(int lane, int marker);
    int pos;
    int line;
    int next;
    `IGR_TB_LANE_GET(lane, pos, marker_pos[marker])
    `IGR_TB_LANE_GET(lane, line, valid_line[pos / 132 - 1])
    wait_until(line_time(lane, line) - 20.0);
    `IGR_TB_LANE_GET(lane, next, index)
    while (next < line) begin
      @(posedge lane_clk[lane]);
      `IGR_TB_LANE_GET(lane, next, index)
    end
    if (next != line) fail($sformatf("lane %0d played line %0d before it could be skipped", lane, line));
    else `IGR_TB_LANE(lane, index += 1)
  endtask

  // The partial row is a fault. The lane keeps AM lock over three more empty slots, so the next two
  // markers of the other lane are skew faults, and the fourth empty slot drops AM lock. The lane locks
  // again on the markers 4 and 5 after the slip, and the port aligns on the second of them.
  int  slip_rise [6] = '{1, 2, 3, 3, 3, 3};
  bit  slip_up   [6] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
  bit  slip_lock [6] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};

  task automatic slip_lane(int lane, int marker);
    int partner;
    int p;
    int g;
    int cut_before;
    real period;
    logic [7:0] port_up;
    logic [31:0] start [8];
    logic [31:0] faults [8];
    logic [31:0] status;
    partner = lane ^ 1;
    p = port_of_lane(1, lane);
    g = unit_of(1, p);
    need_markers(partner, marker + 8);
    period = marker_period(partner, marker);
    wait_until(marker_time(partner, marker) - 150.0);
    read_ports(8'(1 << g), port_up, start);
    if (!port_up[g]) fail($sformatf("unit %0d not aligned before lane %0d slipped", g, lane));
    u_sb.open_window(8'(1 << p), marker_time(partner, marker + 5) + 500.0);
    cut_before = u_sb.with_err[p];
    skip_before_marker(lane, marker);

    for (int k = 0; k < 6; k++) begin
      wait_until(marker_time(partner, marker + k) + 0.7 * period);
      read_ports(8'(1 << g), port_up, faults);
      reg_read(REG_LANE_STATUS, status);
      if (port_up[g] != slip_up[k] || faults[g] - start[g] != 32'(slip_rise[k]) || status[8 + lane] != slip_lock[k])
        fail($sformatf("unit %0d, marker %0d after lane %0d slipped: ALIGNED %0d, DESKEW_ERR rose by %0d, AM lock %0d, expected %0d, %0d and %0d",
                       g, k, lane, port_up[g], faults[g] - start[g], status[8 + lane], slip_up[k], slip_rise[k], slip_lock[k]));
      if (k == 0 && u_sb.with_err[p] - cut_before != 1)
        fail($sformatf("port %0d: %0d packets ended with err on the fault after lane %0d slipped, expected 1", p,
                       u_sb.with_err[p] - cut_before, lane));
    end

    // aligned two marker periods later, with no further fault
    wait_until(marker_time(partner, marker + 7) + 0.7 * period);
    read_ports(8'(1 << g), port_up, faults);
    if (!port_up[g] || faults[g] - start[g] != 32'(slip_rise[5]))
      fail($sformatf("unit %0d seven markers after lane %0d slipped: ALIGNED %0d, DESKEW_ERR rose by %0d", g, lane,
                     port_up[g], faults[g] - start[g]));
    note($sformatf("lane %0d slipped a word before marker %0d: DESKEW_ERR of unit %0d rose by %0d, %0d packets ended with err",
                   lane, marker, g, faults[g] - start[g], u_sb.with_err[p] - cut_before));
  endtask

  // lane 5 is the upper lane of port 2 and lane 6 the lower lane of port 3
  task automatic run_lane_slips();
    logic [31:0] base [8][4];
    int deskew [8];
    for (int i = 0; i < 8; i++) lane_period[i] = LANE_PERIOD;
    lanes_restart();
    read_all_units(base);
    start_case("mix_4x200", identity, aligned);
    slip_lane(5, 3);
    slip_lane(6, 11);
    end_case(400.0, 1'b0);
    no_deskew(deskew);
    deskew[4] = 3;
    deskew[6] = 3;
    check_units(1, base, deskew, CHECK_PKT | CHECK_CUT);
    expect_lane(5, 0, 0, 0, 1);
    expect_lane(6, 0, 0, 0, 1);
    check_lanes_clean(8'b1001_1111);
  endtask

  int  swap_2x400 [8] = '{2, 0, 3, 1, 5, 7, 4, 6};
  int  swap_4x200 [8] = '{1, 0, 2, 3, 5, 4, 7, 6};
  real skew_2x400 [8] = '{0.0, 31.5, 12.4, 25.1, 31.2, 0.3, 19.3, 7.9};
  real skew_4x200 [8] = '{0.0, 31.5, 31.4, 0.0, 5.5, 26.8, 16.2, 0.0};
  real skew_8x100 [8] = '{0.0, 31.5, 8.0, 24.0, 16.0, 4.0, 28.0, 12.0};
  real ppm_skew   [8] = '{100.0, -100.0, 55.0, -70.0, -100.0, 100.0, -20.0, 85.0};

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note($sformatf("run %s, core clock %.4f ns", test, core_period));
    case (test)
      "workload":    run_workload();
      "skew_2x400":  begin run_skew("mix_2x400", swap_2x400, skew_2x400, ppm_skew); run_quartet(); end
      "skew_4x200":  run_skew("mix_4x200", swap_4x200, skew_4x200, ppm_skew);
      "skew_8x100":  run_skew("mix_8x100", identity, skew_8x100, ppm_skew);
      "reset_lane":  run_reset_lane();
      "reset_core":  run_reset_core();
      "reset_hclk":  run_reset_hclk();
      "ready_low":   run_ready_low();
      "errors":      run_errors();
      "mode_change": run_mode_change();
      "odd_sizes":   run_odd_sizes();
      "model_errors": run_model_errors();
      "line_rate_all", "line_rate_skewed": run_line_rate_all();
      "line_rate_aligned": run_line_rate_aligned();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
