module igr_lane_elastic
  import igr_pkg::*;
(
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [137:0] write_word,
  output logic         overflow,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [137:0] lane_word
);

  logic [136:0] entries [8];

  logic         write_valid;

  logic         lane_rst_n_lane;
  logic         core_rst_n_lane;
  logic         lane_hold;
  logic [2:0]   write_count;
  logic [3:0]   write_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_lane;
  logic         full;
  logic         write;

  logic         lane_rst_n_core;
  logic         core_rst_n_core;
  logic         core_hold;
  logic [2:0]   read_count;
  logic [3:0]   read_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_core;
  logic         empty;
  logic         read_valid;
  logic [131:0] read_word;
  logic [4:0]   read_flags;

  // Either raw reset clears a synchronizer on both sides at once, and each
  // side leaves it after four of its own edges. Four stages outlast the
  // zeroing of both pointers and the crossing of the zero pointers, so
  // neither side sees the other's pointer jump back while it runs.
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

  assign lane_hold = !lane_rst_n_lane || !core_rst_n_lane;
  assign core_hold = !core_rst_n_core || !lane_rst_n_core;

  // write side
  igr_sync #(.WIDTH(4)) u_read_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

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
      entries[write_count] <= {write_word[WORD_LOCK:WORD_MARKER], write_word[WORD_VALID-1:0]};
    end
  end

  // read side
  igr_sync #(.WIDTH(4)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign empty     = read_gray == write_gray_core;
  assign read_next = {read_gray[3], read_count} + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_count <= '0;
      read_gray  <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty;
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
    if (core_hold || empty) begin
      read_flags <= '0;
    end else begin
      read_flags <= entries[read_count][136:WORD_VALID];
    end
  end

  assign lane_word = {read_flags, read_valid, read_word};

endmodule
