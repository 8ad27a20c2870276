// unit 2 of a half in 8x100G, wired as igr_land wires it with one row (places 2, row mask 0); the
// decoder gives this unit blocks 0 and 1 alone in that mode, so blocks 2 and 3 are held invalid
module harness
  import igr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 enable,
  input  logic [3:0]           dec_valid,
  input  logic [3:0][2:0]      dec_kind,
  input  logic [3:0][2:0]      dec_nbytes,
  input  logic                 dec_fault,
  output logic [4:0]           unread
);
  localparam int D = 16;
  localparam int PW = $clog2(D) + 1;

  logic                 done;
  logic [7:0][63:0]     put_data_n;
  logic [7:0][6:0]      put_flags;
  logic [7:0]           put_write;
  logic [7:0][0:0]      row;
  logic [PW-1:0]        fifo_wr;
  logic [3:0]           drops;
  logic                 open;
  logic                 veto;
  logic [0:0]           veto_row;
  logic [2:0]           veto_bank;
  logic [PW-1:0]        back_at;
  logic [7:0]           back_write;
  logic [7:0][0:0]      back_row;

  logic [1:0][7:0][63:0] rows_data;
  logic [1:0][7:0][6:0]  rows_flags;
  logic [7:0][6:0]       row2_flags;

  logic [3:0] valid_in;
  assign valid_in = {2'b00, dec_valid[1:0]};

  igr_track #(.WIDTH(4), .DEPTH(D)) u_track (
    .clk(clk), .rst(rst), .enable(enable),
    .dec_valid(valid_in), .dec_kind(dec_kind), .dec_nbytes(dec_nbytes),
    .dec_data('0), .dec_fault(dec_fault), .done(done), .places(4'd2),
    .put_data_n(put_data_n), .put_flags(put_flags), .put_write(put_write), .put_row(row),
    .fifo_wr(fifo_wr), .drops(drops), .open(open),
    .veto(veto), .veto_row(veto_row), .veto_bank(veto_bank), .back_write(back_write),
    .back_row(back_row), .back_at(back_at));

  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_ff @(posedge clk)
      // as igr_land writes a place, with the mark of a packet dropped after doubt first
      if (veto && veto_bank == 3'(k))
        row2_flags[k] <= row2_flags[k] | 7'b101_0000;
      else if (put_write[k] || (veto && back_write[k]))
        row2_flags[k] <= put_flags[k];
  end

  assign rows_data  = '0;
  assign rows_flags = {56'd0, row2_flags};

  logic word_valid, word_sop, word_eop, word_bare, word_err, idle;
  logic [7:0][63:0] word_data;
  logic [2:0] word_rot;
  logic [5:0] word_mty;

  igr_realign #(.DEPTH(D)) u_realign (
    .clk(clk), .rst(rst), .row_mask(1'b0), .places(4'd2),
    .fifo_data(rows_data), .fifo_flags(rows_flags), .fifo_wr(fifo_wr),
    .fifo_back(back_at), .fifo_veto(veto),
    .word_valid(word_valid), .word_data(word_data), .word_sop(word_sop), .word_rot(word_rot),
    .word_eop(word_eop), .word_bare(word_bare), .word_err(word_err), .word_mty(word_mty),
    .done(done), .idle(idle));

  // unread entries once this cycle's pop is taken
  assign unread = fifo_wr - u_realign.rd_next;
endmodule
