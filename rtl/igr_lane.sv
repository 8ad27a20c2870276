module igr_lane
  import igr_pkg::*;
(
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [131:0] lane_data,
  input  logic         lane_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [137:0] lane_word,
  output logic         stat_block_lock,
  output logic         stat_am_lock,
  output logic [31:0]  cnt_hdr0_gray,
  output logic [31:0]  cnt_hdr1_gray,
  output logic [31:0]  cnt_bip_gray,
  output logic [31:0]  cnt_block_loss_gray,
  output logic [31:0]  cnt_am_loss_gray,
  input  logic         cfg_valid,
  input  logic         cfg_lane_enable,
  // the spacing is even, so bit 0 is not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_am_spacing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_clk,
  input  logic         test_mode,
  // scan is stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         lane_clock;
  logic         lane_rst_n_sync;
  logic         core_rst_n_sync;
  logic         lane_rst;
  logic         core_rst;

  logic [15:0]  cfg_pins;
  logic         cfg_pins_valid;
  logic [15:0]  cfg_data;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_pull;
  logic         cfg_busy;
  logic [14:0]  half_spacing;
  logic         lane_enable;

  logic [131:0] blocks;
  logic         blocks_valid;
  logic         block_lock;
  logic         block_loss;
  logic [137:0] word;
  logic         am_lock;
  logic         am_loss;
  logic         overflow;
  logic         restart;

  igr_clock_mux u_lane_clk_mux (
    .clk_func  (lane_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  // resets
  igr_reset_sync u_lane_rst_sync (
    .clk         (lane_clock),
    .rst_n_async (lane_rst_n),
    .rst_n       (lane_rst_n_sync)
  );

  igr_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_n_sync)
  );

  assign lane_rst = !lane_rst_n_sync;
  assign core_rst = !core_rst_n_sync;

  // configuration pins registered at the edge, then sent again once idle
  // whenever they differ from the word last sent
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_pins       <= '0;
      cfg_pins_valid <= 1'b0;
    end else begin
      cfg_pins       <= {cfg_am_spacing[15:1], cfg_lane_enable};
      cfg_pins_valid <= cfg_valid;
    end
  end

  igr_cfg_send #(
    .WIDTH  (16),
    .RESEND (1'b1)
  ) u_cfg_send (
    .clk        (core_clk),
    .rst        (core_rst),
    .cfg_in     (cfg_pins),
    .update     (cfg_pins_valid && !cfg_busy && cfg_pins != cfg_data),
    .allow      (cfg_pins_valid),
    .ack_async  (cfg_ack),
    .pull_async (cfg_pull),
    .req        (cfg_req),
    .data       (cfg_data),
    .busy       (cfg_busy)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  igr_cfg_recv #(
    .WIDTH   (16),
    .DEFAULT ({15'd8192, 1'b1})
  ) u_cfg_recv (
    .clk        (lane_clock),
    .rst        (lane_rst),
    .req_async  (cfg_req),
    .data_async (cfg_data),
    .ack        (cfg_ack),
    .pull       (cfg_pull),
    .cfg        ({half_spacing, lane_enable}),
    .loaded     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // lane side
  igr_lane_block_lock u_block_lock (
    .clk        (lane_clock),
    .rst        (lane_rst),
    .enable     (lane_enable),
    .restart    (restart),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .blocks     (blocks),
    .word_valid (blocks_valid),
    .block_lock (block_lock),
    .block_loss (block_loss)
  );

  igr_lane_am_lock u_am_lock (
    .clk          (lane_clock),
    .rst          (lane_rst),
    .half_spacing (half_spacing),
    .blocks       (blocks),
    .blocks_valid (blocks_valid),
    .block_lock   (block_lock),
    .restart      (restart),
    .overflow     (overflow),
    .word         (word),
    .am_lock      (am_lock),
    .am_loss      (am_loss)
  );

  igr_lane_counters u_counters (
    .clk             (lane_clock),
    .rst             (lane_rst),
    .hdr0_error      (word[WORD_VALID] && word[WORD_HDR_ERR0]),
    .hdr1_error      (word[WORD_VALID] && word[WORD_HDR_ERR1]),
    .bip_error       (word[WORD_VALID] && word[WORD_BIP_ERR] && word[WORD_LOCK]),
    .block_loss      (block_loss),
    .am_loss         (am_loss),
    .hdr0_gray       (cnt_hdr0_gray),
    .hdr1_gray       (cnt_hdr1_gray),
    .bip_gray        (cnt_bip_gray),
    .block_loss_gray (cnt_block_loss_gray),
    .am_loss_gray    (cnt_am_loss_gray)
  );

  // crossing into core_clk
  igr_lane_elastic u_elastic (
    .lane_clk    (lane_clock),
    .lane_rst_n  (lane_rst_n),
    .write_word  (word),
    .overflow    (overflow),
    .restart     (restart),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_word   (lane_word)
  );

  igr_sync #(.WIDTH(2)) u_stat_sync (
    .clk (core_clk),
    .d   ({am_lock, block_lock}),
    .q   ({stat_am_lock, stat_block_lock})
  );

  assign scan_out = '0;

endmodule
