module igr_realign #(
  parameter int DEPTH = 32,
  parameter int RW = (DEPTH > 8) ? $clog2(DEPTH / 8) : 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [RW-1:0]                 row_mask,
  input  logic [3:0]                    places,
  input  logic [DEPTH/8-1:0][7:0][63:0] fifo_data,
  input  logic [DEPTH/8-1:0][7:0][6:0]  fifo_flags,
  input  logic [$clog2(DEPTH):0]        fifo_wr,
  input  logic [$clog2(DEPTH):0]        fifo_back,
  input  logic                          fifo_veto,
  output logic                          word_valid,
  output logic [7:0][63:0]              word_data,
  output logic                          word_sop,
  output logic [2:0]                    word_rot,
  output logic                          word_eop,
  output logic                          word_bare,
  output logic                          word_err,
  output logic [5:0]                    word_mty,
  output logic                          done,
  output logic                          idle
);

  localparam int PW   = $clog2(DEPTH) + 1;
  localparam int ROWS = DEPTH / 8;

  // the rows in use follow the mode, so a position is masked to them on every read
  function automatic int row_at(input logic [RW-1:0] row);
    logic [RW-1:0] used;
    used   = row & row_mask;
    row_at = (ROWS > 1) ? int'(used) : 0;
  endfunction

  logic [PW-1:0]      rd;
  logic [7:0][RW-1:0] rd_rows;
  logic [7:0][RW-1:0] flag_rows;
  logic [2:0]    fill;
  logic [2:0]    rot;
  logic          first;

  // read window of eight entries
  logic [7:0][63:0]    bank_data;
  logic [7:0][6:0]     win_flags;
  logic [PW-1:0]       count;
  logic [7:0]          valid;

  assign count  = fifo_wr - rd;

  // data and flags through the row of each bank, from copies of the rows so that neither
  // select drives the other's wide fan-out
  logic [7:0][6:0] bank_flags;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_data[k]  = fifo_data[row_at(rd_rows[k])][k];
      bank_flags[k] = fifo_flags[row_at(flag_rows[k])][k];
    end
    for (int p = 0; p < 8; p++)
      win_flags[p] = bank_flags[3'(rd[2:0] + 3'(p))];
    for (int p = 0; p < 8; p++)
      valid[p] = count > PW'(p);
  end

  // one step of word assembly
  logic [7:0]    last;
  logic [7:0]    has_data;
  logic [3:0]    room;
  logic [7:0]    in_word;
  logic [7:0]    end_here;
  logic [7:0]    end_before;
  logic [7:0]    end_at;
  logic          seen_end;
  logic [7:0]    taken;
  logic [7:0][3:0] bytes_at;
  logic          end_found;
  logic          full;
  logic          bare;
  logic          close;
  logic          eop;
  logic          drop;
  logic          err;
  logic [2:0]    end_slot;
  logic [3:0]    end_bytes;
  logic [2:0]    word_slot;
  logic [3:0]    word_bytes;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      last[p]     = valid[p] && win_flags[p][4];
      has_data[p] = win_flags[p][3];
    end
    room = 4'd8 - 4'(fill);

    // the first packet end among the entries that fit the word
    for (int p = 0; p < 8; p++) begin
      in_word[p]  = 4'(p) < room;
      end_here[p] = last[p] && in_word[p];
      bytes_at[p] = {win_flags[p][3] && win_flags[p][2:0] == 3'd0, win_flags[p][2:0]};
    end
    seen_end = 1'b0;
    for (int p = 0; p < 8; p++) begin
      end_before[p] = seen_end;
      seen_end = seen_end || end_here[p];
    end
    end_at    = end_here & ~end_before;
    end_found = |end_here;
    full      = !end_found && PW'(room) <= count;

    // entries whose data goes into the word
    for (int p = 0; p < 8; p++)
      taken[p] = valid[p] && in_word[p] && !end_before[p] && (has_data[p] || !last[p]);

    drop      = 1'b0;
    err       = 1'b0;
    end_slot  = '0;
    end_bytes = '0;
    for (int p = 0; p < 8; p++) begin
      drop = drop || (end_at[p] && win_flags[p][6]);
      err  = err || (end_at[p] && win_flags[p][5]);
      end_slot  = end_slot | (end_at[p] ? 3'(fill + 3'(p)) : '0);
      end_bytes = end_bytes | (end_at[p] ? bytes_at[p] : '0);
    end

    eop   = end_found;
    close = eop || full;
    // an end without data after a full word closes the packet without a word
    bare  = fill == '0 && last[0] && !has_data[0];
  end

  // next read position and the row each bank reads there, from sums that do not wait
  // for the decision
  logic [PW-1:0]      rd_next;
  logic [7:0][RW-1:0] rows_next;

  // row of each bank at a position
  function automatic logic [7:0][RW-1:0] rows_at(input logic [PW-2:0] position);
    for (int k = 0; k < 8; k++)
      rows_at[k] = RW'(RW'(position >> 3) + RW'(k < int'(position[2:0])));
  endfunction

  always_comb begin
    logic [PW-1:0] at_room;
    at_room   = rd + PW'(room);
    rd_next   = '0;
    rows_next = '0;
    for (int p = 0; p < 8; p++) begin
      if (end_at[p]) begin
        rd_next   = rd_next | PW'(rd + PW'(p + 1));
        rows_next = rows_next | rows_at((PW-1)'(rd + PW'(p + 1)));
      end
    end
    if (full) begin
      rd_next   = rd_next | at_room;
      rows_next = rows_next | rows_at(at_room[PW-2:0]);
    end
    if (!close) begin
      rd_next   = rd_next | fifo_wr;
      rows_next = rows_next | rows_at(fifo_wr[PW-2:0]);
    end
  end

  // Word slots stay in the banks of the block FIFO, so slot s of a word is held in bank
  // rot + s. Every word of a packet has the rotation of its first block, and the stream turns
  // the word back. Bytes past the end of a packet keep old data for the stream to clear.
  logic [7:0] slot_write;
  logic [7:0] bank_write;

  always_comb begin
    for (int s = 0; s < 8; s++)
      slot_write[s] = 3'(s) >= fill && taken[3'(s) - fill];
    for (int k = 0; k < 8; k++)
      bank_write[k] = slot_write[3'(3'(k) - rot)];
  end

  // word slots on gated clocks
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic slot_clk;

    igr_clock_gate u_gate (
      .clk    (clk),
      .enable (bank_write[k]),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      word_data[k] <= bank_data[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd         <= '0;
      rd_rows    <= rows_at('0);
      flag_rows  <= rows_at('0);
      fill       <= '0;
      rot        <= '0;
      first      <= 1'b1;
      word_valid <= 1'b0;
      word_bare  <= 1'b0;
      word_sop   <= 1'b0;
      word_rot   <= '0;
      word_eop   <= 1'b0;
      word_err   <= 1'b0;
      word_slot  <= '0;
      word_bytes <= '0;
      done       <= 1'b0;
    end else begin
      rd         <= rd_next;
      rd_rows    <= rows_next;
      flag_rows  <= rows_next;
      word_valid <= (eop && !drop && !bare) || full;
      word_bare  <= bare && !drop;
      word_sop   <= first;
      word_rot   <= rot;
      word_eop   <= eop;
      word_err   <= err;
      word_slot  <= end_slot;
      word_bytes <= end_bytes;
      done       <= close;
      if (close) begin
        fill  <= '0;
        rot   <= rd_next[2:0];
        first <= eop;
      end else begin
        fill  <= 3'(fill + 3'(count));
      end
    end
  end

  // empty bytes of the last word, formed behind the register for the writer
  assign word_mty = 6'(7'd64 - 7'({word_slot, 3'b000}) - 7'(word_bytes));

  assign idle = count == '0 && fill == '0 && !word_valid && !word_bare;

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // cycle in which each entry became readable
  int unsigned   now;
  int unsigned   stamp [DEPTH];
  logic [PW-1:0] wr_seen;
  logic          wait_ok;
  logic [DEPTH-1:0] fresh;
  logic [PW-1:0]    popped;

  assign popped = rd_next - rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      now     <= 0;
      wr_seen <= '0;
    end else begin
      now     <= now + 1;
      wr_seen <= fifo_wr;
      for (int i = 0; i < DEPTH; i++)
        if (fresh[i])
          stamp[i] <= now;
    end
  end

  // After a packet is dropped in doubt, the write position has gone back to fifo_back, and the
  // entries from there on are new.
  logic [PW-1:0] fresh_from;
  logic          vetoed;

  always_ff @(posedge clk)
    vetoed <= !rst && fifo_veto;

  assign fresh_from = vetoed ? fifo_back : wr_seen;

  always_comb
    for (int i = 0; i < DEPTH; i++)
      fresh[i] = PW'((PW-1)'(i - int'(fresh_from))) < PW'(fifo_wr - fresh_from);

  // The block that completes a word, the last one taken in the cycle that closes the word, leaves
  // within two cycles of becoming readable, which with the nine fixed stages gives the latency of
  // eleven. The first blocks of a packet taken on trial can wait a cycle longer, behind the words
  // of the row in which it starts.
  always_comb begin
    wait_ok = 1'b1;
    for (int p = 0; p < 8; p++) begin
      int unsigned age;
      logic [PW-2:0] index;
      index = (PW-1)'(rd + PW'(p));
      age   = fresh[index] ? 0 : now - stamp[index];
      if (PW'(p) < popped && (age > 3 || (close && PW'(p + 1) == popped && age > 2)))
        wait_ok = 1'b0;
    end
  end

  // a drop after doubt marks an entry that the realigner has not yet taken
  a_veto_unread: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !fifo_veto || PW'(fifo_back - PW'(1) - rd_next) < PW'(fifo_wr - rd_next));
  a_fifo_wait: assert property (@(posedge clk) disable iff (rst || !reset_seen) wait_ok);
  // the next row may be written in full past the last entry
  a_fifo_room: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    count - popped + PW'(places) <= PW'({row_mask, 3'b111}) + PW'(1));

endmodule
