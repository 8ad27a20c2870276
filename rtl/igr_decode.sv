module igr_decode
  import igr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            mode,
  input  logic                  enable,
  input  logic [3:0][1:0][65:0] blocks,
  input  logic [3:0][1:0]       block_valid,
  input  logic [3:0]            in_fault,
  output logic [3:0][7:0]       dec_valid,
  output logic [3:0][7:0][2:0]  dec_kind,
  output logic [3:0][7:0][2:0]  dec_nbytes,
  output logic [3:0][7:0][63:0] dec_data,
  output logic [3:0]            dec_fault
);

  // block decode at each place
  logic [3:0][1:0][2:0]  kind;
  logic [3:0][1:0][2:0]  nbytes;
  logic [3:0][1:0][63:0] data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        kind[p][b]   = KIND_ERROR;
        nbytes[p][b] = '0;
        data[p][b]   = '0;
        if (blocks[p][b][1:0] == SH_DATA) begin
          kind[p][b] = KIND_DATA;
          data[p][b] = blocks[p][b][65:2];
        end else if (blocks[p][b][1:0] == SH_CONTROL) begin
          unique case (blocks[p][b][9:2])
            8'h1e, 8'h4b: kind[p][b] = KIND_IDLE;
            8'h78: kind[p][b] = KIND_START;
            8'h87: kind[p][b] = KIND_TERM;
            8'h99: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd1;
            end
            8'haa: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd2;
            end
            8'hb4: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd3;
            end
            8'hcc: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd4;
            end
            8'hd2: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd5;
            end
            8'he1: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd6;
            end
            8'hff: begin
              kind[p][b]   = KIND_TERM;
              nbytes[p][b] = 3'd7;
            end
            default: ;
          endcase
          // terminate data moves down to byte 0
          for (int j = 0; j < 7; j++) begin
            if (j < 32'(nbytes[p][b])) begin
              data[p][b][8*j +: 8] = blocks[p][b][8*j+10 +: 8];
            end
          end
        end
      end
    end
  end

  // Blocks to stream order in eight register sets. Unit 0 owns them, and every block of the
  // other units shares one with a unit 0 block that its modes leave unused: units 1 and 3
  // (8x100G only) with blocks 2, 3, 6 and 7, unit 2 with blocks 4 to 7. The units tell their
  // blocks apart by dec_valid, and the tracking reads nothing else of a block without it.
  localparam int FIRST_SET [4] = '{0, 2, 4, 6};

  logic             wide;
  logic             middle;
  logic             narrow;
  logic [7:0][2:0]  kind_q;
  logic [7:0][2:0]  nbytes_q;
  logic [7:0][63:0] data_q;

  assign wide   = mode == MODE_2X400G;
  assign middle = mode == MODE_4X200G;
  assign narrow = mode == MODE_8X100G;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      kind_q[d]   <= ({3{wide}} & kind[d % 4][d / 4])
                   | ({3{middle}} & kind[(d < 4 ? 0 : 2) + d % 2][(d / 2) % 2])
                   | ({3{narrow}} & kind[d / 2][d % 2]);
      nbytes_q[d] <= ({3{wide}} & nbytes[d % 4][d / 4])
                   | ({3{middle}} & nbytes[(d < 4 ? 0 : 2) + d % 2][(d / 2) % 2])
                   | ({3{narrow}} & nbytes[d / 2][d % 2]);
      data_q[d]   <= ({64{wide}} & data[d % 4][d / 4])
                   | ({64{middle}} & data[(d < 4 ? 0 : 2) + d % 2][(d / 2) % 2])
                   | ({64{narrow}} & data[d / 2][d % 2]);
    end
  end

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // valid per block a unit can take
  for (genvar u = 0; u < 4; u++) begin : g_unit
    for (genvar k = 0; k < 8; k++) begin : g_block
      localparam bit USE_400 = u == 0;
      localparam bit USE_200 = (u % 2 == 0) && (k < 4);
      localparam bit USE_100 = k < 2;
      localparam int PLACE_400 = k % 4;
      localparam int BLOCK_400 = k / 4;
      localparam int PLACE_200 = USE_200 ? u + k % 2 : 0;
      localparam int BLOCK_200 = (k / 2) % 2;
      localparam int BLOCK_100 = k % 2;

      if (USE_400 || USE_200 || USE_100) begin : g_used
        logic        take_400;
        logic        take_200;
        logic        take_100;
        logic        valid_q;

        assign take_400 = USE_400 && mode == MODE_2X400G;
        assign take_200 = USE_200 && mode == MODE_4X200G;
        assign take_100 = USE_100 && mode == MODE_8X100G;

        always_ff @(posedge clk) begin
          if (rst) begin
            valid_q <= 1'b0;
          end else begin
            valid_q <= enable & ((take_400 & block_valid[PLACE_400][BLOCK_400])
                               | (take_200 & block_valid[PLACE_200][BLOCK_200])
                               | (take_100 & block_valid[u][BLOCK_100]));
          end
        end

        assign dec_valid[u][k]  = valid_q;
        assign dec_kind[u][k]   = kind_q[FIRST_SET[u] + k];
        assign dec_nbytes[u][k] = nbytes_q[FIRST_SET[u] + k];
        assign dec_data[u][k]   = data_q[FIRST_SET[u] + k];

        // a valid block carries the decode of its own place
        a_shared_set: assert property (@(posedge clk) disable iff (rst || !reset_seen)
          valid_q |-> {dec_kind[u][k], dec_nbytes[u][k], dec_data[u][k]}
            == $past(({70{take_400}} & {kind[PLACE_400][BLOCK_400], nbytes[PLACE_400][BLOCK_400],
                                         data[PLACE_400][BLOCK_400]})
                   | ({70{take_200}} & {kind[PLACE_200][BLOCK_200], nbytes[PLACE_200][BLOCK_200],
                                         data[PLACE_200][BLOCK_200]})
                   | ({70{take_100}} & {kind[u][BLOCK_100], nbytes[u][BLOCK_100],
                                         data[u][BLOCK_100]})));
      end else begin : g_unused
        assign dec_valid[u][k]  = 1'b0;
        assign dec_kind[u][k]   = '0;
        assign dec_nbytes[u][k] = '0;
        assign dec_data[u][k]   = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_fault <= '0;
    end else begin
      dec_fault <= {4{enable}} & in_fault;
    end
  end

  // a fault never shares a cycle with its unit's blocks
  for (genvar u = 0; u < 4; u++) begin : g_fault_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) dec_fault[u] |-> dec_valid[u] == 8'd0);
  end

endmodule
