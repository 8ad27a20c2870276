module igr_writer
  import igr_pkg::*;
#(
  parameter int DESC_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  mode,
  input  logic [3:0]                  word_valid,
  input  logic [3:0][511:0]           word_data,
  input  logic [3:0]                  word_sop,
  input  logic [3:0][2:0]             word_rot,
  input  logic [3:0]                  word_eop,
  input  logic [3:0]                  word_bare,
  input  logic [3:0]                  word_err,
  input  logic [3:0][5:0]             word_mty,
  input  logic [3:0][3:0]             track_drop,
  input  logic [3:0]                  read_grant,
  input  logic [3:0][7:0]             read_addr,
  input  logic [3:0]                  desc_free,
  output logic [3:0]                  collide,
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][5:0]             bank_addr,
  output logic [3:0][511:0]           bank_wd,
  output logic [3:0]                  desc_write,
  output logic [3:0]                  desc_open,
  output logic [3:0]                  desc_close,
  output logic [3:0]                  desc_err,
  output logic [3:0][5:0]             desc_mty,
  output logic [3:0][2:0]             desc_rot,
  output logic [3:0][7:0]             desc_addr,
  output logic [3:0]                  ev_pkt,
  output logic [3:0]                  ev_drop,
  output logic [3:0]                  ev_cut,
  output logic                        idle
);

  localparam int DW = $clog2(DESC_DEPTH + 1);

  logic [3:0]      write;
  logic [3:0][1:0] write_bank;
  logic [3:0][5:0] write_row;
  logic [3:0][1:0] read_bank;
  logic [3:0][5:0] read_row;
  logic [3:0]      unit_idle;

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    // unit 0 spans up to four banks, unit 2 up to two, units 1 and 3 one
    localparam int AW = (u == 0) ? 8 : (u == 2) ? 7 : 6;

    logic [AW-1:0]   wptr;
    logic [AW:0]     used;
    logic [DW-1:0]   desc_used;
    logic            writing;
    logic            read_done;
    logic [3:0]      owed;
    logic [1:0]      stripe;
    logic            full;

    if (u == 0) begin : g_wide
      always_comb begin
        case (mode)
          MODE_2X400G: begin
            stripe = 2'd2;
            full   = used[8];
          end
          MODE_4X200G: begin
            stripe = 2'd1;
            full   = used[7];
          end
          default: begin
            stripe = 2'd0;
            full   = used[6];
          end
        endcase
      end
    end else if (u == 2) begin : g_middle
      always_comb begin
        stripe = 2'(mode == MODE_4X200G);
        full   = (mode == MODE_4X200G) ? used[7] : used[6];
      end
    end else begin : g_narrow
      assign stripe = 2'd0;
      assign full   = used[6];
    end

    // word address to bank and row
    function automatic logic [7:0] place(input logic [AW-1:0] addr, input logic [1:0] shift);
      logic [7:0] wide;
      logic [1:0] mask;
      wide = 8'(addr);
      mask = 2'((3'd1 << shift) - 3'd1);
      place = {wide[1:0] & mask, 6'(wide >> shift)};
    endfunction

    logic [7:0] wplace;
    logic [7:0] rplace;

    assign wplace = place(wptr, stripe);
    assign rplace = place(AW'(read_addr[u]), stripe);
    assign write_bank[u] = 2'(u) + wplace[7:6];
    assign write_row[u]  = wplace[5:0];
    assign read_bank[u]  = 2'(u) + rplace[7:6];
    assign read_row[u]   = rplace[5:0];
    assign collide[u]    = word_valid[u] && wplace[7:6] == rplace[7:6];

    // word count with and without this cycle's write
    logic [AW:0] used_down;
    logic [AW:0] used_up;

    assign used_down = used - (AW+1)'(read_done);
    assign used_up   = used_down + (AW+1)'(1);

    // admission and cut
    logic desc_ok;
    logic first_ok;
    logic open;
    logic ending;
    logic cut;
    logic close;
    logic drop;
    logic [4:0] drops;

    // a bare end completes the open descriptor and writes nothing
    always_comb begin
      desc_ok  = desc_used != DW'(DESC_DEPTH) || desc_free[u];
      first_ok = !full && desc_ok;
      open     = word_valid[u] && word_sop[u] && first_ok;
      write[u] = open || (word_valid[u] && !word_sop[u] && writing && !full);
      cut      = word_valid[u] && !word_sop[u] && writing && full;
      ending   = (write[u] && word_eop[u]) || (word_bare[u] && writing);
      close    = ending || cut;
      drop     = word_valid[u] && word_sop[u] && !first_ok;
      drops    = 5'(owed) + 5'(track_drop[u]) + 5'(drop);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wptr          <= '0;
        used          <= '0;
        desc_used     <= '0;
        writing       <= 1'b0;
        read_done     <= 1'b0;
        owed          <= '0;
        desc_write[u] <= 1'b0;
        desc_open[u]  <= 1'b0;
        desc_close[u] <= 1'b0;
        desc_err[u]   <= 1'b0;
        desc_mty[u]   <= '0;
        desc_rot[u]   <= '0;
        desc_addr[u]  <= '0;
        ev_pkt[u]     <= 1'b0;
        ev_drop[u]    <= 1'b0;
        ev_cut[u]     <= 1'b0;
      end else begin
        wptr          <= wptr + AW'(write[u]);
        used          <= write[u] ? used_up : used_down;
        desc_used     <= desc_used + DW'(open) - DW'(desc_free[u]);
        read_done     <= read_grant[u];
        if (word_valid[u] || word_bare[u])
          writing <= word_eop[u] ? 1'b0 : write[u];
        desc_write[u] <= write[u];
        desc_open[u]  <= open;
        desc_close[u] <= close;
        desc_err[u]   <= cut || word_err[u];
        desc_mty[u]   <= word_mty[u];
        desc_rot[u]   <= word_rot[u];
        desc_addr[u]  <= 8'(wptr);
        ev_pkt[u]     <= ending && !word_err[u];
        ev_cut[u]     <= (ending && word_err[u]) || cut;
        // The counter takes one drop a cycle and the rest wait. Beyond 15 waiting the excess is
        // lost, which only a sustained stream of short packets can cause.
        ev_drop[u]    <= drops != 5'd0;
        owed          <= (drops > 5'd16) ? 4'd15 : 4'(drops - 5'(drops != 5'd0));
      end
    end

    assign unit_idle[u] = used == '0 && desc_used == '0 && owed == '0 && !writing;

    a_space: assert property (@(posedge clk) disable iff (rst || !reset_seen) write[u] |-> !full);
    a_desc_count: assert property (@(posedge clk) disable iff (rst || !reset_seen) desc_used <= DW'(DESC_DEPTH));
    a_used_bounded: assert property (@(posedge clk) disable iff (rst || !reset_seen) used <= (AW+1)'(1 << AW));
  end

  // bank ports, writes first
  logic [3:0][1:0] owner;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (mode)
        MODE_2X400G: owner[b] = 2'd0;
        MODE_4X200G: owner[b] = 2'(b & 2);
        default:     owner[b] = 2'(b);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic wr;
        logic rd;
        wr = write[owner[b]] && write_bank[owner[b]] == 2'(b);
        rd = read_grant[owner[b]] && read_bank[owner[b]] == 2'(b);
        bank_ce[b] <= wr || rd;
        bank_we[b] <= wr;
      end
    end
  end

  // Write data is held inverted, because the library's flip-flops have inverted outputs only
  // and the banks take the true value. Bytes past the end of a last word are left as they
  // are, and the stream clears them.
  logic [3:0][511:0] bank_wd_n;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= write[owner[b]] && write_bank[owner[b]] == 2'(b) ? write_row[owner[b]] : read_row[owner[b]];
      bank_wd_n[b] <= ~word_data[owner[b]];
    end
  end

  assign bank_wd = ~bank_wd_n;

  assign idle = &unit_idle;

  // no unread word is overwritten, and every read finds a written word
  logic [3:0][63:0] unread;
  logic             bank_ok;

  always_comb begin
    bank_ok = 1'b1;
    for (int b = 0; b < 4; b++)
      if (bank_ce[b] && bank_we[b] == unread[b][bank_addr[b]])
        bank_ok = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (bank_ce[b])
          unread[b][bank_addr[b]] <= bank_we[b];
    end
  end

  a_bank_space: assert property (@(posedge clk) disable iff (rst || !reset_seen) bank_ok);
  a_read_not_written: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (read_grant & collide) == '0);

endmodule
