module igr_track
  import igr_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 32,
  parameter int WAIT_LIMIT = 2,
  parameter bit PROVISIONAL = 1'b1,
  parameter int RW = (DEPTH > 8) ? $clog2(DEPTH / 8) : 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         enable,
  input  logic [WIDTH-1:0]             dec_valid,
  input  logic [WIDTH-1:0][2:0]        dec_kind,
  input  logic [WIDTH-1:0][2:0]        dec_nbytes,
  input  logic [WIDTH-1:0][63:0]       dec_data,
  input  logic                         dec_fault,
  input  logic                         done,
  input  logic [3:0]                   places,
  output logic [7:0][63:0]             put_data_n,
  output logic [7:0][6:0]              put_flags,
  output logic [7:0]                   put_write,
  output logic [7:0][RW-1:0]           put_row,
  output logic [$clog2(DEPTH):0]       fifo_wr,
  output logic [3:0]                   drops,
  output logic                         open,
  output logic                         veto,
  output logic [RW-1:0]                veto_row,
  output logic [2:0]                   veto_bank,
  output logic [7:0]                   back_write,
  output logic [7:0][RW-1:0]           back_row,
  output logic [$clog2(DEPTH):0]       back_at
);

  // entry flags: {drop, err, last, has_data, nbytes[2:0]}, with nbytes 0 for eight bytes
  localparam int PW   = $clog2(DEPTH) + 1;
  localparam int CW   = $clog2(WIDTH + 1);

  logic [2:0] wr_low;
  logic [2:0] fill;
  logic       big;
  logic [3:0] work;
  logic       trial;
  logic [1:0] doubt;

  assign wr_low = fifo_wr[2:0];

  // Rows held back a cycle. The copy is loaded with every row, so that holding one only selects it
  // in the next cycle.
  logic                   held;
  logic                   hold;
  logic [WIDTH-1:0]       last_valid;
  logic [WIDTH-1:0][2:0]  last_kind;
  logic [WIDTH-1:0][2:0]  last_nbytes;
  logic [WIDTH-1:0][63:0] last_data;
  logic                   last_fault;
  logic [WIDTH-1:0]       row_valid;
  logic [WIDTH-1:0][2:0]  row_kind;
  logic [WIDTH-1:0][2:0]  row_nbytes;
  logic [WIDTH-1:0][63:0] row_data;
  logic                   row_fault;

  always_ff @(posedge clk) begin
    last_valid  <= dec_valid;
    last_kind   <= dec_kind;
    last_nbytes <= dec_nbytes;
    last_data   <= dec_data;
    last_fault  <= dec_fault;
  end

  // The data has a select of its own, so that the select of the block kinds, which starts the
  // admission, does not drive the 64 data bits of every block as well.
  logic again;
  logic held_data;

  assign again      = PROVISIONAL && held;
  assign row_valid  = again ? last_valid : dec_valid;
  assign row_kind   = again ? last_kind : dec_kind;
  assign row_nbytes = again ? last_nbytes : dec_nbytes;
  assign row_data   = (PROVISIONAL && held_data) ? last_data : dec_data;
  assign row_fault  = again ? last_fault : dec_fault;

  logic arriving;

  assign arriving = |dec_valid;

  // block classes
  logic [WIDTH-1:0] is_data;
  logic [WIDTH-1:0] is_term;
  logic [WIDTH-1:0] is_start;
  logic [WIDTH-1:0] is_end;
  logic [WIDTH-1:0] term_bytes;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      is_data[j]  = row_valid[j] && row_kind[j] == KIND_DATA;
      is_term[j]  = row_valid[j] && row_kind[j] == KIND_TERM;
      is_start[j] = row_valid[j] && row_kind[j] == KIND_START;
      is_end[j]   = row_valid[j] && row_kind[j] != KIND_DATA;
      term_bytes[j] = is_term[j] && row_nbytes[j] != 3'd0;
    end
  end

  // carried packet up to its first non-data block
  logic [WIDTH-1:0] before_end;
  logic [WIDTH-1:0] carry_data;
  logic [WIDTH-1:0] carry_end;
  logic [WIDTH-1:0] carry_last_data;
  logic             carry_ends;
  logic             carry_bytes;
  logic             carry_error;
  logic             close;
  logic             bare;

  always_comb begin
    logic run;
    run = 1'b1;
    for (int j = 0; j < WIDTH; j++) begin
      before_end[j] = run;
      run = run && !is_end[j];
    end
    for (int j = 0; j < WIDTH; j++) begin
      carry_data[j] = open && is_data[j] && before_end[j];
      carry_end[j]  = open && is_end[j] && before_end[j];
    end
    for (int j = 0; j < WIDTH; j++) begin
      carry_last_data[j] = carry_data[j];
      for (int i = j + 1; i < WIDTH; i++)
        if (carry_data[i])
          carry_last_data[j] = 1'b0;
    end
    carry_ends  = |carry_end;
    carry_bytes = |(carry_end & term_bytes);
    carry_error = |(carry_end & ~is_term);
    close       = open && !carry_ends && (row_fault || !enable);
    bare        = (carry_ends && !carry_bytes) || close;
  end

  // last start of the row, and whether its packet runs past the row
  logic [WIDTH-1:0] end_after;
  logic [WIDTH-1:0] new_data;
  logic             cont;

  always_comb begin
    logic ended;
    ended = 1'b0;
    for (int j = WIDTH - 1; j >= 0; j--) begin
      end_after[j] = ended;
      ended = ended || is_end[j];
    end
    cont = 1'b0;
    for (int j = 0; j < WIDTH; j++)
      if (is_start[j] && !end_after[j])
        cont = 1'b1;
    for (int j = 0; j < WIDTH; j++)
      new_data[j] = cont && is_data[j] && !end_after[j];
  end

  // Data blocks ahead of and behind each place, counted straight from the block classes. The
  // counts below then take the one that the first and the last end of the row pick, in parallel
  // with finding those ends, in place of counting the masked blocks after them.
  logic [WIDTH:0][CW-1:0]   data_before;
  logic [WIDTH-1:0][CW-1:0] data_after;

  always_comb
    for (int p = 0; p <= WIDTH; p++) begin
      data_before[p] = '0;
      for (int j = 0; j < p; j++)
        data_before[p] = data_before[p] + CW'(is_data[j]);
    end

  always_comb
    for (int p = 0; p < WIDTH; p++) begin
      data_after[p] = '0;
      for (int j = p + 1; j < WIDTH; j++)
        data_after[p] = data_after[p] + CW'(is_data[j]);
    end

  // first and last end of the row, one-hot
  logic [WIDTH-1:0] first_end;
  logic [WIDTH-1:0] last_end;
  logic             no_end;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      first_end[j] = is_end[j] && before_end[j];
      last_end[j]  = is_end[j] && !end_after[j];
    end
    no_end = !(|is_end);
  end

  // Each outcome of the carried packet, worked out for every place of its end and for a row
  // without one: the fill with its end's bytes, the FIFO entries it takes and the items it hands
  // the realigner. A word counts in the row of its eighth block. A packet end counts apart unless
  // its block is the eighth of a word written in the same row.
  logic              halt;
  logic [WIDTH:0]    pick;
  logic [WIDTH:0][3:0]    pick_filled;
  logic [WIDTH:0][CW:0]   pick_entries;
  logic [WIDTH:0][1:0]    pick_ahead;

  assign halt = row_fault || !enable;

  always_comb begin
    for (int p = 0; p < WIDTH; p++) begin
      logic alone;
      alone = data_before[p] == '0;
      pick[p]         = open && first_end[p];
      pick_filled[p]  = 4'(fill) + 4'(data_before[p]) + 4'(term_bytes[p]);
      pick_entries[p] = (CW+1)'(data_before[p]) + (CW+1)'(term_bytes[p] || alone);
      pick_ahead[p]   = 2'(pick_filled[p][3])
                      + 2'(pick_filled[p][2:0] != 3'd0 || (alone && !term_bytes[p]));
    end
    pick[WIDTH]         = open && no_end;
    pick_filled[WIDTH]  = 4'(fill) + 4'(data_before[WIDTH]);
    pick_entries[WIDTH] = (CW+1)'(data_before[WIDTH]) + (CW+1)'(halt && data_before[WIDTH] == '0);
    pick_ahead[WIDTH]   = 2'(pick_filled[WIDTH][3])
                        + 2'(halt && (pick_filled[WIDTH][2:0] != 3'd0 || data_before[WIDTH] == '0));
  end

  // data count of the carried packet and of the packet that the row opens
  logic [CW-1:0] carry_count;
  logic [CW-1:0] new_count;
  logic [CW:0]   carry_entries;
  logic [3:0]    total;
  logic          runt;
  logic [1:0]    ahead;

  always_comb begin
    carry_count   = '0;
    carry_entries = '0;
    ahead         = '0;
    for (int p = 0; p <= WIDTH; p++)
      if (pick[p]) begin
        carry_count   = carry_count | data_before[p];
        carry_entries = carry_entries | pick_entries[p];
        ahead         = ahead | pick_ahead[p];
      end
    new_count = '0;
    for (int p = 0; p < WIDTH; p++)
      if (last_end[p] && is_start[p])
        new_count = new_count | data_after[p];
    total = 4'(fill) + 4'(carry_count);
    runt  = !big && !total[3];
  end

  // admission against the words the realigner finishes ahead of a new packet, decided for each
  // outcome before the pick
  logic [3:0]     work_now;
  logic [3:0]     work_next;
  logic           admit;
  logic [3:0]     busy;
  logic [3:0]     room_for;
  logic [WIDTH:0] pick_fits;
  logic [WIDTH:0] pick_near;
  logic [WIDTH:0] pick_keep;
  logic [WIDTH:0] pick_slow;
  logic [WIDTH:0] pick_short;
  logic [WIDTH:0] pick_settle;
  logic           fits;
  logic           near;
  logic           reject;
  logic           defer;
  logic           late;
  logic           ends;
  logic           keeps;
  logic           settles;
  logic           second;
  logic           slow_end;
  logic           slow_trial;
  logic [1:0]     handed;
  logic           doubt_word;

  always_comb begin
    busy     = (work_now == '0) ? 4'd1 : work_now;
    room_for = (busy > 4'(WAIT_LIMIT + 1)) ? '0 : 4'(WAIT_LIMIT + 1) - busy;
  end

  // A packet that would leave one word too many waiting is still taken on trial, because its own
  // first word is only finished in a later row. It is kept if that row leaves the backlog within
  // the limit, or if it ends there with a single word. If it ends there with two words, its first
  // word is written with the drop flag and the rest of it is ignored. Otherwise the backlog stands
  // at three with its first word last, so that word leaves the FIFO three cycles later, and the
  // decision waits for the next two cycles (doubt). The packet is kept as soon as a cycle brings
  // no word of it, or it ends with a single word. It is dropped if it ends with two words, or if
  // the second cycle brings another word of it: the first word's last entry is then marked with
  // the drop flag in the FIFO (veto) before the realigner reaches it, the write position goes back
  // to the entry after it, and the rest of the packet is ignored.
  assign work_now = work - 4'(done);

  always_comb begin
    for (int p = 0; p <= WIDTH; p++) begin
      pick_fits[p] = 4'(pick_ahead[p]) <= room_for;
      pick_near[p] = PROVISIONAL && 4'(pick_ahead[p]) <= room_for + 4'd1;
      pick_keep[p] = pick_ahead[p] == '0 || pick_fits[p] || ((p < WIDTH || halt) && pick_near[p]);
    end

    // Packets of 65 to 79 and of 129 bytes may run below line rate. One that ends in doubt is dropped
    // rather than kept or held, and one that fails its trial is not held. The end's word is the
    // packet's second in the first cycle of doubt and after a cycle with no word of it, else its third.
    second = doubt == 2'd2 || !doubt_word;
    for (int p = 0; p < WIDTH; p++) begin
      logic [3:0] blocks;
      blocks        = 4'(fill) + 4'(data_before[p]);
      pick_slow[p]  = is_term[p] && (second ? blocks == 4'd1 || (blocks == 4'd0 && term_bytes[p])
                                               || (blocks == 4'd8 && row_nbytes[p] == 3'd1)
                                            : blocks == 4'd0 && row_nbytes[p] == 3'd1);
      pick_short[p] = is_term[p] && (blocks == 4'd9 || (blocks == 4'd8 && term_bytes[p]));
      pick_settle[p] = pick_keep[p] && !pick_slow[p];
    end
    pick_slow[WIDTH]   = 1'b0;
    pick_short[WIDTH]  = 1'b0;
    pick_settle[WIDTH] = pick_keep[WIDTH] && (pick_ahead[WIDTH] != '0 || doubt == 2'd1 || halt);
    ends   = carry_ends || close;
    keeps  = |(pick & pick_keep);
    reject = PROVISIONAL && trial && !keeps && ends;
    defer  = PROVISIONAL && trial && !keeps && !ends;
    settles    = |(pick & pick_settle);
    slow_end   = |(pick & pick_slow);
    slow_trial = |(pick & pick_short);
    late   = PROVISIONAL && doubt != '0 && !settles && (ends || doubt == 2'd1);
    // a row that carries no packet hands nothing ahead
    fits      = !open || |(pick & pick_fits);
    near      = !open || |(pick & pick_near);
    // a packet dropped on trial hands over one word, so a start behind it goes on trial; behind a
    // packet dropped after doubt the backlog is at most two
    admit     = cont && enable && !row_fault && (fits || near || reject || late);
    handed    = reject ? 2'd1 : late ? 2'd0 : ahead;
    // A row that would drop any other packet after its trial or doubt is held for a cycle instead,
    // but not twice in a run. The realigner finishes a word in that cycle, so the row then fits.
    hold      = PROVISIONAL && !again && !halt && ((late && !slow_end) || (reject && !slow_trial));
    // a packet dropped in the second cycle of doubt takes back the word it handed in the first
    work_next = hold ? work_now : work_now + 4'(handed) - 4'(late && doubt == 2'd1 && doubt_word);
  end

  // Entries of the row, in order. An end without data that follows data in the same row
  // marks the last data block instead of taking an entry of its own.
  logic [WIDTH-1:0]         entry;
  logic [WIDTH-1:0][6:0]    entry_flags;
  logic [WIDTH-1:0][7:0]    entry_bank;
  logic                     close_alone;
  logic                     end_alone;

  // Entries, flags and banks as the row stands, and as it stands when the packet on trial is
  // dropped and keeps only its first word. The drop selects one set after the bank rotation, so
  // that the late decision stays off the rotation chain.
  logic [WIDTH-1:0]         entry_kept;
  logic [WIDTH-1:0]         entry_cut;
  logic [WIDTH-1:0][6:0]    flags_kept;
  logic [WIDTH-1:0][6:0]    flags_cut;
  logic [WIDTH-1:0][7:0]    bank_kept;
  logic [WIDTH-1:0][7:0]    bank_cut;
  logic [WIDTH-1:0][7:0]    bank_late;

  always_comb begin
    end_alone   = carry_count == '0;
    close_alone = close && end_alone;
    for (int j = 0; j < WIDTH; j++) begin
      logic last;
      logic err;
      last = bare && carry_last_data[j];
      err  = last && (close || carry_error);
      entry_kept[j] = carry_data[j] || (carry_end[j] && (term_bytes[j] || end_alone)) || new_data[j];
      entry_cut[j]  = (carry_data[j] && 4'(fill) + 4'(data_before[j]) < 4'd8) || new_data[j];
      if (is_data[j])
        flags_kept[j] = {last && runt, err, last, 4'b1000};
      else if (is_term[j])
        flags_kept[j] = {runt, 1'b0, 1'b1, term_bytes[j], row_nbytes[j]};
      else
        flags_kept[j] = {runt, 1'b1, 1'b1, 4'd0};
      flags_cut[j] = flags_kept[j];
      if (carry_data[j] && 4'(fill) + 4'(data_before[j]) == 4'd7)
        flags_cut[j] = {1'b1, 1'b0, 1'b1, 4'b1000};
    end
  end

  // bank of each entry as a one-hot word, rotated once per entry before it; a packet dropped
  // after doubt leaves only the new packet's entries, from the entry after its first word
  logic [PW-1:0] back_wr;

  always_comb begin
    logic [7:0] kept;
    logic [7:0] cut;
    logic [7:0] back;
    kept = 8'(1) << wr_low;
    cut  = kept;
    back = 8'(1) << back_wr[2:0];
    for (int j = 0; j < WIDTH; j++) begin
      bank_kept[j] = kept;
      bank_cut[j]  = cut;
      bank_late[j] = back;
      if (entry_kept[j])
        kept = {kept[6:0], kept[7]};
      if (entry_cut[j])
        cut = {cut[6:0], cut[7]};
      if (new_data[j])
        back = {back[6:0], back[7]};
    end
  end

  assign entry       = late ? new_data : reject ? entry_cut : entry_kept;
  assign entry_flags = reject ? flags_cut : flags_kept;
  assign entry_bank  = late ? bank_late : reject ? bank_cut : bank_kept;

  // Placement over the eight banks of the storage. The next places of the active width are
  // written in every cycle, entries or not, and only those taken into fifo_wr count. The
  // admission keeps these places clear of unread entries.
  logic [RW-1:0] wr_row;
  logic [RW-1:0] back_top;

  assign wr_row   = RW'(fifo_wr[PW-2:0] >> 3);
  assign back_top = RW'(back_wr[PW-2:0] >> 3);

  // A bank below the write position takes the next row. The places from the position that a packet
  // dropped after doubt goes back to are given apart, and the FIFO writes them as well in that cycle,
  // so that the late decision only adds a term to each place's write enable. A place of either set
  // that lies past the new write position holds no entry, whatever it is given.
  always_comb
    for (int k = 0; k < 8; k++) begin
      put_row[k]    = RW'(wr_row + RW'(k < int'(wr_low)));
      put_write[k]  = 4'(3'(3'(k) - wr_low)) < places;
      back_row[k]   = RW'(back_top + RW'(k < int'(back_wr[2:0])));
      back_write[k] = 4'(3'(3'(k) - back_wr[2:0])) < places;
    end

  // The data goes out inverted, as the FIFO holds it, so that the select takes the decode
  // flops' outputs as they are. A place without an entry gets all ones, which no read counts.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      put_data_n[k] = '0;
      put_flags[k]  = '0;
      for (int j = 0; j < WIDTH; j++) begin
        if (entry[j] && entry_bank[j][k]) begin
          put_data_n[k] = put_data_n[k] | ~row_data[j];
          put_flags[k] = put_flags[k] | entry_flags[j];
        end
      end
      if (close_alone && !late && wr_low == 3'(k))
        put_flags[k] = {runt, 1'b1, 1'b1, 4'd0};
    end
  end

  // starts of the row
  logic [CW-1:0] start_count;

  always_comb begin
    start_count = '0;
    for (int j = 0; j < WIDTH; j++)
      start_count = start_count + CW'(is_start[j]);
  end

  // packet state
  logic [PW-1:0] wr_carry;
  logic [PW-1:0] wr_both;

  logic [PW-1:0] wr_reject;
  logic [PW-1:0] wr_after;
  logic [PW-1:0] wr_back;
  logic [PW-1:0] veto_at;

  // both write positions are formed before the admission settles
  assign wr_carry  = fifo_wr + PW'(carry_entries);
  assign wr_both   = fifo_wr + PW'(carry_entries) + PW'(new_count);
  assign wr_reject = fifo_wr + PW'(4'd8 - 4'(fill));
  assign wr_after  = wr_reject + PW'(new_count);
  assign wr_back   = back_wr + PW'(new_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      open    <= 1'b0;
      fill    <= '0;
      big     <= 1'b0;
      work    <= '0;
      fifo_wr <= '0;
      trial   <= 1'b0;
      doubt   <= '0;
      held    <= 1'b0;
      held_data <= 1'b0;
    end else if (hold) begin
      held      <= 1'b1;
      held_data <= 1'b1;
      work      <= work_next;
    end else begin
      held      <= held && arriving;
      held_data <= held && arriving;
      if (late)
        fifo_wr <= admit ? wr_back : back_wr;
      else if (reject)
        fifo_wr <= admit ? wr_after : wr_reject;
      else
        fifo_wr <= admit ? wr_both : wr_carry;
      work <= work_next;
      if (admit)
        trial <= PROVISIONAL && !fits && !late;
      else if (carry_ends || close || ahead != '0)
        trial <= 1'b0;
      // doubt runs for the two cycles after the first word's row, and ends once the packet is kept
      // or dropped
      if (defer)
        doubt <= 2'd2;
      else if (doubt == 2'd2 && !settles && !ends)
        doubt <= 2'd1;
      else
        doubt <= '0;
      if (admit) begin
        open <= 1'b1;
        fill <= 3'(new_count);
        big  <= 1'b0;
      end else if (carry_ends || close || reject || late) begin
        open <= 1'b0;
      end else begin
        fill <= total[2:0];
        big  <= big || total[3];
      end
    end
  end

  // Where a packet in doubt would be cut back to, and the entry that ends its first word. These
  // registers have no reset, since doubt, which alone reads them, is cleared by it.
  assign veto_at = back_wr - PW'(1);

  always_ff @(posedge clk) begin
    if (defer)
      back_wr <= wr_reject;
    if (!hold)
      doubt_word <= ahead != '0;
  end

  // the FIFO place of the first word's last entry, marked at the edge that ends the drop's cycle,
  // so that the realigner sees the mark when it reaches the entry a cycle later at the earliest
  assign veto      = late && (again || halt || slow_end);
  assign veto_row  = RW'(veto_at[PW-2:0] >> 3);
  assign veto_bank = veto_at[2:0];
  assign back_at   = back_wr;

  // Dropped packets of a row: the carried packet if it ends short, and every start but an admitted
  // one. The sum is formed a cycle after the row so that the admission path does not feed an adder.
  logic          drop_carried;
  logic [CW-1:0] drop_starts;
  logic          drop_admitted;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_carried  <= 1'b0;
      drop_starts   <= '0;
      drop_admitted <= 1'b0;
      drops         <= '0;
    end else begin
      drop_carried  <= !hold && (((carry_ends || close) && runt) || reject || late);
      drop_starts   <= hold ? '0 : start_count;
      drop_admitted <= admit && !hold;
      drops         <= 4'(drop_starts) + 4'(drop_carried) - 4'(drop_admitted);
    end
  end

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // the cycle after a hold, in which the held row is taken again
  logic retry;

  always @(posedge clk)
    retry <= hold && !rst;

  a_work_no_underflow: assert property (@(posedge clk) disable iff (rst || !reset_seen) work >= 4'(done));
  a_admit_has_start: assert property (@(posedge clk) disable iff (rst || !reset_seen) !drop_admitted || drop_starts != '0);
  // no word waits more than two cycles for the realigner
  a_work_bounded: assert property (@(posedge clk) disable iff (rst || !reset_seen) hold || busy + 4'(handed) <= 4'(WAIT_LIMIT + 2));
  // a packet in doubt has its first word last of three waiting, so the mark reaches it in time
  a_doubt_three: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !defer || (work_now == 4'(WAIT_LIMIT + 1) && ahead == 2'd1));
  a_doubt_holds: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    doubt != 2'd2 || work_now == 4'(WAIT_LIMIT + 1) - 4'(retry));
  a_doubt_backlog: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    doubt != 2'd1 || (work_now + 4'(retry) >= 4'(WAIT_LIMIT) && work_now + 4'(retry) <= 4'(WAIT_LIMIT + 1)));
  // a held row gains a finished word and is then kept
  a_held_gains: assert property (@(posedge clk) disable iff (rst || !reset_seen) !retry || done);
  a_held_copies: assert property (@(posedge clk) disable iff (rst || !reset_seen) held_data == held);
  // the mark, formed without the hold for timing, is a drop after doubt that is not held
  a_veto_not_held: assert property (@(posedge clk) disable iff (rst || !reset_seen) veto == (late && !hold));
  a_hold_alone: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(hold && defer));
  a_held_kept: assert property (@(posedge clk) disable iff (rst || !reset_seen) !retry || !(reject || late));

endmodule
