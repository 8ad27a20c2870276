module igr_lane_elastic
  import igr_pkg::*;
(
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [137:0] write_word,
  output logic         overflow,
  output logic         restart,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [137:0] lane_word
);

  localparam int IDLE_CYCLES = 64;

  // epoch, flags and blocks
  logic [137:0] entries [8];

  logic         write_valid;

  logic         lane_rst_n_lane;
  logic         core_rst_n_lane;
  logic         lane_reset;
  logic         lane_wait;
  logic         lane_hold;
  logic [2:0]   write_count;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_lane;
  logic         full;
  logic         write;
  logic         flush_lane;
  logic         epoch;
  logic         beat;

  logic         lane_rst_n_core;
  logic         core_rst_n_core;
  logic         core_reset;
  logic         core_wait;
  logic         core_hold;
  logic [2:0]   read_count;
  logic [3:0]   read_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_core;
  logic         empty;
  logic         read_valid;
  logic [131:0] read_word;
  logic [4:0]   read_flags;
  logic         read_epoch;
  logic         flush_core;
  logic         flush_armed;
  logic         beat_core;
  logic         beat_last;
  logic [5:0]   stall_count;
  logic         flush;

  // Either raw reset clears a synchronizer on both sides at once, and each
  // side stays held after it until its copy of the other side's pointer reads
  // zero. A side whose clock is stopped keeps its old pointer, so the other
  // side waits for that clock rather than read or overwrite old entries.
  igr_reset_sync #(.STAGES(4)) u_lane_rst_lane (
    .clk         (lane_clk),
    .rst_n_async (lane_rst_n),
    .rst_n       (lane_rst_n_lane)
  );

  igr_reset_sync #(.STAGES(4)) u_core_rst_lane (
    .clk         (lane_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_n_lane)
  );

  igr_reset_sync #(.STAGES(4)) u_lane_rst_core (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n),
    .rst_n       (lane_rst_n_core)
  );

  igr_reset_sync #(.STAGES(4)) u_core_rst_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_n_core)
  );

  assign lane_reset = !lane_rst_n_lane || !core_rst_n_lane;
  assign core_reset = !core_rst_n_core || !lane_rst_n_core;
  assign lane_hold  = lane_reset || lane_wait;
  assign core_hold  = core_reset || core_wait;

  // write side
  igr_sync #(.WIDTH(4)) u_read_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  always_ff @(posedge lane_clk) begin
    lane_wait <= lane_reset || (lane_wait && read_gray_lane != '0);
  end

  assign write_valid = write_word[WORD_VALID];
  assign full        = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write       = write_valid && !full && !lane_hold;
  assign overflow    = write_valid && full && !lane_hold;

  // the Gray top bit is also the binary top bit
  assign write_next = {write_gray[3], write_count} + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (lane_hold) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write) begin
      write_count <= write_next[2:0];
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  // valid is not stored
  always_ff @(posedge lane_clk) begin
    if (write) begin
      entries[write_count] <= {epoch, write_word[WORD_LOCK:WORD_MARKER], write_word[WORD_VALID-1:0]};
    end
  end

  // flush: a new epoch restarts the lane pipeline in the cycle it arrives
  igr_sync u_flush_sync (
    .clk (lane_clk),
    .d   (flush_core),
    .q   (flush_lane)
  );

  // only the lane reset clears the epoch, so that a core reset keeps the locks
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n_lane) begin
      epoch <= 1'b0;
    end else begin
      epoch <= flush_lane;
    end
  end

  assign restart = flush_lane != epoch;

  // toggles on every lane edge, so that the core side sees a stopped lane_clk
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n_lane) begin
      beat <= 1'b0;
    end else begin
      beat <= !beat;
    end
  end

  // read side
  igr_sync #(.WIDTH(4)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    core_wait <= core_reset || (core_wait && write_gray_core != '0);
  end

  assign empty      = read_gray == write_gray_core;
  assign read_next  = {read_gray[3], read_count} + 4'd1;
  assign read_epoch = entries[read_count][137];

  // an entry of an older epoch is read and dropped
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_count <= '0;
      read_gray  <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty && read_epoch == (flush_core ^ flush);
      if (!empty) begin
        read_count <= read_next[2:0];
        read_gray  <= read_next ^ (read_next >> 1);
      end
    end
  end

  // an entry is stable from before its pointer step reaches this side
  always_ff @(posedge core_clk) begin
    read_word <= entries[read_count][WORD_VALID-1:0];
  end

  // the flags read low with valid, so that no flag of an entry never written
  // reaches the top; the blocks carry no meaning then
  always_ff @(posedge core_clk) begin
    if (core_hold || empty || read_epoch != (flush_core ^ flush)) begin
      read_flags <= '0;
    end else begin
      read_flags <= entries[read_count][136:WORD_VALID];
    end
  end

  // stopped lane_clk: one flush after 64 cycles without a beat, armed again by the next word
  igr_sync u_beat_sync (
    .clk (core_clk),
    .d   (beat),
    .q   (beat_core)
  );

  assign flush = flush_armed && stall_count == 6'(IDLE_CYCLES - 1);

  always_ff @(posedge core_clk) begin
    beat_last <= beat_core;
    if (!lane_rst_n_core || beat_core != beat_last) begin
      stall_count <= '0;
    end else if (stall_count != 6'(IDLE_CYCLES - 1)) begin
      stall_count <= stall_count + 6'd1;
    end
  end

  // the lane reset alone clears the request, since the lane side then starts afresh
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n_core) begin
      flush_core  <= 1'b0;
      flush_armed <= 1'b0;
    end else if (flush) begin
      flush_core  <= !flush_core;
      flush_armed <= 1'b0;
    end else if (read_valid) begin
      flush_armed <= 1'b1;
    end
  end

  assign lane_word = {read_flags, read_valid, read_word};

endmodule
