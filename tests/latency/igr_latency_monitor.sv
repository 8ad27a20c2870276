module igr_latency_monitor #(
  parameter int LIMIT = 11,
  parameter int LANE_LIMIT = 13
) (
  input  logic              clk,
  input  logic [1:0]        mode,
  input  logic [7:0][137:0] lane_word,
  input  logic [7:0]        bank_write,
  input  logic [7:0][511:0] bank_data
);

  localparam logic [23:0] MARKER_M [8] = '{
    24'h2168C1, 24'h8E719D, 24'hE84B59, 24'h7B954D,
    24'h0907F5, 24'hC214DD, 24'h264A9A, 24'h66457B
  };
  localparam logic [7:0] TERM_TYPE [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  typedef struct packed {
    logic [132:0] word;
    longint       edge_loaded;
  } lane_entry_t;

  typedef struct packed {
    logic [511:0] data;
    logic         first;
    int           bytes;
    longint       edge_last;
    longint       edge_row;
  } word_entry_t;

  lane_entry_t lane_queue [8][$];
  word_entry_t word_queue [8][$];

  int     errors;
  int     measured;
  int     skipped;
  int     worst;
  int     worst_row;
  int     histogram [32];
  longint clock_edge;

  // per port: lane map, descrambler, open packet and the word being filled
  bit           port_started [8];
  int           lane_map     [8][4];
  logic [57:0]  scrambler    [8];
  bit           in_packet    [8];
  int           packet_bytes [8];
  logic [511:0] fill_data    [8];
  int           fill_bytes   [8];
  longint       fill_edge    [8];
  longint       fill_row     [8];
  bit           held         [8];
  bit           first_word   [8];

  function automatic void fail(string msg);
    if (errors < 20) $display("%0t ns LATENCY ERROR %s", $realtime, msg);
    errors++;
  endfunction

  function automatic int ports_of(logic [1:0] m);
    return m == 2'd0 ? 2 : m == 2'd1 ? 4 : 8;
  endfunction

  function automatic int marker_number(logic [65:0] b);
    for (int n = 0; n < 8; n++)
      if (b[25:2] == MARKER_M[n]) return n;
    return -1;
  endfunction

  function automatic void restart_port(int p);
    port_started[p] = 1'b0;
    in_packet[p] = 1'b0;
    held[p] = 1'b0;
    fill_bytes[p] = 0;
    word_queue[p].delete();
  endfunction

  function automatic void push_word(int p, longint edge_last, longint edge_row);
    word_entry_t w;
    w.data = fill_data[p];
    w.first = first_word[p];
    first_word[p] = 1'b0;
    w.bytes = fill_bytes[p];
    w.edge_last = edge_last;
    w.edge_row = edge_row;
    word_queue[p].push_back(w);
    fill_bytes[p] = 0;
    fill_data[p] = '0;
  endfunction

  // one block of the port's stream, in stream order
  function automatic void stream_block(int p, logic [65:0] b, longint edge_loaded, longint edge_row);
    logic [121:0] y;
    logic [63:0]  s;
    logic [63:0]  payload;
    int           k;
    s = b[65:2];
    y = {s, scrambler[p]};
    scrambler[p] = s[63:6];
    payload = s ^ y[82:19] ^ y[63:0];
    k = -1;
    for (int t = 0; t < 8; t++)
      if (b[1:0] == 2'b01 && payload[7:0] == TERM_TYPE[t]) k = t;

    // a full word waits for the next block to learn whether it is the last
    if (held[p]) begin
      held[p] = 1'b0;
      if (b[1:0] == 2'b10 || k > 0) push_word(p, fill_edge[p], fill_row[p]);
      else if (k == 0) begin
        push_word(p, edge_loaded, edge_row);
        in_packet[p] = 1'b0;
        return;
      end else begin
        fill_bytes[p] = 0;
      end
    end

    if (b[1:0] == 2'b01 && payload[7:0] == 8'h78) begin
      in_packet[p] = 1'b1;
      first_word[p] = 1'b1;
      packet_bytes[p] = 0;
      fill_bytes[p] = 0;
      fill_data[p] = '0;
    end else if (!in_packet[p]) begin
      return;
    end else if (b[1:0] == 2'b10) begin
      fill_data[p][8 * fill_bytes[p] +: 64] = payload;
      fill_bytes[p] += 8;
      packet_bytes[p] += 8;
      if (fill_bytes[p] == 64) begin
        held[p] = 1'b1;
        fill_edge[p] = edge_loaded;
        fill_row[p] = edge_row;
      end
    end else if (k >= 0) begin
      for (int i = 0; i < k; i++) fill_data[p][8 * (fill_bytes[p] + i) +: 8] = payload[8 + 8 * i +: 8];
      fill_bytes[p] += k;
      packet_bytes[p] += k;
      // runts are dropped by the design and leave no word
      if (packet_bytes[p] >= 64 && fill_bytes[p] > 0) push_word(p, edge_loaded, edge_row);
      else if (packet_bytes[p] < 64) fill_bytes[p] = 0;
      in_packet[p] = 1'b0;
    end else begin
      in_packet[p] = 1'b0;
      fill_bytes[p] = 0;
    end
  endfunction

  // rows of each port: one locked word per lane, from the first marker row on
  function automatic void take_rows(int p, int width);
    // before the port starts, every lane skips to a marker within 60 cycles of the latest
    // lane's first marker, since a lane can reach AM lock a marker period after the others
    if (!port_started[p]) begin
      longint latest;
      latest = 0;
      for (int j = 0; j < width; j++) begin
        int k;
        k = 0;
        while (k < lane_queue[p * width + j].size() && !lane_queue[p * width + j][k].word[132]) k++;
        if (k == lane_queue[p * width + j].size()) return;
        if (lane_queue[p * width + j][k].edge_loaded > latest) latest = lane_queue[p * width + j][k].edge_loaded;
      end
      for (int j = 0; j < width; j++)
        while (lane_queue[p * width + j].size() > 0 &&
               (!lane_queue[p * width + j][0].word[132] || lane_queue[p * width + j][0].edge_loaded < latest - 60))
          void'(lane_queue[p * width + j].pop_front());
    end
    forever begin
      lane_entry_t row [4];
      longint last;
      bit marker;
      for (int j = 0; j < width; j++)
        if (lane_queue[p * width + j].size() == 0) return;
      last = 0;
      for (int j = 0; j < width; j++) begin
        row[j] = lane_queue[p * width + j].pop_front();
        if (row[j].edge_loaded > last) last = row[j].edge_loaded;
      end
      marker = row[0].word[132];
      for (int j = 1; j < width; j++)
        if (row[j].word[132] != marker) begin
          fail($sformatf("port %0d: marker flags of a row differ", p));
          restart_port(p);
          return;
        end
      if (!port_started[p]) begin
        if (!marker) continue;
        for (int j = 0; j < width; j++) begin
          int n;
          n = marker_number(row[j].word[65:0]);
          if (n < 0 || n >= width) begin
            fail($sformatf("port %0d: marker number %0d on lane %0d", p, n, p * width + j));
            return;
          end
          lane_map[p][n] = j;
        end
        port_started[p] = 1'b1;
      end
      if (!marker)
        for (int j = 0; j < width; j++)
          stream_block(p, row[lane_map[p][j]].word[65:0], row[lane_map[p][j]].edge_loaded, last);
      for (int j = 0; j < width; j++)
        stream_block(p, row[lane_map[p][j]].word[131:66], row[lane_map[p][j]].edge_loaded, last);
    end
  endfunction

  // the banks hold a word in its packet's rotation: slot s in bank lane (s + r) mod 8
  function automatic bit same_bytes(logic [511:0] a, logic [511:0] b, int bytes);
    for (int r = 0; r < 8; r++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < bytes; i++)
        if (a[64 * ((i / 8 + r) % 8) + 8 * (i % 8) +: 8] != b[8 * i +: 8]) same = 1'b0;
      if (same) return 1'b1;
    end
    return 1'b0;
  endfunction

  logic [1:0] mode_seen;

  always @(posedge clk) begin
    int ports;
    int width;
    clock_edge++;
    ports = ports_of(mode);
    width = 8 / ports;
    if (mode != mode_seen)
      for (int p = 0; p < 8; p++) restart_port(p);
    mode_seen <= mode;

    // lane words, loaded at the previous edge
    for (int i = 0; i < 8; i++)
      if (lane_word[i][132]) begin
        if (!lane_word[i][137]) begin
          lane_queue[i].delete();
          restart_port(i / width);
        end else begin
          lane_entry_t e;
          e.word = {lane_word[i][133], lane_word[i][131:0]};
          e.edge_loaded = clock_edge - 1;
          lane_queue[i].push_back(e);
        end
      end
    for (int p = 0; p < ports; p++) take_rows(p, width);

    // bank captures at this edge
    for (int g = 0; g < 8; g++)
      if (bank_write[g]) begin
        int p;
        bit found;
        p = g / width;
        found = 1'b0;
        // words before the match belong to packets the design dropped
        // only whole packets can be skipped, so a later match must be a packet's first word
        for (int k = 0; k < word_queue[p].size() && !found; k++)
          if ((k == 0 || word_queue[p][k].first) &&
              same_bytes(bank_data[g], word_queue[p][k].data, word_queue[p][k].bytes)) begin
            word_entry_t w;
            int latency;
            int latency_row;
            found = 1'b1;
            w = word_queue[p][k];
            skipped += k;
            for (int d = 0; d <= k; d++) void'(word_queue[p].pop_front());
            latency = int'(clock_edge - w.edge_last);
            latency_row = int'(clock_edge - w.edge_row);
            measured++;
            histogram[latency < 31 ? latency : 31]++;
            if (latency > worst) worst = latency;
            if (latency_row > worst_row) worst_row = latency_row;
            // Lanes on their own clocks deliver the words of one row up to three cycles apart
            // through their elastic buffers, and the deskew reads a row once all of it is
            // there. LIMIT counts from the row's last word, which is the word's last block
            // when the lanes are aligned, and LANE_LIMIT from the block's own lane.
            if (latency_row > LIMIT) fail($sformatf("bank %0d: word captured %0d cycles after the row of its last block left lane_word", g, latency_row));
            if (latency > LANE_LIMIT) fail($sformatf("bank %0d: word captured %0d cycles after its last block left lane_word on its own lane", g, latency));
          end
        if (!found) fail($sformatf("bank %0d: written word matches no word of port %0d", g, p));
      end
  end

  function automatic void report();
    string s;
    s = "";
    for (int i = 0; i < 32; i++)
      if (histogram[i] != 0) s = {s, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("latency: %0d words measured, %0d skipped, worst %0d cycles from the row's last word (%0d from the block's own lane), histogram of the latter%s",
             measured, skipped, worst_row, worst, s);
  endfunction

endmodule
