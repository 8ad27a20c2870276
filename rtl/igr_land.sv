module igr_land #(
  parameter int DESC_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            mode,
  input  logic                  enable,
  input  logic [3:0][7:0]       dec_valid,
  input  logic [3:0][7:0][2:0]  dec_kind,
  input  logic [3:0][7:0][2:0]  dec_nbytes,
  input  logic [3:0][7:0][63:0] dec_data,
  input  logic [3:0]            dec_fault,
  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic [5:0]            out_mty,
  output logic [1:0]            out_port,
  output logic                  out_err,
  input  logic                  out_ready,
  output logic                  empty,
  output logic [3:0]            ev_pkt,
  output logic [3:0]            ev_drop,
  output logic [3:0]            ev_cut
);

  // unit widths and block FIFO depths
  localparam int WIDTH [4] = '{8, 2, 4, 2};
  localparam int FIFO [4]  = '{32, 16, 16, 16};
  localparam int AW [4]    = '{8, 6, 7, 6};

  logic [3:0]            word_valid;
  logic [3:0][511:0]     word_data;
  logic [3:0]            word_sop;
  logic [3:0]            word_eop;
  logic [3:0]            word_err;
  logic [3:0][5:0]       word_mty;
  logic [3:0]            track_drop;
  logic [3:0]            track_open;
  logic [3:0]            realign_idle;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    localparam int W = WIDTH[u];
    localparam int D = FIFO[u];

    logic [D-1:0][63:0]      fifo_data;
    logic [D-1:0][6:0]       fifo_flags;
    logic [$clog2(D):0]      fifo_wr;
    logic                    done;

    igr_track #(
      .WIDTH (W),
      .DEPTH (D)
    ) u_track (
      .clk        (clk),
      .rst        (rst),
      .enable     (enable),
      .dec_valid  (dec_valid[u][W-1:0]),
      .dec_kind   (dec_kind[u][W-1:0]),
      .dec_nbytes (dec_nbytes[u][W-1:0]),
      .dec_data   (dec_data[u][W-1:0]),
      .dec_fault  (dec_fault[u]),
      .done       (done),
      .fifo_data  (fifo_data),
      .fifo_flags (fifo_flags),
      .fifo_wr    (fifo_wr),
      .drop       (track_drop[u]),
      .open       (track_open[u])
    );

    igr_realign #(
      .WIDTH (W),
      .DEPTH (D)
    ) u_realign (
      .clk        (clk),
      .rst        (rst),
      .fifo_data  (fifo_data),
      .fifo_flags (fifo_flags),
      .fifo_wr    (fifo_wr),
      .word_valid (word_valid[u]),
      .word_data  (word_data[u]),
      .word_sop   (word_sop[u]),
      .word_eop   (word_eop[u]),
      .word_err   (word_err[u]),
      .word_mty   (word_mty[u]),
      .done       (done),
      .idle       (realign_idle[u])
    );
  end

  logic [3:0]        read_grant;
  logic [3:0][7:0]   read_addr;
  logic [3:0]        desc_free;
  logic [3:0]        collide;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][5:0]   bank_addr;
  logic [3:0][511:0] bank_wd;
  logic [3:0][511:0] bank_rd;
  logic [3:0]        desc_write;
  logic [3:0]        desc_open;
  logic [3:0]        desc_close;
  logic [3:0]        desc_err;
  logic [3:0][5:0]   desc_mty;
  logic [3:0][7:0]   desc_addr;
  logic              writer_idle;

  igr_writer #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_writer (
    .clk        (clk),
    .rst        (rst),
    .mode       (mode),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_sop   (word_sop),
    .word_eop   (word_eop),
    .word_err   (word_err),
    .word_mty   (word_mty),
    .track_drop (track_drop),
    .read_grant (read_grant),
    .read_addr  (read_addr),
    .desc_free  (desc_free),
    .collide    (collide),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wd    (bank_wd),
    .desc_write (desc_write),
    .desc_open  (desc_open),
    .desc_close (desc_close),
    .desc_err   (desc_err),
    .desc_mty   (desc_mty),
    .desc_addr  (desc_addr),
    .ev_pkt     (ev_pkt),
    .ev_drop    (ev_drop),
    .ev_cut     (ev_cut),
    .idle       (writer_idle)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    igr_bank_64x512 u_bank (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wd   (bank_wd[b]),
      .rd   (bank_rd[b])
    );
  end

  logic [3:0]      head_valid;
  logic [3:0]      head_complete;
  logic [3:0]      head_err;
  logic [3:0][5:0] head_mty;
  logic [3:0][7:0] head_last;

  for (genvar u = 0; u < 4; u++) begin : g_desc
    localparam int A = AW[u];

    logic [A-1:0] last;

    igr_desc_queue #(
      .DEPTH (DESC_DEPTH),
      .AW    (A)
    ) u_desc_queue (
      .clk           (clk),
      .rst           (rst),
      .write         (desc_write[u]),
      .open          (desc_open[u]),
      .close         (desc_close[u]),
      .err           (desc_err[u]),
      .mty           (desc_mty[u]),
      .addr          (desc_addr[u][A-1:0]),
      .free          (desc_free[u]),
      .head_valid    (head_valid[u]),
      .head_complete (head_complete[u]),
      .head_err      (head_err[u]),
      .head_mty      (head_mty[u]),
      .head_last     (last)
    );

    assign head_last[u] = 8'(last);
  end

  logic stream_idle;

  igr_stream u_stream (
    .clk           (clk),
    .rst           (rst),
    .mode          (mode),
    .head_valid    (head_valid),
    .head_complete (head_complete),
    .head_err      (head_err),
    .head_mty      (head_mty),
    .head_last     (head_last),
    .collide       (collide),
    .bank_read     (bank_ce & ~bank_we),
    .bank_rdata    (bank_rd),
    .read_grant    (read_grant),
    .read_addr     (read_addr),
    .desc_free     (desc_free),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_mty       (out_mty),
    .out_port      (out_port),
    .out_err       (out_err),
    .out_ready     (out_ready),
    .idle          (stream_idle)
  );

  always_ff @(posedge clk) begin
    if (rst)
      empty <= 1'b0;
    else
      empty <= !(|track_open) && &realign_idle && writer_idle && stream_idle;
  end

  if (DESC_DEPTH < 2 || DESC_DEPTH > 8) begin : g_depth_check
    $error("DESC_DEPTH must be 2 to 8");
  end

endmodule
