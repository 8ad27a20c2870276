module impost_igr
  import igr_pkg::*;
#(
  parameter int DESC_DEPTH = 4
) (
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [131:0] lane0_data,
  input  logic         lane0_valid,

  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [131:0] lane1_data,
  input  logic         lane1_valid,

  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [131:0] lane2_data,
  input  logic         lane2_valid,

  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [131:0] lane3_data,
  input  logic         lane3_valid,

  input  logic         lane4_clk,
  input  logic         lane4_rst_n,
  input  logic [131:0] lane4_data,
  input  logic         lane4_valid,

  input  logic         lane5_clk,
  input  logic         lane5_rst_n,
  input  logic [131:0] lane5_data,
  input  logic         lane5_valid,

  input  logic         lane6_clk,
  input  logic         lane6_rst_n,
  input  logic [131:0] lane6_data,
  input  logic         lane6_valid,

  input  logic         lane7_clk,
  input  logic         lane7_rst_n,
  input  logic [131:0] lane7_data,
  input  logic         lane7_valid,

  output logic         out0_valid,
  output logic [511:0] out0_data,
  output logic         out0_sop,
  output logic         out0_eop,
  output logic [5:0]   out0_mty,
  output logic [1:0]   out0_port,
  output logic         out0_err,
  input  logic         out0_ready,

  output logic         out1_valid,
  output logic [511:0] out1_data,
  output logic         out1_sop,
  output logic         out1_eop,
  output logic [5:0]   out1_mty,
  output logic [1:0]   out1_port,
  output logic         out1_err,
  input  logic         out1_ready,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  logic                            core_clk_root;
  logic                            hclk_root;
  logic                            core_rst_n_sync;
  logic                            hresetn_sync;
  logic                            core_rst;
  logic                            hrst;

  logic [7:0][WORD_BITS-1:0]       lane_word;
  logic [7:0]                      block_lock;
  logic [7:0]                      am_lock;
  logic [7:0][31:0]                hdr0_gray;
  logic [7:0][31:0]                hdr1_gray;
  logic [7:0][31:0]                bip_gray;
  logic [7:0][31:0]                block_loss_gray;
  logic [7:0][31:0]                am_loss_gray;

  logic [7:0]                      lane_enable;
  logic [15:0]                     am_spacing;
  logic [1:0]                      active_mode;
  logic                            active_enable;
  logic [1:0]                      align_mode [2];
  logic [1:0]                      align_enable;
  logic [1:0]                      land_mode [2];
  logic [1:0]                      land_enable;
  logic                            cfg_req;
  logic [CFG_BITS-1:0]             cfg_data;
  logic                            cfg_ack;
  logic                            cfg_pull;
  logic                            cfg_valid;

  logic [1:0][3:0][7:0]            dec_valid;
  logic [1:0][3:0][7:0][2:0]       dec_kind;
  logic [1:0][3:0][7:0][2:0]       dec_nbytes;
  logic [1:0][3:0][7:0][63:0]      dec_data;
  logic [1:0][3:0]                 dec_fault;
  logic [7:0]                      aligned;
  logic [7:0]                      ev_pkt;
  logic [7:0]                      ev_drop;
  logic [7:0]                      ev_cut;
  logic [7:0]                      ev_deskew_err;
  logic [1:0]                      half_empty;
  logic [1:0]                      land_valid;
  logic [7:0][3:0][31:0]           unit_gray;

  logic                            count_unit_select;
  logic [2:0]                      count_number;
  logic [1:0]                      count_field;
  logic [31:0]                     count_value;

  // clock roots, scan_clk in test mode
  igr_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  igr_clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // reset synchronizers
  igr_reset_sync u_core_rst_sync (
    .clk         (core_clk_root),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_n_sync)
  );

  igr_reset_sync u_hrst_sync (
    .clk         (hclk_root),
    .rst_n_async (hresetn),
    .rst_n       (hresetn_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign hrst     = !hresetn_sync;

  // lane partitions
  igr_lane u_lane0 (
    .lane_clk            (lane0_clk),
    .lane_rst_n          (lane0_rst_n),
    .lane_data           (lane0_data),
    .lane_valid          (lane0_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[0]),
    .stat_block_lock     (block_lock[0]),
    .stat_am_lock        (am_lock[0]),
    .cnt_hdr0_gray       (hdr0_gray[0]),
    .cnt_hdr1_gray       (hdr1_gray[0]),
    .cnt_bip_gray        (bip_gray[0]),
    .cnt_block_loss_gray (block_loss_gray[0]),
    .cnt_am_loss_gray    (am_loss_gray[0]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[0]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane1 (
    .lane_clk            (lane1_clk),
    .lane_rst_n          (lane1_rst_n),
    .lane_data           (lane1_data),
    .lane_valid          (lane1_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[1]),
    .stat_block_lock     (block_lock[1]),
    .stat_am_lock        (am_lock[1]),
    .cnt_hdr0_gray       (hdr0_gray[1]),
    .cnt_hdr1_gray       (hdr1_gray[1]),
    .cnt_bip_gray        (bip_gray[1]),
    .cnt_block_loss_gray (block_loss_gray[1]),
    .cnt_am_loss_gray    (am_loss_gray[1]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[1]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane2 (
    .lane_clk            (lane2_clk),
    .lane_rst_n          (lane2_rst_n),
    .lane_data           (lane2_data),
    .lane_valid          (lane2_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[2]),
    .stat_block_lock     (block_lock[2]),
    .stat_am_lock        (am_lock[2]),
    .cnt_hdr0_gray       (hdr0_gray[2]),
    .cnt_hdr1_gray       (hdr1_gray[2]),
    .cnt_bip_gray        (bip_gray[2]),
    .cnt_block_loss_gray (block_loss_gray[2]),
    .cnt_am_loss_gray    (am_loss_gray[2]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[2]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane3 (
    .lane_clk            (lane3_clk),
    .lane_rst_n          (lane3_rst_n),
    .lane_data           (lane3_data),
    .lane_valid          (lane3_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[3]),
    .stat_block_lock     (block_lock[3]),
    .stat_am_lock        (am_lock[3]),
    .cnt_hdr0_gray       (hdr0_gray[3]),
    .cnt_hdr1_gray       (hdr1_gray[3]),
    .cnt_bip_gray        (bip_gray[3]),
    .cnt_block_loss_gray (block_loss_gray[3]),
    .cnt_am_loss_gray    (am_loss_gray[3]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[3]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane4 (
    .lane_clk            (lane4_clk),
    .lane_rst_n          (lane4_rst_n),
    .lane_data           (lane4_data),
    .lane_valid          (lane4_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[4]),
    .stat_block_lock     (block_lock[4]),
    .stat_am_lock        (am_lock[4]),
    .cnt_hdr0_gray       (hdr0_gray[4]),
    .cnt_hdr1_gray       (hdr1_gray[4]),
    .cnt_bip_gray        (bip_gray[4]),
    .cnt_block_loss_gray (block_loss_gray[4]),
    .cnt_am_loss_gray    (am_loss_gray[4]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[4]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane5 (
    .lane_clk            (lane5_clk),
    .lane_rst_n          (lane5_rst_n),
    .lane_data           (lane5_data),
    .lane_valid          (lane5_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[5]),
    .stat_block_lock     (block_lock[5]),
    .stat_am_lock        (am_lock[5]),
    .cnt_hdr0_gray       (hdr0_gray[5]),
    .cnt_hdr1_gray       (hdr1_gray[5]),
    .cnt_bip_gray        (bip_gray[5]),
    .cnt_block_loss_gray (block_loss_gray[5]),
    .cnt_am_loss_gray    (am_loss_gray[5]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[5]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane6 (
    .lane_clk            (lane6_clk),
    .lane_rst_n          (lane6_rst_n),
    .lane_data           (lane6_data),
    .lane_valid          (lane6_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[6]),
    .stat_block_lock     (block_lock[6]),
    .stat_am_lock        (am_lock[6]),
    .cnt_hdr0_gray       (hdr0_gray[6]),
    .cnt_hdr1_gray       (hdr1_gray[6]),
    .cnt_bip_gray        (bip_gray[6]),
    .cnt_block_loss_gray (block_loss_gray[6]),
    .cnt_am_loss_gray    (am_loss_gray[6]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[6]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  igr_lane u_lane7 (
    .lane_clk            (lane7_clk),
    .lane_rst_n          (lane7_rst_n),
    .lane_data           (lane7_data),
    .lane_valid          (lane7_valid),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n),
    .lane_word           (lane_word[7]),
    .stat_block_lock     (block_lock[7]),
    .stat_am_lock        (am_lock[7]),
    .cnt_hdr0_gray       (hdr0_gray[7]),
    .cnt_hdr1_gray       (hdr1_gray[7]),
    .cnt_bip_gray        (bip_gray[7]),
    .cnt_block_loss_gray (block_loss_gray[7]),
    .cnt_am_loss_gray    (am_loss_gray[7]),
    .cfg_valid           (cfg_valid),
    .cfg_lane_enable     (lane_enable[7]),
    .cfg_am_spacing      (am_spacing),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out            ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Each half's front and back take their own copy of the datapath
  // configuration, one register stage after the core copy, so that the wide
  // fan-out in a half starts at a flop placed in that half.
  always_ff @(posedge core_clk_root) begin
    if (core_rst) begin
      align_mode   <= '{default: MODE_2X400G};
      align_enable <= '0;
      land_mode    <= '{default: MODE_2X400G};
      land_enable  <= '0;
    end else begin
      align_mode   <= '{active_mode, active_mode};
      align_enable <= {active_enable, active_enable};
      land_mode    <= '{active_mode, active_mode};
      land_enable  <= {active_enable, active_enable};
    end
  end

  // half datapaths
  igr_align u_align0 (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .mode          (align_mode[0]),
    .enable        (align_enable[0]),
    .am_spacing    (am_spacing[15:2]),
    .lane_word     (lane_word[3:0]),
    .dec_valid     (dec_valid[0]),
    .dec_kind      (dec_kind[0]),
    .dec_nbytes    (dec_nbytes[0]),
    .dec_data      (dec_data[0]),
    .dec_fault     (dec_fault[0]),
    .unit_aligned  (aligned[3:0]),
    .ev_deskew_err (ev_deskew_err[3:0])
  );

  igr_land #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_land0 (
    .clk        (core_clk_root),
    .rst        (core_rst),
    .mode       (land_mode[0]),
    .enable     (land_enable[0]),
    .dec_valid  (dec_valid[0]),
    .dec_kind   (dec_kind[0]),
    .dec_nbytes (dec_nbytes[0]),
    .dec_data   (dec_data[0]),
    .dec_fault  (dec_fault[0]),
    .out_valid  (land_valid[0]),
    .out_data   (out0_data),
    .out_sop    (out0_sop),
    .out_eop    (out0_eop),
    .out_mty    (out0_mty),
    .out_port   (out0_port),
    .out_err    (out0_err),
    .out_ready  (out0_ready),
    .empty      (half_empty[0]),
    .ev_pkt     (ev_pkt[3:0]),
    .ev_drop    (ev_drop[3:0]),
    .ev_cut     (ev_cut[3:0])
  );

  igr_align u_align1 (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .mode          (align_mode[1]),
    .enable        (align_enable[1]),
    .am_spacing    (am_spacing[15:2]),
    .lane_word     (lane_word[7:4]),
    .dec_valid     (dec_valid[1]),
    .dec_kind      (dec_kind[1]),
    .dec_nbytes    (dec_nbytes[1]),
    .dec_data      (dec_data[1]),
    .dec_fault     (dec_fault[1]),
    .unit_aligned  (aligned[7:4]),
    .ev_deskew_err (ev_deskew_err[7:4])
  );

  igr_land #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_land1 (
    .clk        (core_clk_root),
    .rst        (core_rst),
    .mode       (land_mode[1]),
    .enable     (land_enable[1]),
    .dec_valid  (dec_valid[1]),
    .dec_kind   (dec_kind[1]),
    .dec_nbytes (dec_nbytes[1]),
    .dec_data   (dec_data[1]),
    .dec_fault  (dec_fault[1]),
    .out_valid  (land_valid[1]),
    .out_data   (out1_data),
    .out_sop    (out1_sop),
    .out_eop    (out1_eop),
    .out_mty    (out1_mty),
    .out_port   (out1_port),
    .out_err    (out1_err),
    .out_ready  (out1_ready),
    .empty      (half_empty[1]),
    .ev_pkt     (ev_pkt[7:4]),
    .ev_drop    (ev_drop[7:4]),
    .ev_cut     (ev_cut[7:4])
  );

  // gate the streams with the reset so that valid drops at once, because the
  // halves reset only at the next edge
  assign out0_valid = land_valid[0] && core_rst_n_sync;
  assign out1_valid = land_valid[1] && core_rst_n_sync;

  // core configuration and port counters
  igr_core_cfg u_core_cfg (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .cfg_req_async  (cfg_req),
    .cfg_data_async (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_pull       (cfg_pull),
    .cfg_valid      (cfg_valid),
    .half_empty     (half_empty),
    .lane_enable    (lane_enable),
    .am_spacing     (am_spacing),
    .active_mode    (active_mode),
    .active_enable  (active_enable)
  );

  igr_port_counters u_port_counters (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .ev_pkt        (ev_pkt),
    .ev_drop       (ev_drop),
    .ev_cut        (ev_cut),
    .ev_deskew_err (ev_deskew_err),
    .gray          (unit_gray)
  );

  // registers and counter reads
  igr_ahb_regs u_regs (
    .clk                 (hclk_root),
    .rst                 (hrst),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .cfg_req             (cfg_req),
    .cfg_data            (cfg_data),
    .cfg_ack_async       (cfg_ack),
    .cfg_pull_async      (cfg_pull),
    .block_lock_async    (block_lock),
    .am_lock_async       (am_lock),
    .aligned_async       (aligned),
    .active_mode_async   (active_mode),
    .active_enable_async (active_enable),
    .count_unit_select   (count_unit_select),
    .count_number        (count_number),
    .count_field         (count_field),
    .count_value         (count_value)
  );

  igr_count_read u_count_read (
    .clk             (hclk_root),
    .hdr0_gray       (hdr0_gray),
    .hdr1_gray       (hdr1_gray),
    .bip_gray        (bip_gray),
    .block_loss_gray (block_loss_gray),
    .am_loss_gray    (am_loss_gray),
    .unit_gray       (unit_gray),
    .unit_select     (count_unit_select),
    .number          (count_number),
    .field           (count_field),
    .value           (count_value)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
