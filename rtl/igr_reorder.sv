module igr_reorder
  import igr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            mode,
  input  logic                  enable,
  input  logic [3:0][131:0]     row_blocks,
  input  logic [3:0]            row_valid,
  input  logic [3:0]            row_marker,
  input  logic [3:0]            row_fault,
  input  logic [3:0][1:0]       lane_number,
  output logic [3:0][1:0][65:0] blocks,
  output logic [3:0][1:0]       block_valid,
  output logic [3:0]            fault
);

  // logical place of each physical lane, unit of each place
  logic [3:0][1:0] place;
  logic [3:0][1:0] unit;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      unique case (mode)
        MODE_2X400G: begin
          place[l] = lane_number[l];
          unit[l]  = 2'd0;
        end
        MODE_4X200G: begin
          place[l] = 2'(l & 2) | 2'(lane_number[l][0]);
          unit[l]  = 2'(l & 2);
        end
        default: begin
          place[l] = 2'(l);
          unit[l]  = 2'(l);
        end
      endcase
    end
  end

  // lane crossbar
  logic [3:0][3:0]   select;
  logic [3:0][131:0] placed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      placed[p] = '0;
      for (int l = 0; l < 4; l++) begin
        select[p][l] = place[l] == 2'(p);
        placed[p]    = placed[p] | ({132{select[p][l]}} & row_blocks[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      blocks[p][0] <= placed[p][65:0];
      blocks[p][1] <= placed[p][131:66];
    end
  end

  // block0 of a marker row is the marker
  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
      fault       <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        block_valid[p][0] <= enable & row_valid[unit[p]] & ~row_marker[unit[p]];
        block_valid[p][1] <= enable & row_valid[unit[p]];
      end
      fault <= {4{enable}} & row_fault;
    end
  end

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // the lane map of a read row is a permutation of its port
  for (genvar p = 0; p < 4; p++) begin : g_map_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) row_valid[unit[p]] |-> $onehot(select[p]));
  end

endmodule
