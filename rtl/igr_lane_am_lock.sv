module igr_lane_am_lock
  import igr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [14:0]  half_spacing,
  input  logic [131:0] blocks,
  input  logic         blocks_valid,
  input  logic         block_lock,
  input  logic         restart,
  input  logic         overflow,
  output logic [137:0] word,
  output logic         am_lock,
  output logic         am_loss
);

  // the six M bytes decide, BIP7 is not looked at
  function automatic logic [3:0] find_marker(
    input logic [1:0]  header,
    input logic [23:0] low,
    input logic [23:0] high
  );
    logic [7:0] match;
    logic [2:0] number;
    logic       found;
    for (int n = 0; n < 8; n++) begin
      match[n] = low == MARKER_M[n];
    end
    number = '0;
    for (int n = 0; n < 8; n++) begin
      if (match[n]) begin
        number = number | 3'(n);
      end
    end
    found = |match && header == SH_CONTROL && high == ~low;
    return {found, number};
  endfunction

  function automatic logic [7:0] block_parity(input logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int m = 0; m < 8; m++) begin
      parity = parity ^ block[2 + 8 * m +: 8];
    end
    parity[3] = parity[3] ^ block[0];
    parity[4] = parity[4] ^ block[1];
    return parity;
  endfunction

  logic        in_valid;
  logic        in_locked;
  logic [65:0] in_block0;
  logic [65:0] in_block1;
  logic        in_found0;
  logic        in_found1;
  logic [2:0]  in_number0;
  logic [2:0]  in_number1;
  logic [7:0]  in_parity_both;
  logic [7:0]  in_parity1;
  logic [7:0]  in_check1;

  logic        confirm;
  logic [2:0]  lane_number;
  logic        position;
  logic [14:0] word_count;
  logic        slot;
  logic [1:0]  bad_count;
  logic [7:0]  bip;

  logic        take;
  logic        searching;
  logic        first0;
  logic        first1;
  logic        at_slot;
  logic        slot_good;
  logic        slot_bad;
  logic        bip_mismatch;
  logic        hit0;
  logic        hit1;
  logic        error0;
  logic        error1;
  logic        lock_next;
  logic [14:0] count_step;

  logic [65:0] hold_block;
  logic        hold_hit;
  logic        hold_error;

  // marker detection and block parity
  always_ff @(posedge clk) begin
    in_valid                <= blocks_valid && !restart;
    in_locked               <= block_lock && !restart;
    in_block0               <= blocks[65:0];
    in_block1               <= blocks[131:66];
    {in_found0, in_number0} <= find_marker(blocks[1:0], blocks[25:2], blocks[57:34]);
    {in_found1, in_number1} <= find_marker(blocks[67:66], blocks[91:68], blocks[123:100]);
    in_parity_both          <= block_parity(blocks[65:0]) ^ block_parity(blocks[131:66]);
    in_parity1              <= block_parity(blocks[131:66]);
    in_check1               <= block_parity(blocks[65:0]) ^ blocks[99:92];
  end

  // an overflow drops the word and restarts the search
  assign take      = in_valid && !overflow;
  assign searching = !confirm && !am_lock;
  assign first0    = take && searching && in_found0;
  assign first1    = take && searching && !in_found0 && in_found1;
  assign at_slot   = take && !searching && slot;

  always_comb begin
    if (position) begin
      slot_good    = at_slot && in_found1 && in_number1 == lane_number;
      bip_mismatch = |(bip ^ in_check1);
    end else begin
      slot_good    = at_slot && in_found0 && in_number0 == lane_number;
      bip_mismatch = |(bip ^ in_block0[33:26]);
    end
  end

  assign slot_bad = at_slot && !slot_good;
  assign hit0     = first0 || (slot_good && !position);
  assign hit1     = first1 || (slot_good && position);
  assign error0   = slot_good && bip_mismatch && !position;
  assign error1   = slot_good && bip_mismatch && position;

  always_comb begin
    if (!in_locked || overflow) begin
      lock_next = 1'b0;
    end else if (confirm && slot_good) begin
      lock_next = 1'b1;
    end else if (am_lock && slot_bad && bad_count == 2'd3) begin
      lock_next = 1'b0;
    end else begin
      lock_next = am_lock;
    end
  end

  // marker lock, cleared without a count by a restart
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      am_lock <= 1'b0;
      am_loss <= 1'b0;
    end else begin
      am_lock <= lock_next;
      am_loss <= am_lock && !lock_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart || !in_locked || overflow || at_slot) begin
      confirm <= 1'b0;
    end else if (first0 || first1) begin
      confirm <= 1'b1;
    end
  end

  // a new block alignment starts again without re-phase, so no stale block1 is sent
  always_ff @(posedge clk) begin
    if (rst || restart || !in_locked) begin
      position <= 1'b0;
    end else if (first0 || first1) begin
      position <= first1;
    end
  end

  always_ff @(posedge clk) begin
    if (first0) begin
      lane_number <= in_number0;
    end else if (first1) begin
      lane_number <= in_number1;
    end
    if (slot_good) begin
      bad_count <= '0;
    end else if (slot_bad) begin
      bad_count <= bad_count + 2'd1;
    end
  end

  // marker positions are S/2 words apart, and a spacing made shorter in lock takes effect at once
  assign count_step = word_count + 15'd1;

  always_ff @(posedge clk) begin
    if (take) begin
      if (first0 || first1 || at_slot) begin
        word_count <= 15'd1;
        slot       <= half_spacing <= 15'd1;
      end else begin
        word_count <= count_step;
        slot       <= count_step >= half_spacing;
      end
    end
  end

  // parity from the last marker, which is included
  always_ff @(posedge clk) begin
    if (take) begin
      if (first0 || (at_slot && !position)) begin
        bip <= in_parity_both;
      end else if (first1 || at_slot) begin
        bip <= in_parity1;
      end else begin
        bip <= bip ^ in_parity_both;
      end
    end
  end

  // with markers in block1, block1 waits for the next word
  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_block <= in_block1;
      hold_hit   <= hit1;
      hold_error <= error1;
    end
  end

  always_ff @(posedge clk) begin
    word[WORD_VALID] <= in_valid && !restart;
    if (position) begin
      word[WORD_BLOCK0 +: 66] <= hold_block;
      word[WORD_BLOCK1 +: 66] <= in_block0;
      word[WORD_MARKER]       <= hold_hit;
      word[WORD_BIP_ERR]      <= hold_error;
      word[WORD_HDR_ERR0]     <= hold_block[0] ~^ hold_block[1];
      word[WORD_HDR_ERR1]     <= in_block0[0] ~^ in_block0[1];
      word[WORD_LOCK]         <= am_lock && !overflow;
    end else begin
      word[WORD_BLOCK0 +: 66] <= in_block0;
      word[WORD_BLOCK1 +: 66] <= in_block1;
      word[WORD_MARKER]       <= hit0;
      word[WORD_BIP_ERR]      <= error0;
      word[WORD_HDR_ERR0]     <= in_block0[0] ~^ in_block0[1];
      word[WORD_HDR_ERR1]     <= in_block1[0] ~^ in_block1[1];
      word[WORD_LOCK]         <= lock_next;
    end
  end

endmodule
