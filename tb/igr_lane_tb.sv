module igr_lane_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int  MAX_LINES  = 16384;
  localparam int  MAX_BLOCKS = 2 * MAX_LINES + 8;
  localparam real LANE_PERIOD = 1.2045;
  localparam real SCAN_PERIOD = 10.0;

  localparam logic [23:0] MARKER_M [8] = '{
    24'h2168C1, 24'h8E719D, 24'hE84B59, 24'h7B954D,
    24'h0907F5, 24'hC214DD, 24'h264A9A, 24'h66457B
  };

  string test;
  int    errors;
  real   core_period = 1.0;
  real   watchdog_ns = 100000.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic lane_rst_n;
  logic core_rst_n;
  bit   lane_clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // a stopped recovered clock holds its level
  bit lane_stopped;

  initial begin
    #0.311;
    forever begin
      #(LANE_PERIOD / 2.0);
      if (!lane_clock_stopped && !lane_stopped) lane_clk = ~lane_clk;
    end
  end

  // scan_clk runs only in the shift run
  logic scan_clk = 1'b0;
  logic test_mode;
  bit   scan_running;

  initial begin
    #2.0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_running || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // the clock that the lane side runs on, for the stimulus
  wire lane_side_clk = test_mode ? scan_clk : lane_clk;

  // partition
  logic [131:0] lane_data;
  logic         lane_valid;
  logic [137:0] lane_word;
  logic         stat_block_lock;
  logic         stat_am_lock;
  logic [31:0]  cnt_gray [5];
  logic         cfg_valid;
  logic         cfg_lane_enable;
  logic [15:0]  cfg_am_spacing;
  logic [3:0]   scan_out;

  // the core's configuration copy is valid a few cycles after core reset,
  // or later while cfg_held stands for a top that waits for hclk
  logic [7:0] cfg_loaded;
  bit         cfg_held;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) cfg_loaded <= '0;
    else cfg_loaded <= {cfg_loaded[6:0], 1'b1};
  end

  assign cfg_valid = cfg_loaded[7] && !cfg_held;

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
    .cnt_hdr0_gray       (cnt_gray[0]),
    .cnt_hdr1_gray       (cnt_gray[1]),
    .cnt_bip_gray        (cnt_gray[2]),
    .cnt_block_loss_gray (cnt_gray[3]),
    .cnt_am_loss_gray    (cnt_gray[4]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (cfg_lane_enable),
    .cfg_am_spacing      (cfg_am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (4'b0000),
    .scan_out            (scan_out)
  );

  function automatic void fail(string msg);
    if (errors < 30) $display("%0t ns ERROR %s", $realtime, msg);
    errors++;
  endfunction

  function automatic void note(string msg);
    $display("%0t ns %s", $realtime, msg);
  endfunction

  // stimulus: lines played on lane_clk, and the block sequence behind them
  logic [135:0] lines [MAX_LINES];
  int           line_count;
  int           play_index;
  bit           playing;

  logic [65:0]  blocks [MAX_BLOCKS];
  bit           slot [MAX_BLOCKS];
  bit           bad_slot [MAX_BLOCKS];
  int           block_count;

  always @(negedge lane_side_clk) begin
    if (playing && play_index < line_count) begin
      lane_valid <= lines[play_index][132];
      lane_data  <= lines[play_index][131:0];
      play_index++;
    end else begin
      lane_valid <= 1'b0;
      lane_data  <= lines[0][131:0];
      playing = 1'b0;
    end
  end

  function automatic bit header_bad(logic [65:0] b);
    return b[1:0] == 2'b00 || b[1:0] == 2'b11;
  endfunction

  function automatic int marker_number(logic [65:0] b);
    if (b[1:0] != 2'b01 || b[57:34] != ~b[25:2]) return -1;
    for (int n = 0; n < 8; n++)
      if (b[25:2] == MARKER_M[n]) return n;
    return -1;
  endfunction

  function automatic logic [7:0] block_parity(logic [65:0] b);
    logic [7:0] x;
    x = '0;
    for (int m = 0; m < 8; m++) x ^= b[2 + 8*m +: 8];
    x[3] ^= b[0];
    x[4] ^= b[1];
    return x;
  endfunction

  function automatic logic [65:0] random_block();
    logic [65:0] b;
    b[1:0] = $urandom_range(1) != 0 ? 2'b10 : 2'b01;
    b[33:2] = $urandom;
    b[65:34] = $urandom;
    return b;
  endfunction

  function automatic logic [65:0] marker_block(int number, logic [7:0] bip);
    logic [65:0] b;
    b[1:0]   = 2'b01;
    b[25:2]  = MARKER_M[number];
    b[33:26] = bip;
    b[57:34] = ~MARKER_M[number];
    b[65:58] = ~bip;
    return b;
  endfunction

  // a random block stream with a marker slot every spacing blocks, from first on
  function automatic void generate_blocks(int count, int number, int first, int spacing,
                                          int change_at, int spacing_after);
    int next;
    block_count = count;
    next = first;
    for (int n = 0; n < count; n++) begin
      slot[n] = 1'b0;
      bad_slot[n] = 1'b0;
      blocks[n] = random_block();
      if (n == next) begin
        slot[n] = 1'b1;
        next = n + (n >= change_at ? spacing_after : spacing);
        if (next > change_at && n < change_at) next = change_at;
      end
    end
  endfunction

  // markers and their BIP-8, once every other block is final
  function automatic void place_markers(int number);
    logic [7:0] parity;
    bit started;
    parity = '0;
    started = 1'b0;
    for (int n = 0; n < block_count; n++) begin
      if (slot[n] && !bad_slot[n]) blocks[n] = marker_block(number, parity);
      if (slot[n]) begin
        parity = '0;
        started = 1'b1;
      end
      parity ^= block_parity(blocks[n]);
    end
  endfunction

  // BIP error that leaves the next interval intact
  function automatic void corrupt_bip(int n, int bit_index);
    blocks[n][26 + bit_index] ^= 1'b1;
    blocks[n][58 + bit_index] ^= 1'b1;
  endfunction

  // serialise with offset random bits ahead and a valid gap every gap_every lines
  function automatic void serialise(int offset, int gap_every);
    logic [131:0] word;
    int bit_pos;
    int total;
    total = offset + 66 * block_count;
    bit_pos = 0;
    line_count = 0;
    while (bit_pos + 132 <= total && line_count < MAX_LINES) begin
      if (gap_every > 0 && line_count % gap_every == gap_every - 1) begin
        lines[line_count] = {4'b0000, 132'($urandom)};
        lines[line_count][131:100] = $urandom;
      end else begin
        for (int k = 0; k < 132; k++) begin
          int p;
          p = bit_pos + k;
          if (p < offset) word[k] = 1'($urandom_range(1));
          else word[k] = blocks[(p - offset) / 66][(p - offset) % 66];
        end
        lines[line_count] = {4'b0001, word};
        bit_pos += 132;
      end
      line_count++;
    end
  endfunction

  // a case file: lines as given, blocks cut on the boundary of its first marker
  function automatic int load_file(string path, int count);
    int first;
    int valid_count;
    int valid_line [MAX_LINES];
    logic [263:0] pair;
    for (int i = 0; i < MAX_LINES; i++) lines[i] = '0;
    $readmemh(path, lines);
    line_count = count;
    valid_count = 0;
    for (int i = 0; i < count; i++)
      if (lines[i][132]) begin
        valid_line[valid_count] = i;
        valid_count++;
      end
    first = -1;
    for (int pos = 0; pos < (valid_count - 1) * 132 && first < 0; pos++) begin
      logic [65:0] b;
      pair = {lines[valid_line[pos / 132 + 1]][131:0], lines[valid_line[pos / 132]][131:0]};
      b = 66'(pair >> (pos % 132));
      if (marker_number(b) >= 0) first = pos;
    end
    if (first < 0) begin
      fail($sformatf("%s: no marker", path));
      return -1;
    end
    block_count = 0;
    for (int pos = first; pos + 66 <= valid_count * 132; pos += 66) begin
      pair = '0;
      pair[131:0] = lines[valid_line[pos / 132]][131:0];
      if (pos / 132 + 1 < valid_count) pair[263:132] = lines[valid_line[pos / 132 + 1]][131:0];
      blocks[block_count] = 66'(pair >> (pos % 132));
      slot[block_count] = marker_number(blocks[block_count]) >= 0;
      bad_slot[block_count] = 1'b0;
      block_count++;
    end
    return marker_number(blocks[0]);
  endfunction

  // expected words from the model, compared while the list lasts
  logic [135:0] listed [MAX_LINES];
  int           listed_count;
  int           listed_index;
  int           listed_late;

  task automatic load_words(string path);
    for (int i = 0; i < MAX_LINES; i++) listed[i] = '0;
    $readmemh(path, listed);
    listed_count = 0;
    while (listed_count < MAX_LINES && listed[listed_count] != '0) listed_count++;
    listed_index = 0;
    listed_late = 0;
  endtask

  // word checker: every locked word is the next pair of blocks; none is replayed
  bit  synced;
  bit  need_marker;
  int  next_block;
  int  last_block;
  int  locked_words;
  int  unlocked_words;
  int  marker_words;
  int  bip_flags;
  int  hdr_flags;
  int  resyncs;
  real first_word_at;
  real first_lock_at;
  logic [131:0] first_word;
  bit  expect_quiet;
  bit  check_on;
  bit  relaxed;

  function automatic int find_pair(logic [65:0] b0, logic [65:0] b1, int from);
    for (int n = from; n + 1 < block_count; n++)
      if (blocks[n] == b0 && blocks[n + 1] == b1) return n;
    return -1;
  endfunction

  // parity since the slot before n
  function automatic logic [7:0] parity_before(int n);
    logic [7:0] x;
    int m;
    x = '0;
    m = n - 1;
    while (m >= 0 && !slot[m]) m--;
    if (m < 0) return 8'hxx;
    for (int k = m; k < n; k++) x ^= block_parity(blocks[k]);
    return x;
  endfunction

  always @(posedge core_clk) begin
    if (expect_quiet && lane_word[132]) fail("lane_word valid while it must be quiet");
    if (check_on && lane_word[132]) begin
      logic [65:0] b0;
      logic [65:0] b1;
      if (first_word_at < 0.0) begin
        first_word_at = $realtime;
        first_word = lane_word[131:0];
      end
      if (first_lock_at < 0.0 && lane_word[137]) first_lock_at = $realtime;
      b0 = lane_word[65:0];
      b1 = lane_word[131:66];
      if (!lane_word[137]) begin
        unlocked_words++;
        if (synced) need_marker = 1'b1;
        synced = 1'b0;
      end else begin
        locked_words++;
        if (!synced) begin
          int j;
          j = find_pair(b0, b1, 0);
          if (j < 0) begin
            fail($sformatf("locked word %0d matches no pair of blocks: %034x", locked_words, lane_word[131:0]));
          end else begin
            if (j <= last_block) fail($sformatf("word of block %0d replayed after block %0d", j, last_block));
            if (need_marker && !slot[j]) fail($sformatf("first locked word after a search is block %0d, not a marker", j));
            synced = 1'b1;
            need_marker = 1'b0;
            next_block = j;
            resyncs++;
          end
        end
        if (synced) begin
          int j;
          j = next_block;
          if (j + 1 >= block_count || b0 != blocks[j] || b1 != blocks[j + 1]) begin
            int k;
            k = find_pair(b0, b1, 0);
            fail($sformatf("locked word %0d: block pair %0d expected, got pair %0d", locked_words, j, k));
            synced = 1'b0;
          end else begin
            if (relaxed) begin
              // marker flags are not judged while the spacing changes
            end else if (slot[j] && !bad_slot[j]) begin
              logic [7:0] parity;
              parity = parity_before(j);
              if (!lane_word[133]) fail($sformatf("marker at block %0d not flagged", j));
              if (parity !== 8'hxx && lane_word[134] != (parity != blocks[j][33:26]))
                fail($sformatf("marker at block %0d: bip_err %0d, parity %02x BIP3 %02x", j, lane_word[134],
                               parity, blocks[j][33:26]));
              marker_words++;
            end else if (!slot[j] && lane_word[133]) begin
              fail($sformatf("block %0d flagged as a marker", j));
            end
            if (!relaxed && !lane_word[133] && lane_word[134]) fail($sformatf("bip_err without marker at block %0d", j));
            if (lane_word[135] != header_bad(b0) || lane_word[136] != header_bad(b1))
              fail($sformatf("block %0d: header flags %0d%0d, headers %02b %02b", j, lane_word[135], lane_word[136],
                             b0[1:0], b1[1:0]));
            bip_flags += lane_word[134];
            hdr_flags += int'(lane_word[135]) + int'(lane_word[136]);
            // a lane that reaches AM lock on a later marker than the model joins the list there
            if (listed_index == 0 && listed_count > 0 && locked_words == 1) begin
              int k;
              k = 0;
              while (k < listed_count && listed[k][132:0] != {lane_word[133], lane_word[131:0]}) k++;
              if (k > 0 && k < listed_count) begin
                note($sformatf("AM lock %0d words after the model's", k));
                listed_index = k;
                listed_late = k;
              end
            end
            if (listed_index < listed_count) begin
              if (listed[listed_index][131:0] != lane_word[131:0] || listed[listed_index][132] != lane_word[133])
                fail($sformatf("word %0d of the model's list differs: %034x, got %034x", listed_index,
                               listed[listed_index], {lane_word[133], lane_word[131:0]}));
              listed_index++;
            end
            last_block = j + 1;
            next_block = j + 2;
          end
        end
      end
    end
  end

  // Gray counters step by one in lane_clk; a lane reset returns them to zero
  logic [31:0] gray_last [5];
  int          steps [5];

  function automatic logic [31:0] gray_to_binary(logic [31:0] g);
    logic [31:0] b;
    b[31] = g[31];
    for (int i = 30; i >= 0; i--) b[i] = b[i + 1] ^ g[i];
    return b;
  endfunction

  always @(posedge lane_side_clk) begin
    for (int c = 0; c < 5; c++) begin
      if (cnt_gray[c] != gray_last[c] && lane_rst_n) begin
        if ($countones(cnt_gray[c] ^ gray_last[c]) != 1 ||
            gray_to_binary(cnt_gray[c]) != gray_to_binary(gray_last[c]) + 1)
          fail($sformatf("counter %0d stepped from %08x to %08x", c, gray_last[c], cnt_gray[c]));
        steps[c]++;
      end
      gray_last[c] <= cnt_gray[c];
    end
  end

  // in test mode the lane side runs on scan_clk, so its counters move only on a rising scan_clk edge
  bit  edge_check;
  int  counter_moves;
  real scan_rise_at = -1.0;

  always @(posedge scan_clk) scan_rise_at = $realtime;

  always @(cnt_gray[0], cnt_gray[1], cnt_gray[2], cnt_gray[3], cnt_gray[4]) begin
    if (edge_check) begin
      if (!test_mode || $realtime != scan_rise_at)
        fail($sformatf("lane counters changed %.3f ns after the last rising scan_clk edge", $realtime - scan_rise_at));
      counter_moves++;
    end
  end

  function automatic logic [31:0] count_of(int c);
    return gray_to_binary(cnt_gray[c]);
  endfunction

  task automatic expect_counts(int hdr_lo, int hdr_hi, int bip, int block_loss, int am_loss_lo, int am_loss_hi);
    int hdr;
    hdr = int'(count_of(0) + count_of(1));
    if (hdr < hdr_lo || hdr > hdr_hi) fail($sformatf("header counters %0d + %0d, expected %0d to %0d", count_of(0), count_of(1), hdr_lo, hdr_hi));
    if (bip >= 0 && count_of(2) != 32'(bip)) fail($sformatf("BIP counter %0d, expected %0d", count_of(2), bip));
    if (count_of(3) != 32'(block_loss)) fail($sformatf("block-lock loss counter %0d, expected %0d", count_of(3), block_loss));
    if (int'(count_of(4)) < am_loss_lo || int'(count_of(4)) > am_loss_hi)
      fail($sformatf("AM-lock loss counter %0d, expected %0d to %0d", count_of(4), am_loss_lo, am_loss_hi));
    note($sformatf("counters: hdr0 %0d hdr1 %0d bip %0d block loss %0d AM loss %0d; %0d locked words, %0d markers, %0d bip flags, %0d header flags",
                   count_of(0), count_of(1), count_of(2), count_of(3), count_of(4), locked_words, marker_words, bip_flags, hdr_flags));
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  real start_at;

  task automatic start_stream(int from = 0);
    play_index = from;
    start_at = $realtime;
    synced = 1'b0;
    need_marker = 1'b1;
    last_block = -1;
    locked_words = 0;
    unlocked_words = 0;
    marker_words = 0;
    bip_flags = 0;
    hdr_flags = 0;
    resyncs = 0;
    first_word_at = -1.0;
    first_lock_at = -1.0;
    check_on = 1'b1;
    @(negedge lane_side_clk);
    playing = 1'b1;
  endtask

  task automatic wait_stream();
    while (playing) cycles(16);
    cycles(40);
    if (test_mode) #(SCAN_PERIOD * 12.0);
  endtask

  task automatic reset_both();
    check_on = 1'b0;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #20.3;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(10);
    for (int c = 0; c < 5; c++) gray_last[c] = cnt_gray[c];
  endtask

  // a case file's lane against the model's list of words
  task automatic play_file(string name, int lane, int hdr, int bip, int block_loss, int am_loss);
    int fd;
    int count;
    string dir;
    dir = {"tests/cases/", name};
    fd = $fopen({dir, "/length.hex"}, "r");
    if (fd == 0) begin
      fail({dir, "/length.hex missing"});
      return;
    end
    void'($fscanf(fd, "%h", count));
    $fclose(fd);
    reset_both();
    void'(load_file($sformatf("%s/lane%0d.hex", dir, lane), count));
    load_words($sformatf("%s/lane%0d_words.hex", dir, lane));
    start_stream();
    wait_stream();
    if (listed_late % 128 != 0) fail($sformatf("%s lane %0d: AM lock %0d words after the model's, not a whole marker period", name, lane, listed_late));
    if (listed_index != listed_count)
      fail($sformatf("%s lane %0d: %0d of the model's %0d words delivered", name, lane, listed_index, listed_count));
    note($sformatf("%s lane %0d: %0d listed words compared; first word (block lock) at lane cycle %0d, AM lock at %0d",
                   name, lane, listed_index, int'((first_word_at - start_at) / LANE_PERIOD),
                   int'((first_lock_at - start_at) / LANE_PERIOD)));
    expect_counts(hdr, hdr, bip, block_loss, am_loss, am_loss);
  endtask

  // generated stream of the lane's own number, spacing 256
  task automatic play_generated(int offset, int gap_every);
    serialise(offset, gap_every);
    listed_count = 0;
    listed_index = 0;
    start_stream();
  endtask

  // runs
  task automatic run_lock();
    cfg_am_spacing = 16'd256;
    for (int lane = 0; lane < 8; lane++) play_file("workload_2x400", lane, 0, 0, 0, 0);
    reset_both();
    generate_blocks(7000, 3, 400, 256, 1 << 30, 256);
    place_markers(3);
    play_generated(97, 19);
    wait_stream();
    expect_counts(0, 0, 0, 0, 0, 0);
    if (!stat_block_lock || !stat_am_lock) fail("lock status low at the end");
    if (marker_words < 20) fail($sformatf("only %0d markers delivered", marker_words));
  endtask

  task automatic run_errors();
    int hdr_bad;
    cfg_am_spacing = 16'd256;
    // invalid headers (126, never 65 in 1,024) and payload bits flipped ahead of markers
    play_file("err_hdr_2x400", 1, 126, 6, 0, 0);
    play_file("err_hdr_2x400", 6, 0, 8, 0, 0);
    // a burst that loses block lock; the list stops there and the relock is checked on the blocks
    play_file("err_loss_8x100", 5, 64, 0, 1, 1);
    if (resyncs < 2) fail("no relock after the loss of block lock");

    // generated: three BIP errors, then four markers of another number; the two offsets
    // put the markers in either block of the raw word
    for (int pass = 0; pass < 2; pass++) begin
      reset_both();
      generate_blocks(9000, 2, 300, 256, 1 << 30, 256);
      for (int n = 300 + 256 * 14; n <= 300 + 256 * 17; n += 256) begin
        bad_slot[n] = 1'b1;
        blocks[n] = marker_block(5, 8'h00);
      end
      // twenty invalid headers, none on a marker, never near 65 in 1,024
      for (int k = 0; k < 20; k++) blocks[1001 + 37 * k][1:0] = k % 2 == 0 ? 2'b00 : 2'b11;
      place_markers(2);
      corrupt_bip(300 + 256 * 4, 0);
      corrupt_bip(300 + 256 * 6, 5);
      corrupt_bip(300 + 256 * 7, 7);
      play_generated(pass == 0 ? 41 : 107, 23);
      wait_stream();
      expect_counts(20, 20, 3, 0, 1, 1);
      if (hdr_flags != 20) fail($sformatf("%0d header flags, expected 20", hdr_flags));
      if (bip_flags != 3) fail($sformatf("%0d bip_err flags, expected 3", bip_flags));
      if (resyncs < 2) fail("no AM relock after four bad markers");
      if (!stat_am_lock) fail("AM lock status low at the end");
    end
  endtask

  task automatic run_resets();
    int lane_steps;
    cfg_am_spacing = 16'd256;
    reset_both();
    generate_blocks(14000, 1, 300, 256, 1 << 30, 256);
    place_markers(1);
    corrupt_bip(300 + 256 * 3, 2);
    play_generated(5, 0);

    // lane reset alone: words stop, nothing old comes back, counters restart
    #(LANE_PERIOD * 1800.0);
    if (count_of(2) != 1) fail($sformatf("BIP counter %0d before the lane reset", count_of(2)));
    lane_rst_n = 1'b0;
    cycles(6);
    synced = 1'b0;
    need_marker = 1'b1;
    expect_quiet = 1'b1;
    #20.0;
    lane_rst_n = 1'b1;
    #30.0;
    expect_quiet = 1'b0;
    #5.0;
    for (int c = 0; c < 5; c++)
      if (count_of(c) != 0) fail($sformatf("counter %0d is %0d after the lane reset", c, count_of(c)));
    if (stat_am_lock) fail("AM lock status high after the lane reset");

    // core reset alone in mid-traffic: the lane keeps its locks and counts
    #(LANE_PERIOD * 1500.0);
    if (!stat_am_lock) fail("no AM relock after the lane reset");
    lane_steps = steps[3] + steps[4];
    core_rst_n = 1'b0;
    cycles(2);
    synced = 1'b0;
    need_marker = 1'b0;
    expect_quiet = 1'b1;
    #25.0;
    core_rst_n = 1'b1;
    cycles(2);
    expect_quiet = 1'b0;
    wait_stream();
    if (steps[3] + steps[4] != lane_steps) fail("the lane lost a lock over the core reset");
    expect_counts(0, 0, 0, 0, 0, 0);
    if (resyncs != 3) fail($sformatf("%0d synchronisations, expected 3 (start, lane reset, core reset)", resyncs));
  endtask

  task automatic run_config();
    cfg_am_spacing = 16'd256;
    reset_both();
    // spacing 256 to 200 at block 4,396; the configuration follows it
    generate_blocks(14000, 6, 300, 256, 300 + 256 * 16, 200);
    place_markers(6);
    play_generated(130, 31);
    wait (play_index >= 2150);
    relaxed = 1'b1;
    wait (play_index >= 2200);
    cfg_am_spacing = 16'd200;
    #(LANE_PERIOD * 1500.0);
    if (!stat_am_lock) fail("no AM lock after the spacing change");
    relaxed = 1'b0;

    // lane disabled: locks held in reset, nothing written; then enabled again
    cfg_lane_enable = 1'b0;
    #60.0;
    synced = 1'b0;
    need_marker = 1'b1;
    expect_quiet = 1'b1;
    if (stat_block_lock || stat_am_lock) fail("lock status high on a disabled lane");
    #500.0;
    expect_quiet = 1'b0;
    cfg_lane_enable = 1'b1;
    wait_stream();
    if (!stat_am_lock) fail("no AM lock after the lane was enabled again");
    if (resyncs < 3) fail($sformatf("%0d synchronisations, expected 3", resyncs));
    note($sformatf("AM-lock loss counter %0d after the spacing change", count_of(4)));
  endtask

  // block0 of the first word judged after a reset is cut from the last 65 bits of the
  // word before and the current word, so it starts at bit 67 to 132 of the stream
  function automatic int first_judged(int offset);
    int n;
    n = 0;
    while (offset + 66 * n < 67) n++;
    return n;
  endfunction

  // line 0 goes in ahead of a reset of both sides, so the first word judged after
  // the reset has the stream's own word before it
  task automatic primed_start(int offset);
    int count;
    serialise(offset, 0);
    count = line_count;
    check_on = 1'b0;
    play_index = 0;
    line_count = 1;
    @(negedge lane_side_clk);
    playing = 1'b1;
    wait (!playing);
    reset_both();
    line_count = count;
    listed_count = 0;
    listed_index = 0;
    start_stream(1);
  endtask

  // blocks judged from the reset to the first block delivered, -1 if none was
  function automatic int headers_to_lock(int offset);
    int j;
    if (first_word_at < 0.0) return -1;
    j = find_pair(first_word[65:0], first_word[131:66], 0);
    if (j < 0) begin
      fail($sformatf("offset %0d: first word matches no pair of blocks", offset));
      return -1;
    end
    return j - first_judged(offset);
  endfunction

  task automatic run_window();
    int fewest;
    int aligned;
    int first;
    int hdr;
    cfg_am_spacing = 16'd256;

    // 64 valid headers give lock: the one offset that needs no slip delivers the 65th block first
    fewest = 1 << 30;
    aligned = -1;
    for (int offset = 0; offset < 66; offset++) begin
      int used;
      generate_blocks(104, 0, 1 << 30, 1, 1 << 30, 1);
      primed_start(offset);
      wait_stream();
      used = headers_to_lock(offset);
      if (used >= 0 && used < 64) fail($sformatf("offset %0d: block lock after %0d valid headers", offset, used));
      if (used >= 0 && used < fewest) begin
        fewest = used;
        aligned = offset;
      end
    end
    if (fewest != 64) begin
      fail($sformatf("no start offset gives block lock after exactly 64 valid headers (fewest %0d)", fewest));
      return;
    end
    note($sformatf("block lock after 64 valid headers from offset %0d", aligned));

    // the 1,024-header windows start after lock: 64 invalid headers at the end of the
    // first and 64 at the start of the second keep lock, 65 within the third lose it
    first = first_judged(aligned) + 64;
    generate_blocks(first + 3400, 0, 1 << 30, 1, 1 << 30, 1);
    for (int n = first + 960; n < first + 1088; n++) blocks[n][1:0] = n % 2 == 0 ? 2'b00 : 2'b11;
    for (int n = first + 2400; n < first + 2465; n++) blocks[n][1:0] = 2'b11;
    primed_start(aligned);
    wait (play_index >= (first + 2200) / 2);
    hdr = int'(count_of(0) + count_of(1));
    if (headers_to_lock(aligned) != 64)
      fail($sformatf("offset %0d: block lock after %0d valid headers this time", aligned, headers_to_lock(aligned)));
    if (count_of(3) != 0 || !stat_block_lock) fail("block lock lost with 64 invalid headers in each of two windows");
    if (hdr != 128) fail($sformatf("header counters %0d after 128 invalid headers in lock", hdr));
    wait_stream();
    if (count_of(3) != 1) fail($sformatf("block-lock loss counter %0d after 65 invalid headers in one window", count_of(3)));
    note($sformatf("header counters %0d, block-lock losses %0d", hdr, count_of(3)));
  endtask

  task automatic run_overflow();
    cfg_am_spacing = 16'd256;
    reset_both();
    generate_blocks(9000, 4, 300, 256, 1 << 30, 256);
    place_markers(4);
    play_generated(77, 0);
    wait (play_index >= 1500);
    if (!stat_am_lock) fail("no AM lock ahead of the overflow");

    // a core clock slower than the lane fills the buffer
    core_period = 1.5;
    #400.0;
    if (stat_am_lock) fail("AM lock held through an elastic buffer overflow");
    core_period = 1.0;
    wait_stream();
    expect_counts(0, 0, 0, 0, 1, 1);
    if (!stat_am_lock) fail("no AM relock after the overflow");
    if (resyncs < 2) fail($sformatf("%0d synchronisations, expected 2 (start, after the overflow)", resyncs));
  endtask

  task automatic run_gate();
    int lane_steps;
    cfg_am_spacing = 16'd256;
    reset_both();
    generate_blocks(16000, 0, 300, 256, 1 << 30, 256);
    place_markers(0);

    // both resets while the top's copy is not valid yet and the pins show another
    // configuration: the lane runs on its defaults until cfg_valid rises
    cfg_held = 1'b1;
    cfg_lane_enable = 1'b0;
    cfg_am_spacing = 16'd200;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #20.3;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(10);
    for (int c = 0; c < 5; c++) gray_last[c] = cnt_gray[c];
    play_generated(61, 29);
    #1500.0;
    if (!stat_block_lock || first_word_at < 0.0) fail("no block lock on the default configuration while cfg_valid is low");
    if (stat_am_lock) fail("AM lock at a spacing of 256 while cfg_valid is low and the lane holds the default");
    cfg_lane_enable = 1'b1;
    cfg_am_spacing = 16'd256;
    cfg_held = 1'b0;
    #1500.0;
    if (!stat_am_lock) fail("no AM lock after cfg_valid rose");

    // core reset alone: the pins show the defaults and then a disabled lane until cfg_valid rises
    lane_steps = steps[3] + steps[4];
    cfg_held = 1'b1;
    core_rst_n = 1'b0;
    cycles(2);
    synced = 1'b0;
    need_marker = 1'b0;
    cfg_am_spacing = 16'h4000;
    #25.0;
    core_rst_n = 1'b1;
    #500.0;
    cfg_lane_enable = 1'b0;
    cfg_am_spacing = 16'd200;
    #500.0;
    if (!stat_block_lock || !stat_am_lock) fail("lock lost while cfg_valid is low after a core reset");
    cfg_lane_enable = 1'b1;
    cfg_am_spacing = 16'd256;
    cfg_held = 1'b0;
    wait_stream();
    if (steps[3] + steps[4] != lane_steps) fail("the lane lost a lock while cfg_valid was low");
    expect_counts(0, 0, 0, 0, 0, 0);
  endtask

  // The pins change while the lane clock is stopped, so the transfer still waits for the lane side
  // when the core reset cuts it. The clock starts again once cfg_valid is back.
  task automatic cut_by_core_reset();
    cycles(12);
    core_rst_n = 1'b0;
    #4.0;
    core_rst_n = 1'b1;
    cycles(40);
    lane_clock_stopped = 1'b0;
  endtask

  task automatic run_cut();
    cfg_am_spacing = 16'd256;
    reset_both();
    generate_blocks(14000, 2, 300, 256, 1 << 30, 256);
    place_markers(2);
    play_generated(53, 0);
    #(LANE_PERIOD * 800.0);
    if (!stat_am_lock) fail("no AM lock before the first cut transfer");
    check_on = 1'b0;

    // enable cleared, then set again
    lane_clock_stopped = 1'b1;
    cfg_lane_enable = 1'b0;
    cut_by_core_reset();
    #100.0;
    if (stat_block_lock || stat_am_lock) fail("lock status high after the enable was cleared across a core reset");
    lane_clock_stopped = 1'b1;
    cfg_lane_enable = 1'b1;
    cut_by_core_reset();
    #800.0;
    if (!stat_am_lock) fail("no AM lock after the enable was set across a core reset");

    // spacing 200 by a plain transfer loses AM lock, and 256 must bring it back
    cfg_am_spacing = 16'd200;
    #800.0;
    if (stat_am_lock) fail("AM lock held at a spacing of 200");
    lane_clock_stopped = 1'b1;
    cfg_am_spacing = 16'd256;
    cut_by_core_reset();
    #1000.0;
    if (!stat_am_lock) fail("no AM lock after the spacing was restored across a core reset");
  endtask

  task automatic run_shift();
    cfg_am_spacing = 16'd256;

    // test_mode moves the lane side to scan_clk while the lane is held in reset.
    // scan_en stays low, because the stitched netlist would shift its chains instead.
    check_on = 1'b0;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    scan_running = 1'b1;
    #30.0;
    test_mode = 1'b1;
    #30.0;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(SCAN_PERIOD * 8.0);
    for (int c = 0; c < 5; c++) gray_last[c] = cnt_gray[c];

    generate_blocks(2800, 7, 300, 256, 1 << 30, 256);
    for (int k = 0; k < 24; k++) blocks[1500 + 41 * k][1:0] = k % 2 == 0 ? 2'b00 : 2'b11;
    place_markers(7);
    counter_moves = 0;
    edge_check = 1'b1;
    play_generated(19, 0);
    wait_stream();
    edge_check = 1'b0;
    expect_counts(24, 24, 0, 0, 0, 0);
    if (counter_moves < 24) fail($sformatf("only %0d counter steps seen on scan_clk", counter_moves));
    if (!stat_am_lock) fail("no AM lock with the lane side on scan_clk");
    if (marker_words < 4) fail($sformatf("only %0d markers delivered on scan_clk", marker_words));
  endtask

  // Outages of the lane clock, each 1 to 4 lines after a marker's line and 2.3 to 2.8 marker periods
  // long, with the lines of the outage lost. After each, no locked word may come from before the
  // outage, and the first locked word must be a marker. The third outage also takes a core reset,
  // the fourth a lane reset, and nothing at all may come out from then until the clock returns.
  // A gap in lane_valid alone must keep both locks.
  task automatic run_outage();
    int  rows [4] = '{1, 2, 3, 4};
    real periods [4] = '{2.3, 2.45, 2.6, 2.8};
    int  offset;
    int  lost;
    int  resume;
    int  lane_steps;
    cfg_am_spacing = 16'd256;
    reset_both();
    offset = 53;
    generate_blocks(12000, 5, 300, 256, 1 << 30, 256);
    place_markers(5);
    play_generated(offset, 0);
    wait (play_index >= 900);
    if (!stat_am_lock) fail("no AM lock ahead of the outages");

    // lane_valid low for 200 ns
    lane_steps = steps[3] + steps[4];
    playing = 1'b0;
    #200.0;
    @(negedge lane_side_clk);
    playing = 1'b1;
    synced = 1'b0;
    #(LANE_PERIOD * 400.0);
    if (steps[3] + steps[4] != lane_steps || !stat_am_lock) fail("a gap in lane_valid lost a lock");
    if (resyncs != 2) fail($sformatf("%0d synchronisations after a gap in lane_valid, expected 2", resyncs));

    for (int k = 0; k < 4; k++) begin
      int marker_line;
      int n;
      n = 0;
      while ((offset + 66 * (300 + 256 * n)) / 132 < play_index + 20) n++;
      marker_line = (offset + 66 * (300 + 256 * n)) / 132;
      wait (play_index == marker_line + rows[k]);
      @(posedge lane_clk);
      lane_stopped = 1'b1;
      lost = int'(periods[k] * 128.0);
      // words written before the stop drain first
      #20.0;
      synced = 1'b0;
      need_marker = 1'b1;
      #180.0;
      if (k == 2) begin
        expect_quiet = 1'b1;
        core_rst_n = 1'b0;
        #17.0;
        core_rst_n = 1'b1;
      end else if (k == 3) begin
        expect_quiet = 1'b1;
        lane_rst_n = 1'b0;
        #23.0;
        lane_rst_n = 1'b1;
      end
      #(real'(lost) * LANE_PERIOD - 200.0);
      play_index += lost;
      resume = play_index;
      last_block = 2 * resume - 3;
      lane_stopped = 1'b0;
      #30.0;
      expect_quiet = 1'b0;
      #(LANE_PERIOD * 128.0 * 3.5);
      if (!stat_am_lock) fail($sformatf("outage %0d: no AM lock three marker periods after the clock returned", k));
      if (resyncs != 3 + k) fail($sformatf("outage %0d: %0d synchronisations, expected %0d", k, resyncs, 3 + k));
    end
    wait_stream();
    expect_counts(0, 0, 0, 0, 0, 0);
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

  initial begin
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lane_valid = 1'b0;
    lane_data = '0;
    test_mode = 1'b0;
    scan_running = 1'b0;
    cfg_held = 1'b0;
    edge_check = 1'b0;
    lane_stopped = 1'b0;
    cfg_lane_enable = 1'b1;
    cfg_am_spacing = 16'd256;
    void'($urandom(1234));
    if (!$value$plusargs("test=%s", test)) test = "lock";
    note($sformatf("run %s, core clock %.4f ns", test, core_period));
    case (test)
      "lock":   run_lock();
      "errors": run_errors();
      "resets": run_resets();
      "config": run_config();
      "window": run_window();
      "overflow": run_overflow();
      "gate":   run_gate();
      "shift":  run_shift();
      "cut":    run_cut();
      "outage": run_outage();
      default:  fail($sformatf("unknown test %s", test));
    endcase
    $display("%s: %0d errors", test, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
