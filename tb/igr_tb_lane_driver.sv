module igr_tb_lane_driver #(
  parameter int DEPTH = 32768
) (
  input  real          period_ns,
  input  real          phase_ns,
  input  bit           clock_on,
  input  bit           hold,
  input  bit           zeros,
  output logic         clk,
  output logic [131:0] data,
  output logic         valid
);

  timeunit 1ns;
  timeprecision 1fs;

  logic [135:0] lines [DEPTH];
  int  length;

  // playback
  real play_at  = -1.0;
  bit  playing;
  bit  done;
  int  index;

  // valid lines and markers found in the loaded file
  int  valid_line [DEPTH];
  int  valid_count;
  int  marker_pos [$];
  int  marker_num [$];

  localparam logic [23:0] MARKER_M [8] = '{
    24'h2168C1, 24'h8E719D, 24'hE84B59, 24'h7B954D,
    24'h0907F5, 24'hC214DD, 24'h264A9A, 24'h66457B
  };

  initial begin
    clk   = 1'b0;
    data  = '0;
    valid = 1'b0;
    wait (clock_on);
    #(phase_ns);
    forever begin
      wait (clock_on);
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(negedge clk) begin
    if (!playing && !done && play_at >= 0.0 && $realtime >= play_at) begin
      playing = 1'b1;
      index   = 0;
    end
    // hold pauses the file, zeros lets it run with invalid headers
    if (playing && !hold) begin
      valid <= lines[index][132];
      data  <= zeros ? '0 : lines[index][131:0];
      index = index + 1;
      if (index >= length) begin
        playing = 1'b0;
        done    = 1'b1;
      end
    end else begin
      valid <= 1'b0;
    end
  end

  function automatic void load(string path, int lines_in_file);
    length = lines_in_file;
    for (int i = 0; i < DEPTH; i++) lines[i] = '0;
    $readmemh(path, lines);
    valid_count = 0;
    for (int i = 0; i < length; i++)
      if (lines[i][132]) begin
        valid_line[valid_count] = i;
        valid_count++;
      end
    marker_pos.delete();
    marker_num.delete();
    playing = 1'b0;
    done    = 1'b0;
    play_at = -1.0;
  endfunction

  function automatic void start(real at_ns);
    playing = 1'b0;
    done    = 1'b0;
    play_at = at_ns;
  endfunction

  function automatic void stop();
    playing = 1'b0;
    done    = 1'b1;
  endfunction

  // bit pos of the lane's stream, counted over valid lines only
  function automatic logic stream_bit(int pos);
    int line;
    line = pos / 132;
    if (line >= valid_count) return 1'b0;
    return lines[valid_line[line]][pos % 132];
  endfunction

  function automatic void flip_bit(int pos);
    int line;
    line = pos / 132;
    if (line < valid_count) lines[valid_line[line]][pos % 132] ^= 1'b1;
  endfunction

  function automatic logic [65:0] block_at(int pos);
    int line;
    logic [263:0] pair;
    line = pos / 132;
    pair = '0;
    if (line < valid_count) pair[131:0] = lines[valid_line[line]][131:0];
    if (line + 1 < valid_count) pair[263:132] = lines[valid_line[line + 1]][131:0];
    return 66'(pair >> (pos % 132));
  endfunction

  // marker number at pos, or -1
  function automatic int marker_at(int pos);
    logic [65:0] b;
    b = block_at(pos);
    if (b[1:0] != 2'b01) return -1;
    if (b[57:34] != ~b[25:2]) return -1;
    for (int n = 0; n < 8; n++)
      if (b[25:2] == MARKER_M[n]) return n;
    return -1;
  endfunction

  // find the block boundary from the first marker, then every marker on it
  function automatic int find_markers();
    int first;
    int last_pos;
    first = -1;
    last_pos = valid_count * 132 - 66;
    for (int pos = 0; pos <= last_pos && first < 0; pos++)
      if (marker_at(pos) >= 0) first = pos;
    marker_pos.delete();
    marker_num.delete();
    if (first < 0) return 0;
    for (int pos = first; pos <= last_pos; pos += 66) begin
      int n;
      n = marker_at(pos);
      if (n >= 0) begin
        marker_pos.push_back(pos);
        marker_num.push_back(n);
      end
    end
    return marker_pos.size();
  endfunction

  // lane cycle at which stream bit pos is driven, relative to the start
  function automatic int line_of(int pos);
    int line;
    line = pos / 132;
    if (line >= valid_count) return length;
    return valid_line[line];
  endfunction

  // a BIP-8 error that leaves the next marker's parity intact
  function automatic void corrupt_bip(int marker, int bit_index);
    flip_bit(marker_pos[marker] + 2 + 24 + bit_index);
    flip_bit(marker_pos[marker] + 2 + 56 + bit_index);
  endfunction

  // rewrite a marker's number; its parity contribution is unchanged
  function automatic void renumber_marker(int marker, int number);
    logic [65:0] b;
    logic [23:0] diff;
    b = block_at(marker_pos[marker]);
    diff = b[25:2] ^ MARKER_M[number];
    for (int k = 0; k < 24; k++)
      if (diff[k]) begin
        flip_bit(marker_pos[marker] + 2 + k);
        flip_bit(marker_pos[marker] + 34 + k);
      end
  endfunction

  // an invalid sync header (2'b00) on the block at pos
  function automatic void corrupt_header(int pos);
    if (stream_bit(pos)) flip_bit(pos);
    if (stream_bit(pos + 1)) flip_bit(pos + 1);
  endfunction

endmodule
