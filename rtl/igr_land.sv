module igr_land
  import igr_pkg::*;
#(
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

  // unit widths and block FIFO depths at their widest mode
  localparam int WIDTH [4] = '{8, 2, 4, 2};
  localparam int FIFO [4]  = '{32, 8, 16, 8};
  localparam int AW [4]    = '{8, 6, 7, 6};

  logic [3:0]            word_valid;
  logic [3:0][511:0]     word_data;
  logic [3:0]            word_sop;
  logic [3:0][2:0]       word_rot;
  logic [3:0]            word_eop;
  logic [3:0]            word_bare;
  logic [3:0]            word_err;
  logic [3:0][5:0]       word_mty;
  logic [3:0][3:0]       track_drop;
  logic [3:0]            track_open;
  logic [3:0]            realign_idle;

  // Block FIFO storage, four rows of eight banks. No mode uses more than four rows at once:
  // unit 0 takes all four in 2x400G, units 0 and 2 two each in 4x200G, every unit one in 8x100G.
  // The data is held inverted, as at the banks, so that a word slot loads it without inverters.
  logic [3:0][7:0][63:0] fifo_data_n;
  logic [3:0][7:0][63:0] fifo_data;
  logic [3:0][7:0][6:0]  fifo_flags;
  logic [3:0][7:0][63:0] put_data_n;
  logic [3:0][7:0][6:0]  put_flags;
  logic [3:0][7:0]       put_write;
  logic [3:0][7:0][1:0]  put_row;
  logic [3:0]            veto;
  logic [3:0][1:0]       veto_row;
  logic [3:0][2:0]       veto_bank;
  logic [3:0][7:0]       veto_mark;
  logic [3:0][7:0]       back_write;
  logic [3:0][7:0][1:0]  back_row;
  logic [3:0][3:0]       places;
  logic [1:0]            mask_wide;
  logic                  mask_middle;

  // The mode is registered here, off the paths from the mode input. It changes only while the
  // datapath is closed and every FIFO is empty, so the lag of a cycle is not seen.
  logic mode_wide;
  logic mode_narrow;

  always_ff @(posedge clk) begin
    mode_wide   <= mode == MODE_2X400G;
    mode_narrow <= mode != MODE_2X400G && mode != MODE_4X200G;
  end

  always_comb begin
    places[0]   = mode_wide ? 4'd8 : mode_narrow ? 4'd2 : 4'd4;
    places[1]   = 4'd2;
    places[2]   = mode_narrow ? 4'd2 : 4'd4;
    places[3]   = 4'd2;
    mask_wide   = mode_wide ? 2'd3 : mode_narrow ? 2'd0 : 2'd1;
    mask_middle = !mode_narrow;
  end

  for (genvar u = 0; u < 4; u++) begin : g_unit
    localparam int W    = WIDTH[u];
    localparam int D    = FIFO[u];
    localparam int ROWS = D / 8;
    localparam int RW   = (ROWS > 1) ? $clog2(ROWS) : 1;

    logic [RW-1:0]          row_mask;
    logic [ROWS-1:0][7:0][63:0] rows_data;
    logic [ROWS-1:0][7:0][6:0]  rows_flags;
    logic [7:0][RW-1:0]     row;
    logic [RW-1:0]          vrow;
    logic [7:0][RW-1:0]     brow;
    logic [$clog2(D):0]     back_at;
    logic [$clog2(D):0]     fifo_wr;
    logic                   done;

    // storage rows of the unit: 0 to 3 for unit 0, 2 and 3 for unit 2, its own for units 1 and 3
    if (u == 0) begin : g_wide
      assign row_mask   = mask_wide;
      assign rows_data  = fifo_data;
      assign rows_flags = fifo_flags;
    end else if (u == 2) begin : g_middle
      assign row_mask   = mask_middle;
      assign rows_data  = fifo_data[3:2];
      assign rows_flags = fifo_flags[3:2];
    end else begin : g_narrow
      assign row_mask   = 1'b0;
      assign rows_data  = fifo_data[u];
      assign rows_flags = fifo_flags[u];
    end

    for (genvar k = 0; k < 8; k++) begin : g_bank
      assign put_row[u][k] = 2'(u) | 2'(row[k] & row_mask);
    end
    assign veto_row[u] = 2'(u) | 2'(vrow & row_mask);
    for (genvar k = 0; k < 8; k++) begin : g_back
      assign back_row[u][k] = 2'(u) | 2'(brow[k] & row_mask);
    end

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
      .places     (places[u]),
      .put_data_n (put_data_n[u]),
      .put_flags  (put_flags[u]),
      .put_write  (put_write[u]),
      .put_row    (row),
      .fifo_wr    (fifo_wr),
      .drops      (track_drop[u]),
      .open       (track_open[u]),
      .veto       (veto[u]),
      .veto_row   (vrow),
      .veto_bank  (veto_bank[u]),
      .back_write (back_write[u]),
      .back_row   (brow),
      .back_at    (back_at)
    );

    igr_realign #(
      .DEPTH (D)
    ) u_realign (
      .clk        (clk),
      .rst        (rst),
      .row_mask   (row_mask),
      .places     (places[u]),
      .fifo_data  (rows_data),
      .fifo_flags (rows_flags),
      .fifo_wr    (fifo_wr),
      .fifo_back  (back_at),
      .fifo_veto  (veto[u]),
      .word_valid (word_valid[u]),
      .word_data  (word_data[u]),
      .word_sop   (word_sop[u]),
      .word_rot   (word_rot[u]),
      .word_eop   (word_eop[u]),
      .word_bare  (word_bare[u]),
      .word_err   (word_err[u]),
      .word_mty   (word_mty[u]),
      .done       (done),
      .idle       (realign_idle[u])
    );
  end

  // unit that writes each storage row
  logic [3:0][1:0] row_owner;

  always_comb begin
    row_owner[0] = 2'd0;
    row_owner[1] = mode_narrow ? 2'd1 : 2'd0;
    row_owner[2] = mode_wide ? 2'd0 : 2'd2;
    row_owner[3] = mode_wide ? 2'd0 : mode_narrow ? 2'd3 : 2'd2;
  end

  // one clock gate per row and bank, in place of the hold multiplexers
  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar k = 0; k < 8; k++) begin : g_bank
      logic entry_clk;
      logic entry_write;
      logic mark;
      logic [6:0] put;

      // the places from the write position, and in the cycle of a drop after doubt also those from
      // the position that the unit goes back to
      assign entry_write = put_write[row_owner[r]][k] && put_row[row_owner[r]][k] == 2'(r)
                           || veto[row_owner[r]] && back_write[row_owner[r]][k]
                              && back_row[row_owner[r]][k] == 2'(r);
      assign mark        = veto_mark[row_owner[r]][k] && veto_row[row_owner[r]] == 2'(r);
      assign put         = put_flags[row_owner[r]][k];

      igr_clock_gate u_gate (
        .clk    (clk),
        .enable (entry_write),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        fifo_data_n[r][k]    <= put_data_n[row_owner[r]][k];
        fifo_flags[r][k][5]  <= put[5];
        fifo_flags[r][k][3:0] <= put[3:0];
      end

      // The drop and last flags load on the free clock, so that a packet dropped after doubt can
      // mark its first word's last entry as a packet end with the drop flag, which makes the
      // realigner discard the word. The mark goes before a write of the same place, which the
      // write positions never give in the cycle of a mark.
      always_ff @(posedge clk) begin
        if (mark) begin
          fifo_flags[r][k][6] <= 1'b1;
          fifo_flags[r][k][4] <= 1'b1;
        end else if (entry_write) begin
          fifo_flags[r][k][6] <= put[6];
          fifo_flags[r][k][4] <= put[4];
        end
      end
    end
  end

  always_comb
    for (int u = 0; u < 4; u++)
      for (int k = 0; k < 8; k++)
        veto_mark[u][k] = veto[u] && veto_bank[u] == 3'(k);

  assign fifo_data = ~fifo_data_n;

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
  logic [3:0][2:0]   desc_rot;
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
    .word_rot   (word_rot),
    .word_eop   (word_eop),
    .word_bare  (word_bare),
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
    .desc_rot   (desc_rot),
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
  logic [3:0][2:0] head_rot;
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
      .rot           (desc_rot[u]),
      .addr          (desc_addr[u][A-1:0]),
      .free          (desc_free[u]),
      .head_valid    (head_valid[u]),
      .head_complete (head_complete[u]),
      .head_err      (head_err[u]),
      .head_mty      (head_mty[u]),
      .head_rot      (head_rot[u]),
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
    .head_rot      (head_rot),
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

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // the registered mode decode relies on a mode that changes only over an empty datapath
  a_mode_quiet: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    mode != $past(mode) |-> $past(!(|track_open) && &realign_idle));

  if (DESC_DEPTH < 2 || DESC_DEPTH > 8) begin : g_depth_check
    $error("DESC_DEPTH must be 2 to 8");
  end

endmodule
