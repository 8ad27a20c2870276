module igr_tb_scoreboard #(
  parameter int MAX_BEATS   = 32768,
  parameter int MAX_PACKETS = 8192,
  parameter int MAX_LENGTH  = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,
  input  logic [1:0]   valid,
  input  logic [1:0]   ready,
  input  logic [1:0]   sop,
  input  logic [1:0]   eop,
  input  logic [1:0]   err,
  input  logic [11:0]  mty,
  input  logic [3:0]   port,
  input  logic [1023:0] data
);

  timeunit 1ns;
  timeprecision 1fs;

  // beat fields, as in the case files
  localparam int PRESENT = 527;
  localparam int SOP     = 523;
  localparam int EOP     = 522;
  localparam int ERR     = 521;
  localparam int MTY_LO  = 515;
  localparam int DATA_LO = 3;
  localparam int OPT     = 0;

  typedef logic [527:0] beat_t;

  beat_t expected [MAX_BEATS];
  int    beat_count;

  int    packet_first  [8][MAX_PACKETS];
  int    packet_beats  [8][MAX_PACKETS];
  bit    packet_opt    [8][MAX_PACKETS];
  bit    packet_err    [8][MAX_PACKETS];
  int    packet_count  [8];
  int    next_packet   [8];

  beat_t observed      [8][MAX_LENGTH];
  int    observed_len  [8];

  // tolerance after a disturbance, closed by the first exact packet after settle
  bit    tolerant      [8];
  real   settle_at     [8];

  // results
  int    errors;
  int    exact         [8];
  int    with_err      [8];
  int    missing       [8];
  int    missing_after [8];
  int    first_index   [8];
  int    last_index    [8];
  int    beats         [8];
  real   first_time    [8];
  real   last_time     [8];
  int    small_delivered [8];
  int    small_offered   [8];
  bit    check_stable = 1'b1;
  bit    armed;

  function automatic void fail(string msg);
    if (errors < 20) $display("%0t ns SCOREBOARD ERROR %s", $realtime, msg);
    errors++;
  endfunction

  function automatic int ports_of(logic [1:0] m);
    return m == 2'd0 ? 2 : m == 2'd1 ? 4 : 8;
  endfunction

  function automatic void clear_results();
    for (int p = 0; p < 8; p++) begin
      exact[p] = 0;
      with_err[p] = 0;
      missing[p] = 0;
      missing_after[p] = 0;
      first_index[p] = -1;
      last_index[p] = -1;
      beats[p] = 0;
      first_time[p] = 0.0;
      last_time[p] = 0.0;
      small_delivered[p] = 0;
      small_offered[p] = 0;
    end
  endfunction

  // read expect.hex and split it into packets per port
  function automatic int load(string path);
    int fd;
    bit open [8];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_BEATS; i++) expected[i] = '0;
    $readmemh(path, expected);
    beat_count = 0;
    while (beat_count < MAX_BEATS && expected[beat_count][PRESENT]) beat_count++;
    if (beat_count == MAX_BEATS) fail($sformatf("%s has no end line within %0d beats", path, MAX_BEATS));
    for (int p = 0; p < 8; p++) begin
      packet_count[p] = 0;
      next_packet[p] = 0;
      observed_len[p] = 0;
      tolerant[p] = 1'b0;
      open[p] = 1'b0;
    end
    for (int i = 0; i < beat_count; i++) begin
      int p;
      int k;
      p = int'(expected[i][526:524]);
      k = packet_count[p];
      if (expected[i][SOP]) begin
        if (open[p]) fail($sformatf("%s beat %0d: sop inside a packet", path, i));
        if (k >= MAX_PACKETS) begin
          fail($sformatf("%s: more than %0d packets on port %0d", path, MAX_PACKETS, p));
          return 0;
        end
        packet_first[p][k] = i;
        packet_beats[p][k] = 0;
        packet_opt[p][k] = 1'b0;
        packet_err[p][k] = 1'b0;
        open[p] = 1'b1;
      end else if (!open[p]) begin
        fail($sformatf("%s beat %0d: no sop", path, i));
        continue;
      end
      packet_beats[p][k]++;
      if (expected[i][OPT]) packet_opt[p][k] = 1'b1;
      if (expected[i][EOP]) begin
        packet_err[p][k] = expected[i][ERR];
        if (packet_beats[p][k] > MAX_LENGTH - 1) fail($sformatf("%s beat %0d: packet too long", path, i));
        packet_count[p]++;
        open[p] = 1'b0;
      end
    end
    for (int p = 0; p < 8; p++)
      if (open[p]) fail($sformatf("%s: last packet of port %0d has no eop", path, p));
    clear_results();
    armed = 1'b1;
    return beat_count;
  endfunction

  function automatic int packets_total();
    int n;
    n = 0;
    for (int p = 0; p < 8; p++) n += packet_count[p];
    return n;
  endfunction

  function automatic int optional_total();
    int n;
    n = 0;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < packet_count[p]; k++) n += packet_opt[p][k];
    return n;
  endfunction

  function automatic void open_window(logic [7:0] ports, real settle_ns);
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        tolerant[p] = 1'b1;
        settle_at[p] = settle_ns;
      end
  endfunction

  // a core reset abandons every started packet
  function automatic void abandon();
    for (int p = 0; p < 8; p++) observed_len[p] = 0;
  endfunction

  function automatic string hex_bytes(beat_t b, int count);
    string s;
    s = "";
    for (int i = 0; i < count && i < 64; i++) s = {s, $sformatf("%02x", b[DATA_LO + 8*i +: 8])};
    return s;
  endfunction

  // compare one beat; why names the first difference
  function automatic bit beat_equal(beat_t o, beat_t e, output string why);
    int bytes;
    why = "";
    if (o[SOP] != e[SOP]) begin why = $sformatf("sop %0d, expected %0d", o[SOP], e[SOP]); return 1'b0; end
    if (o[EOP] != e[EOP]) begin why = $sformatf("eop %0d, expected %0d", o[EOP], e[EOP]); return 1'b0; end
    if (o[ERR] != e[ERR]) begin why = $sformatf("err %0d, expected %0d", o[ERR], e[ERR]); return 1'b0; end
    if (e[EOP] && o[MTY_LO +: 6] != e[MTY_LO +: 6]) begin
      why = $sformatf("mty %0d, expected %0d", o[MTY_LO +: 6], e[MTY_LO +: 6]);
      return 1'b0;
    end
    bytes = e[EOP] ? 64 - int'(e[MTY_LO +: 6]) : 64;
    for (int i = 0; i < bytes; i++)
      if (o[DATA_LO + 8*i +: 8] != e[DATA_LO + 8*i +: 8]) begin
        why = $sformatf("byte %0d is %02x, expected %02x; got %s expected %s", i,
                        o[DATA_LO + 8*i +: 8], e[DATA_LO + 8*i +: 8],
                        hex_bytes(o, bytes), hex_bytes(e, bytes));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // 1 exact, 2 allowed error ending, 0 no match
  function automatic int match(int p, int j, output string why);
    int n;
    int first;
    int len;
    bit ends_err;
    n = observed_len[p];
    first = packet_first[p][j];
    len = packet_beats[p][j];
    ends_err = observed[p][n-1][ERR];
    why = "";
    if (!ends_err) begin
      if (packet_err[p][j]) begin why = "expected an error ending"; return 0; end
      for (int k = 0; k < n && k < len; k++)
        if (!beat_equal(observed[p][k], expected[first + k], why)) begin
          why = $sformatf("beat %0d: %s", k, why);
          return 0;
        end
      if (n != len) begin why = $sformatf("%0d beats, expected %0d", n, len); return 0; end
      return 1;
    end
    if (!(packet_opt[p][j] || packet_err[p][j] || tolerant[p])) begin
      why = $sformatf("ends with err after %0d beats, packet of %0d beats is required", n, len);
      return 0;
    end
    for (int k = 0; k < n - 1; k++) begin
      beat_t e;
      if (k >= len - 1) begin
        if (packet_err[p][j]) break;
        why = $sformatf("beat %0d: error ending comes after the packet's last beat", k);
        return 0;
      end
      e = expected[first + k];
      if (!beat_equal(observed[p][k], e, why)) begin
        why = $sformatf("beat %0d: %s", k, why);
        return 0;
      end
    end
    if (!observed[p][0][SOP]) begin why = "beat 0 without sop"; return 0; end
    return 2;
  endfunction

  function automatic void packet_done(int p);
    int j;
    int found;
    string why;
    string first_why;
    j = next_packet[p];
    found = 0;
    first_why = "";
    while (j < packet_count[p]) begin
      found = match(p, j, why);
      if (found != 0) break;
      if (first_why == "") begin
        string kind;
        kind = "";
        if (packet_opt[p][j]) kind = {kind, ", optional"};
        if (packet_err[p][j]) kind = {kind, ", err"};
        first_why = $sformatf("packet %0d (%0d beats%s): %s", j, packet_beats[p][j], kind, why);
      end
      if (!(packet_opt[p][j] || tolerant[p])) break;
      j++;
    end
    if (found == 0) begin
      string ending;
      int k;
      ending = observed[p][observed_len[p]-1][ERR] ? " ending with err" : "";
      if (first_why == "") first_why = "none left";
      // a later exact match means packets were lost; otherwise the packet is corrupt
      k = next_packet[p];
      while (k < packet_count[p] && match(p, k, why) != 1) k++;
      if (k < packet_count[p]) begin
        fail($sformatf("port %0d: packets %0d to %0d missing before packet %0d; first required %s",
                       p, next_packet[p], k - 1, k, first_why));
        missing[p] += k - next_packet[p];
        if (first_index[p] >= 0) missing_after[p] += k - next_packet[p];
        next_packet[p] = k + 1;
        exact[p]++;
      end else begin
        if (j >= packet_count[p]) fail($sformatf("port %0d: %0d-beat packet%s matches no expected packet; first candidate %s",
                                                 p, observed_len[p], ending, first_why));
        else fail($sformatf("port %0d: corrupt packet%s, %s", p, ending, first_why));
        if (j < packet_count[p]) next_packet[p] = j + 1;
      end
      observed_len[p] = 0;
      return;
    end
    for (int k = next_packet[p]; k < j; k++) begin
      missing[p]++;
      if (first_index[p] >= 0) missing_after[p]++;
    end
    if (found == 1) begin
      exact[p]++;
      if (first_index[p] < 0) begin
        first_index[p] = j;
        first_time[p] = $realtime;
      end
      last_index[p] = j;
      last_time[p] = $realtime;
      if (packet_beats[p][j] == 1 && expected[packet_first[p][j]][MTY_LO +: 6] == 0) small_delivered[p]++;
      if (tolerant[p] && $realtime >= settle_at[p]) tolerant[p] = 1'b0;
    end else begin
      with_err[p]++;
    end
    next_packet[p] = j + 1;
    observed_len[p] = 0;
  endfunction

  // 64-byte packets offered from the first one delivered on
  function automatic void count_offered();
    for (int p = 0; p < 8; p++) begin
      small_offered[p] = 0;
      if (first_index[p] >= 0)
        for (int k = first_index[p]; k < packet_count[p]; k++)
          if (packet_beats[p][k] == 1 && expected[packet_first[p][k]][MTY_LO +: 6] == 0) small_offered[p]++;
    end
  endfunction

  // no packet open and nothing required still to come on the first ports
  function automatic bit drained(int ports);
    for (int p = 0; p < ports; p++) begin
      if (observed_len[p] != 0) return 1'b0;
      for (int k = next_packet[p]; k < packet_count[p]; k++)
        if (!packet_opt[p][k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // end of a case: the rest must be optional unless the tail may be lost
  function automatic void finish(bit tail_may_be_lost);
    for (int p = 0; p < 8; p++) begin
      int rest;
      rest = 0;
      if (observed_len[p] != 0) fail($sformatf("port %0d: packet still open at the end, %0d beats", p, observed_len[p]));
      for (int k = next_packet[p]; k < packet_count[p]; k++)
        if (!packet_opt[p][k]) rest++;
      if (tail_may_be_lost && tolerant[p]) begin
        missing[p] += packet_count[p] - next_packet[p];
        if (first_index[p] >= 0) missing_after[p] += packet_count[p] - next_packet[p];
      end
      if (rest != 0 && !(tail_may_be_lost && tolerant[p]))
        fail($sformatf("port %0d: %0d expected packets never delivered, first is packet %0d of %0d",
                       p, rest, next_packet[p], packet_count[p]));
      if (tolerant[p] && !tail_may_be_lost)
        fail($sformatf("port %0d: no exact packet after the disturbance settled", p));
    end
  endfunction

  // monitor
  beat_t  held      [2];
  bit     held_wait [2];
  bit     rst_seen;
  int     rst_release;

  always @(posedge clk) begin
    rst_seen <= rst_n;
    if (!rst_n) rst_release <= 0;
    else if (rst_release < 8) rst_release <= rst_release + 1;
    // nothing is judged before the first case is loaded, well after reset
    if (armed) for (int h = 0; h < 2; h++) begin
      beat_t b;
      int p;
      b = {1'b1, 1'b0, port[2*h +: 2], sop[h], eop[h], err[h], mty[6*h +: 6], data[512*h +: 512], 3'b000};
      if (valid[h] && (!rst_seen || rst_release < 2))
        fail($sformatf("out%0d_valid high in core reset", h));
      if (check_stable && held_wait[h] && rst_n && rst_seen && (!valid[h] || b != held[h]))
        fail($sformatf("out%0d beat changed or withdrawn while ready was low", h));
      held_wait[h] <= valid[h] && !ready[h];
      held[h] <= b;
      if (valid[h] && ready[h]) begin
        if (int'(port[2*h +: 2]) >= ports_of(mode) / 2) begin
          fail($sformatf("out%0d_port %0d out of range in mode %0d", h, port[2*h +: 2], mode));
        end else begin
          p = h * ports_of(mode) / 2 + int'(port[2*h +: 2]);
          b[526:524] = 3'(p);
          beats[p]++;
          if (observed_len[p] == 0 && !sop[h]) fail($sformatf("port %0d: beat without sop", p));
          else if (observed_len[p] != 0 && sop[h]) begin
            fail($sformatf("port %0d: sop inside an open packet of %0d beats", p, observed_len[p]));
            observed_len[p] = 0;
          end
          if (observed_len[p] < MAX_LENGTH && (observed_len[p] != 0 || sop[h])) begin
            observed[p][observed_len[p]] = b;
            observed_len[p]++;
            if (eop[h]) packet_done(p);
          end else if (observed_len[p] >= MAX_LENGTH) begin
            fail($sformatf("port %0d: packet longer than %0d beats", p, MAX_LENGTH));
            observed_len[p] = 0;
          end
        end
      end
    end
  end

endmodule
