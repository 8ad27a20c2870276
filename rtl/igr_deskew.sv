module igr_deskew
  import igr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [1:0]        mode,
  input  logic              enable,
  input  logic [15:2]       am_spacing,
  input  logic [3:0][137:0] lane_word,
  output logic [3:0][131:0] row_blocks,
  output logic [3:0]        row_valid,
  output logic [3:0]        row_marker,
  output logic [3:0][1:0]   lane_number,
  output logic [3:0]        aligned,
  output logic [3:0]        fault_event,
  output logic [3:0][57:0]  seed,
  output logic [3:0]        seed_load
);

  localparam int SKEW_WORDS  = 28;
  localparam int IDLE_CYCLES = 64;

  // the partition has matched all six marker bytes, so M0 alone gives the number
  function automatic logic [2:0] marker_number(logic [7:0] m0);
    marker_number = '0;
    for (int n = 0; n < 8; n++) begin
      if (m0 == MARKER_M[n][7:0]) begin
        marker_number = 3'(n);
      end
    end
  endfunction

  // ports of the mode
  logic [3:0][3:0] port_lanes;
  logic [3:0][1:0] lane_unit;
  logic [7:0]      number_set;
  logic [2:0]      last_number;

  always_comb begin
    port_lanes  = '0;
    number_set  = '0;
    last_number = '0;
    for (int l = 0; l < 4; l++) begin
      lane_unit[l] = 2'(l);
    end
    unique case (mode)
      MODE_2X400G: begin
        port_lanes[0] = 4'b1111;
        number_set    = 8'h0f;
        last_number   = 3'd3;
        lane_unit     = '0;
      end
      MODE_4X200G: begin
        port_lanes[0] = 4'b0011;
        port_lanes[2] = 4'b1100;
        number_set    = 8'h03;
        last_number   = 3'd1;
        lane_unit     = {2'd2, 2'd2, 2'd0, 2'd0};
      end
      MODE_8X100G: begin
        port_lanes[0] = 4'b0001;
        port_lanes[1] = 4'b0010;
        port_lanes[2] = 4'b0100;
        port_lanes[3] = 4'b1000;
        number_set    = 8'h01;
      end
      default: ;
    endcase
  end

  // lane state
  logic [3:0][5:0]   write_pointer;
  logic [3:0][5:0]   read_pointer;
  logic [3:0][5:0]   idle_count;
  logic [3:0]        lock_held;
  logic [3:0][4:0]   history;
  logic [3:0]        read_enable;
  logic [3:0][137:0] row_word;
  logic [3:0][2:0]   number;

  // each lane's last marker, followed whatever the port does
  logic [3:0]        held;
  logic [3:0][5:0]   mark_pointer;
  logic [3:0][2:0]   mark_number;
  logic [3:0][4:0]   search_depth;
  logic [3:0]        matched;
  logic [3:0]        vouched;
  logic [3:0]        owed;

  // words each lane still writes before its last marker is old
  logic [14:0]       owing_age;
  logic [3:0][14:0]  words_until_old;
  logic [3:0]        marker_old;

  // port state
  logic [3:0] read_valid;

  // write side of each lane
  logic [3:0]      write;
  logic [3:0]      lockless;
  logic [3:0]      marker_write;
  logic [3:0][2:0] write_number;
  logic [3:0][5:0] occupancy;
  logic [3:0]      nonempty_next;
  logic [3:0]      timeout;
  logic [3:0]      lock_dropped;
  logic [3:0]      overflow;
  logic [3:0]      too_deep;
  logic [3:0]      counted;
  logic [3:0]      unread;
  logic [3:0]      history_full;
  logic [3:0]      row_flag;
  logic [3:0]      number_match;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      write[l]         = lane_word[l][WORD_VALID] & lane_word[l][WORD_LOCK];
      lockless[l]      = lane_word[l][WORD_VALID] & ~lane_word[l][WORD_LOCK];
      marker_write[l]  = write[l] & lane_word[l][WORD_MARKER];
      write_number[l]  = marker_number(lane_word[l][WORD_BLOCK0+2 +: 8]);
      occupancy[l]     = write_pointer[l] - read_pointer[l];
      nonempty_next[l] = write[l] | (occupancy[l] > 6'(read_enable[l]));
      timeout[l]       = ~lane_word[l][WORD_VALID] & (idle_count[l] == 6'(IDLE_CYCLES - 1));
      lock_dropped[l]  = lockless[l] | timeout[l];
      overflow[l]      = write[l] & occupancy[l][5];
      too_deep[l]      = held[l] & (search_depth[l] > 5'(SKEW_WORDS));
      counted[l]       = held[l] & ~too_deep[l];
      unread[l]        = occupancy[l] >= 6'(search_depth[l]);
      history_full[l]  = history[l] >= 5'(SKEW_WORDS);
      row_flag[l]      = row_word[l][WORD_MARKER];
      number_match[l]  = row_word[l][WORD_BLOCK0+2 +: 8] == MARKER_M[number[l]][7:0];
    end
  end

  // port search and faults
  // a port aligns in the cycle after its last marker is written, so the map check runs from registers
  logic [3:0]      complete;
  logic [3:0][7:0] numbers_held;
  logic [3:0]      map_error;
  logic [3:0]      skew_error;
  logic [3:0]      lane_error;
  logic [3:0]      port_locked;
  logic [3:0]      port_dropped;
  logic [3:0]      port_history;
  logic [3:0]      row_bad;
  logic [3:0]      fault;
  logic [3:0]      aligned_next;
  logic [3:0]      aligning;
  logic [3:0]      leaving;
  logic [3:0]      read_next;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      complete[u]     = (|port_lanes[u]) & (&(counted | ~port_lanes[u]));
      numbers_held[u] = '0;
      for (int l = 0; l < 4; l++) begin
        if (port_lanes[u][l]) begin
          numbers_held[u][mark_number[l]] = 1'b1;
        end
      end
      map_error[u]    = ~aligned[u] & complete[u] & (numbers_held[u] != number_set);
      lane_error[u]   = |(port_lanes[u] & (lockless | overflow | timeout));
      port_locked[u]  = &(lock_held | ~port_lanes[u]);
      port_dropped[u] = |(port_lanes[u] & lock_dropped);
      port_history[u] = &(history_full | ~port_lanes[u]);
      // a lane that has just locked or left reset may have written its marker of the row unseen, so an
      // unmatched marker is skew only if every lane had a full buffer of history when it came
      skew_error[u]   = ~aligned[u] & port_locked[u] & (|(port_lanes[u] & too_deep & ~matched & vouched));
      row_bad[u]      = ((|(port_lanes[u] & row_flag)) & ~(&(row_flag | ~port_lanes[u])))
                      | (|(port_lanes[u] & row_flag & ~number_match));
      if (aligned[u]) begin
        fault[u] = enable & (lane_error[u] | (read_valid[u] & row_bad[u]));
      end else begin
        fault[u] = enable & (skew_error[u] | map_error[u]);
      end
      aligned_next[u] = enable & ~fault[u] & (aligned[u] | (complete[u] & ~port_dropped[u]));
      aligning[u]     = aligned_next[u] & ~aligned[u];
      leaving[u]      = aligned[u] & ~aligned_next[u];
      read_next[u]    = aligned_next[u] & (&(nonempty_next | ~port_lanes[u]));
    end
  end

  // marker tracking
  // after skew, a lane that held no marker drops its next one if its last marker is old, so that only its late
  // marker of the same row is dropped. A leading lane whose marker of the row expired first owes nothing.
  logic [3:0] take;
  logic [3:0] owe;
  logic [3:0] release_marker;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      take[l]           = marker_write[l] & ~aligning[lane_unit[l]] & ~owed[l]
                        & ~(skew_error[lane_unit[l]] & ~held[l]);
      owe[l]            = skew_error[lane_unit[l]] & ~held[l] & ~marker_write[l] & marker_old[l];
      // a port that leaves alignment keeps the markers its reads have not reached
      release_marker[l] = too_deep[l] | skew_error[lane_unit[l]] | map_error[lane_unit[l]]
                        | (leaving[lane_unit[l]] & ~unread[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      idle_count    <= '0;
      lock_held     <= '0;
      history       <= '0;
      held          <= '0;
      owed          <= '0;
      read_enable   <= '0;
      aligned       <= '0;
      read_valid    <= '0;
      fault_event   <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        write_pointer[l] <= write_pointer[l] + 6'(write[l]);
        if (aligned_next[lane_unit[l]]) begin
          read_pointer[l] <= read_pointer[l] + 6'(read_enable[l]);
        end else if (take[l]) begin
          read_pointer[l] <= write_pointer[l];
        end else begin
          read_pointer[l] <= mark_pointer[l];
        end
        if (lane_word[l][WORD_VALID]) begin
          idle_count[l] <= '0;
        end else if (!timeout[l]) begin
          idle_count[l] <= idle_count[l] + 6'd1;
        end
        if (lane_word[l][WORD_VALID]) begin
          lock_held[l] <= lane_word[l][WORD_LOCK];
        end else if (timeout[l]) begin
          lock_held[l] <= 1'b0;
        end
        // a word without lock ends the lane's history, and a pause alone does not
        if (lockless[l]) begin
          history[l] <= '0;
          held[l]    <= 1'b0;
          owed[l]    <= 1'b0;
        end else begin
          if (write[l] && !history_full[l]) begin
            history[l] <= history[l] + 5'd1;
          end
          if (take[l]) begin
            held[l] <= 1'b1;
          end else if (release_marker[l]) begin
            held[l] <= 1'b0;
          end
          if (marker_write[l]) begin
            owed[l] <= 1'b0;
          end else if (owe[l]) begin
            owed[l] <= 1'b1;
          end
        end
        read_enable[l] <= read_next[lane_unit[l]];
      end
      // a fault takes the slot of the read already issued, so dec_fault follows the last block
      for (int u = 0; u < 4; u++) begin
        read_valid[u] <= enable & ~fault[u] & read_enable[u] & (|port_lanes[u]);
      end
      aligned     <= aligned_next;
      fault_event <= fault;
    end
  end

  // position, number and depth of each lane's marker
  // the depth is counted apart from the pointers to keep the subtractor off the search path
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (take[l]) begin
        mark_pointer[l] <= write_pointer[l];
        mark_number[l]  <= write_number[l];
        search_depth[l] <= 5'd1;
        matched[l]      <= 1'b0;
        vouched[l]      <= port_history[lane_unit[l]];
      end else begin
        if (write[l] && search_depth[l] != '1) begin
          search_depth[l] <= search_depth[l] + 5'd1;
        end
        if (complete[lane_unit[l]]) begin
          matched[l] <= 1'b1;
        end
        // a lane that stalls or resets fills the other buffers before its own timeout, so a marker kept
        // from an aligned port expires without an event
        if (leaving[lane_unit[l]]) begin
          vouched[l] <= 1'b0;
        end
      end
      if (aligning[lane_unit[l]]) begin
        number[l] <= mark_number[l];
      end
    end
  end

  // age of each lane's last marker
  // a lane's last marker is of the row before if it is at least S/4 words older than the marker that expires,
  // because markers are S/2 words apart on a locked lane and the expiring marker has 28 words after it
  always_ff @(posedge clk) begin
    owing_age <= 15'(am_spacing[15:2]) + 15'(SKEW_WORDS);
    for (int l = 0; l < 4; l++) begin
      if (marker_write[l]) begin
        words_until_old[l] <= owing_age;
      end else if (write[l] && !marker_old[l]) begin
        words_until_old[l] <= words_until_old[l] - 15'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_old <= '1;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (lockless[l]) begin
          marker_old[l] <= 1'b1;
        end else if (marker_write[l]) begin
          marker_old[l] <= 1'b0;
        end else if (write[l] && !marker_old[l]) begin
          marker_old[l] <= words_until_old[l] == 15'd1;
        end
      end
    end
  end

  // the word before a lane's marker seeds the descrambler of the last logical lane
  // a lane that locks on this marker wrote no word before it, so words without lock are taken too
  logic [3:0][57:0] last_block;
  logic [3:0][57:0] before_marker;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_word[l][WORD_VALID] && !lane_word[l][WORD_MARKER]) begin
        last_block[l] <= lane_word[l][WORD_BLOCK1+8 +: 58];
      end
      if (take[l]) begin
        before_marker[l] <= last_block[l];
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      seed[u] = '0;
      for (int l = 0; l < 4; l++) begin
        if (port_lanes[u][l] && number[l] == last_number) begin
          seed[u] = seed[u] | before_marker[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_load <= '0;
    end else begin
      seed_load <= aligning;
    end
  end

  // lane buffers
  igr_regfile_32x138 u_regfile0 (
    .clk   (clk),
    .wen   (write[0]),
    .waddr (write_pointer[0][4:0]),
    .wdata (lane_word[0]),
    .ren   (read_enable[0]),
    .raddr (read_pointer[0][4:0]),
    .rdata (row_word[0])
  );

  igr_regfile_32x138 u_regfile1 (
    .clk   (clk),
    .wen   (write[1]),
    .waddr (write_pointer[1][4:0]),
    .wdata (lane_word[1]),
    .ren   (read_enable[1]),
    .raddr (read_pointer[1][4:0]),
    .rdata (row_word[1])
  );

  igr_regfile_32x138 u_regfile2 (
    .clk   (clk),
    .wen   (write[2]),
    .waddr (write_pointer[2][4:0]),
    .wdata (lane_word[2]),
    .ren   (read_enable[2]),
    .raddr (read_pointer[2][4:0]),
    .rdata (row_word[2])
  );

  igr_regfile_32x138 u_regfile3 (
    .clk   (clk),
    .wen   (write[3]),
    .waddr (write_pointer[3][4:0]),
    .wdata (lane_word[3]),
    .ren   (read_enable[3]),
    .raddr (read_pointer[3][4:0]),
    .rdata (row_word[3])
  );

  // read stage, a bad row is dropped
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      row_blocks[l]  = row_word[l][131:0];
      row_marker[l]  = row_word[l][WORD_MARKER];
      lane_number[l] = number[l][1:0];
    end
    row_valid = read_valid & ~row_bad;
  end

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // invariants
  for (genvar l = 0; l < 4; l++) begin : g_lane_check
    // reads only find written words
    assert property (@(posedge clk) disable iff (rst || !reset_seen) read_enable[l] |-> occupancy[l] != 6'd0);

    // an aligned lane never holds more than its buffer
    assert property (@(posedge clk) disable iff (rst || !reset_seen) aligned[lane_unit[l]] |-> occupancy[l] <= 6'd32);

    // the partition flags only blocks of the marker table
    assume property (@(posedge clk) disable iff (rst || !reset_seen)
      lane_word[l][WORD_VALID] && lane_word[l][WORD_MARKER]
      |-> lane_word[l][WORD_BLOCK0+2 +: 8] == MARKER_M[marker_number(lane_word[l][WORD_BLOCK0+2 +: 8])][7:0]);
  end

  for (genvar u = 0; u < 4; u++) begin : g_unit_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) read_valid[u] |-> aligned[u]);
  end

  // the mode only changes while the datapath is closed
  assume property (@(posedge clk) disable iff (rst || !reset_seen) enable && $past(enable) |-> mode == $past(mode));

endmodule
