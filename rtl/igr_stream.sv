module igr_stream
  import igr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            mode,
  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_complete,
  input  logic [3:0]            head_err,
  input  logic [3:0][5:0]       head_mty,
  input  logic [3:0][2:0]       head_rot,
  input  logic [3:0][7:0]       head_last,
  input  logic [3:0]            collide,
  input  logic [3:0]            bank_read,
  input  logic [3:0][511:0]     bank_rdata,
  output logic [3:0]            read_grant,
  output logic [3:0][7:0]       read_addr,
  output logic [3:0]            desc_free,
  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic [5:0]            out_mty,
  output logic [1:0]            out_port,
  output logic                  out_err,
  input  logic                  out_ready,
  output logic                  idle
);

  localparam int QUEUE = 4;

  // word address range of units 0 to 3
  localparam logic [3:0][7:0] ADDR_MASK = {8'h3f, 8'h7f, 8'h3f, 8'hff};

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic       err;
    logic [5:0] mty;
    logic [1:0] port;
  } beat_t;

  // read pointers and packet starts per unit
  logic [3:0][7:0] rptr;
  logic [3:0]      at_start;
  logic [3:0]      last_word;
  logic [3:0]      request;
  logic            room;
  logic [2:0]      queued;
  logic            issued_valid;
  beat_t           issued;
  logic            fetched_valid;
  beat_t           fetched;
  logic [3:0]      fetched_bank;
  logic [2:0]      granted_rot;
  logic [2:0]      issued_rot;
  logic [2:0]      fetched_rot;

  assign room = 3'(queued) + 3'(issued_valid) + 3'(fetched_valid) < 3'(QUEUE);

  // The descriptor of the packet being read is copied here once the packet is complete, so that
  // the queue can free it before the reads, which may wait behind other units and behind writes
  // to the same bank.
  logic [3:0]      held;
  logic [3:0][7:0] held_last;
  logic [3:0]      held_err;
  logic [3:0][5:0] held_mty;
  logic [3:0][2:0] held_rot;
  logic [3:0]      current_valid;
  logic [3:0]      current_complete;
  logic [3:0][7:0] current_last;
  logic [3:0]      current_err;
  logic [3:0][5:0] current_mty;
  logic [3:0][2:0] current_rot;
  logic [3:0]      finish;
  logic [3:0]      load_held;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      current_valid[u]    = held[u] || head_valid[u];
      current_complete[u] = held[u] || head_complete[u];
      current_last[u]     = held[u] ? held_last[u] : head_last[u];
      current_err[u]      = held[u] ? held_err[u] : head_err[u];
      current_mty[u]      = held[u] ? held_mty[u] : head_mty[u];
      current_rot[u]      = held[u] ? held_rot[u] : head_rot[u];
      last_word[u] = current_complete[u] && rptr[u] == current_last[u];
      request[u]   = current_valid[u] && (current_complete[u] || rptr[u] != current_last[u]) && !collide[u] && room;
    end
  end

  // word by word rotation over the units
  logic [1:0] turn;

  always_comb begin
    read_grant = '0;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] u;
      u = 2'(turn + 2'(i));
      if (request[u])
        read_grant = 4'(1) << u;
    end
  end

  assign read_addr = rptr;

  // the head is freed once complete, unless the packet before it is still being read
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      finish[u]    = read_grant[u] && last_word[u];
      desc_free[u] = head_valid[u] && head_complete[u] && (!held[u] || finish[u]);
      load_held[u] = desc_free[u] && (held[u] || !finish[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held <= '0;
    else
      held <= load_held | (held & ~finish);
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (load_held[u]) begin
        held_last[u] <= head_last[u];
        held_err[u]  <= head_err[u];
        held_mty[u]  <= head_mty[u];
        held_rot[u]  <= head_rot[u];
      end
    end
  end

  // beat fields of every unit, picked by the one-hot grant
  beat_t [3:0] offer;
  beat_t       granted;

  always_comb begin
    granted     = '0;
    granted_rot = '0;
    for (int u = 0; u < 4; u++) begin
      offer[u].sop = at_start[u];
      offer[u].eop = last_word[u];
      offer[u].err = last_word[u] && current_err[u];
      offer[u].mty = last_word[u] ? current_mty[u] : '0;
      case (mode)
        MODE_2X400G: offer[u].port = 2'd0;
        MODE_4X200G: offer[u].port = 2'(u >> 1);
        default:     offer[u].port = 2'(u);
      endcase
      if (read_grant[u]) begin
        granted     = granted | offer[u];
        granted_rot = granted_rot | current_rot[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rptr     <= '0;
      at_start <= '1;
      turn     <= 2'd3;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (read_grant[u]) begin
          rptr[u]     <= (rptr[u] + 8'd1) & ADDR_MASK[u];
          at_start[u] <= last_word[u];
          turn        <= 2'(u);
        end
      end
    end
  end

  // bank read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid  <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      issued_valid  <= |read_grant;
      fetched_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued       <= granted;
    issued_rot   <= granted_rot;
    fetched      <= issued;
    fetched_rot  <= issued_rot;
    fetched_bank <= bank_read;
  end

  // The bank select is split along the SRAM row, banks 0 and 1 from the west and banks 2 and 3 from
  // the east. Both partial words are kept, so that layout can put each in a bank channel and only one
  // word crosses between banks.
  (* keep *) logic [511:0] read_west;
  (* keep *) logic [511:0] read_east;

  always_comb begin
    read_west = (fetched_bank[0] ? bank_rdata[0] : '0) | (fetched_bank[1] ? bank_rdata[1] : '0);
    read_east = (fetched_bank[3] ? bank_rdata[3] : '0) | (fetched_bank[2] ? bank_rdata[2] : '0);
  end

  // bank select, then the turn of the word by its packet's rotation, with a select per
  // byte that also clears the bytes past the end of the packet
  logic [7:0][63:0] read_data;
  logic [63:0]      keep;
  logic [7:0][63:0] take;
  logic [511:0]     fetched_data;

  always_comb begin
    read_data = read_west | read_east;
    for (int i = 0; i < 64; i++)
      keep[i] = !(fetched.eop && !fetched.err && 7'(i) >= 7'd64 - 7'(fetched.mty));
    for (int i = 0; i < 64; i++)
      for (int r = 0; r < 8; r++)
        take[r][i] = fetched_rot == 3'(r) && keep[i];
    fetched_data = '0;
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 8; r++)
        for (int i = 0; i < 8; i++)
          if (take[r][s*8+i])
            fetched_data[s*64+i*8 +: 8] = fetched_data[s*64+i*8 +: 8] | read_data[(s + r) % 8][i*8 +: 8];
  end

  // output register with a ring of three behind it, so that out_ready only loads the register
  localparam int RING = QUEUE - 1;

  logic [RING-1:0][511:0] ring_data;
  beat_t [RING-1:0]       ring_beat;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [1:0]             stored;
  logic                   load;
  logic                   bypass;
  beat_t                  out_beat;

  // the output word is held inverted, as the bank write data is
  logic [511:0]           out_data_n;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(RING - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  assign load   = !out_valid || out_ready;
  assign bypass = stored == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      stored    <= '0;
      out_valid <= 1'b0;
    end else begin
      if (load)
        out_valid <= !bypass || fetched_valid;
      if (load && !bypass)
        head <= next_slot(head);
      if (fetched_valid && !(load && bypass))
        tail <= next_slot(tail);
      stored <= stored + 2'(fetched_valid && !(load && bypass)) - 2'(load && !bypass);
    end
  end

  // each ring entry and the output register load on a gated clock, with no hold multiplexer
  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic ring_clk;

    igr_clock_gate u_gate (
      .clk    (clk),
      .enable (fetched_valid && tail == 2'(e)),
      .gclk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_data[e] <= fetched_data;
      ring_beat[e] <= fetched;
    end
  end

  logic out_clk;

  igr_clock_gate u_out_gate (
    .clk    (clk),
    .enable (load),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_n <= ~(bypass ? fetched_data : ring_data[head]);
    out_beat   <= bypass ? fetched : ring_beat[head];
  end

  assign out_data = ~out_data_n;

  assign queued   = 3'(stored) + 3'(out_valid);
  assign out_sop  = out_beat.sop;
  assign out_eop  = out_beat.eop;
  assign out_err  = out_beat.err;
  assign out_mty  = out_beat.mty;
  assign out_port = out_beat.port;

  assign idle = !issued_valid && !fetched_valid && queued == '0 && held == '0;

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  a_one_read: assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(read_grant));
  a_queue_room: assert property (@(posedge clk) disable iff (rst || !reset_seen) !(fetched_valid && stored == 2'(RING) && !out_ready));

endmodule
