module igr_lane_block_lock (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         restart,
  input  logic [131:0] lane_data,
  input  logic         lane_valid,
  output logic [131:0] blocks,
  output logic         word_valid,
  output logic         block_lock,
  output logic         block_loss
);

  logic [131:0] in_data;
  logic         in_valid;
  logic [6:0]   in_shift;
  logic         in_drop;
  logic [64:0]  prev_tail;
  logic [196:0] window;
  logic [6:0]   offset;
  logic [138:0] coarse_next;
  logic [138:0] coarse;
  logic [2:0]   coarse_shift;
  logic         coarse_valid;
  logic         blocks_valid;
  logic         header0_ok;
  logic         header1_ok;
  logic [6:0]   invalid_total;
  logic         slip;
  logic [8:0]   word_count;
  logic [6:0]   invalid_count;

  // input registers, each word takes its shift along so the offset drives no wide fan-out
  always_ff @(posedge clk) begin
    in_data  <= lane_data;
    in_valid <= lane_valid;
    in_shift <= offset;
    in_drop  <= slip;
    if (in_valid) begin
      prev_tail <= in_data[131:67];
    end
  end

  // earliest bit at index 0, offset 65 is the current word alone
  assign window = {in_data, prev_tail};

  // coarse shift in steps of eight bits
  always_comb begin
    case (in_shift[6:3])
      4'd0:    coarse_next = window[138:0];
      4'd1:    coarse_next = window[146:8];
      4'd2:    coarse_next = window[154:16];
      4'd3:    coarse_next = window[162:24];
      4'd4:    coarse_next = window[170:32];
      4'd5:    coarse_next = window[178:40];
      4'd6:    coarse_next = window[186:48];
      4'd7:    coarse_next = window[194:56];
      default: coarse_next = {6'd0, window[196:64]};
    endcase
  end

  // a slip drops the words cut at the old offset in all three stages, a restart the words behind the input registers
  always_ff @(posedge clk) begin
    coarse       <= coarse_next;
    coarse_shift <= in_shift[2:0];
    coarse_valid <= in_valid && !in_drop && !slip && !restart;
    blocks       <= 132'(coarse >> coarse_shift);
    blocks_valid <= coarse_valid && !slip && !restart;
  end

  // headers of a word are judged together, block0 first
  assign header0_ok    = blocks[0] ^ blocks[1];
  assign header1_ok    = blocks[66] ^ blocks[67];
  assign invalid_total = invalid_count + 7'(!header0_ok) + 7'(!header1_ok);

  // out of lock any invalid header slips, in lock 65 within a 1024 header window
  always_comb begin
    if (block_lock) begin
      slip = blocks_valid && invalid_total >= 7'd65;
    end else begin
      slip = blocks_valid && !(header0_ok && header1_ok);
    end
  end

  // counts start on a word boundary, so 64 headers are 32 words and a window is 512
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      block_lock    <= 1'b0;
      offset        <= '0;
      word_count    <= '0;
      invalid_count <= '0;
    end else if (restart) begin
      // the offset is kept, since the outage that caused the restart need not move it
      block_lock    <= 1'b0;
      word_count    <= '0;
      invalid_count <= '0;
    end else if (slip) begin
      block_lock    <= 1'b0;
      offset        <= (offset == 7'd65) ? 7'd0 : offset + 7'd1;
      word_count    <= '0;
      invalid_count <= '0;
    end else if (blocks_valid) begin
      if (!block_lock && word_count == 9'd31) begin
        block_lock <= 1'b1;
        word_count <= '0;
      end else if (block_lock && word_count == 9'd511) begin
        word_count    <= '0;
        invalid_count <= '0;
      end else begin
        word_count    <= word_count + 9'd1;
        invalid_count <= invalid_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_loss <= 1'b0;
    end else begin
      block_loss <= block_lock && (!enable || slip && !restart);
    end
  end

  assign word_valid = blocks_valid && block_lock;

endmodule
