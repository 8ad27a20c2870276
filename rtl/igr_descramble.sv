module igr_descramble
  import igr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            mode,
  input  logic                  enable,
  input  logic [3:0][1:0][65:0] in_blocks,
  input  logic [3:0][1:0]       in_valid,
  input  logic [3:0]            in_fault,
  input  logic [3:0][57:0]      seed,
  input  logic [3:0]            seed_load,
  output logic [3:0][1:0][65:0] blocks,
  output logic [3:0][1:0]       block_valid,
  output logic [3:0]            fault
);

  // p[j] = s[j] ^ s[j-39] ^ s[j-58], where previous holds s[-58] to s[-1]
  function automatic logic [63:0] descramble(logic [63:0] scrambled, logic [57:0] previous);
    descramble = scrambled ^ {scrambled[24:0], previous[57:19]} ^ {scrambled[5:0], previous};
  endfunction

  // scrambled payload bits 63:6 of each block
  logic [3:0][1:0][57:0] tail_bits;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        tail_bits[p][b] = in_blocks[p][b][65:8];
      end
    end
  end

  // row heads and the last place of each unit
  logic [3:0]      head;
  logic [3:0][1:0] last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      unique case (mode)
        MODE_2X400G: begin
          head[p] = p == 0;
          last[p] = 2'd3;
        end
        MODE_4X200G: begin
          head[p] = (p & 1) == 0;
          last[p] = 2'(p | 1);
        end
        default: begin
          head[p] = 1'b1;
          last[p] = 2'(p);
        end
      endcase
    end
  end

  // stream history of each unit, kept at its head place
  logic [3:0][57:0] history;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      // the seed stands in for the block before the first marker row
      if (seed_load[p]) begin
        history[p] <= seed[p];
      end else if (in_valid[last[p]][1]) begin
        history[p] <= tail_bits[last[p]][1];
      end
    end
  end

  // previous block in stream order, markers skipped
  logic [3:0][1:0][57:0] previous;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (head[p]) begin
        previous[p][0] = history[p];
        if (in_valid[last[p]][0]) begin
          previous[p][1] = tail_bits[last[p]][0];
        end else begin
          previous[p][1] = history[p];
        end
      end else begin
        // place 0 heads a row in every mode
        previous[p][0] = tail_bits[(p + 3) % 4][0];
        previous[p][1] = tail_bits[(p + 3) % 4][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 2; b++) begin
        blocks[p][b] <= {descramble(in_blocks[p][b][65:2], previous[p][b]), in_blocks[p][b][1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
      fault       <= '0;
    end else begin
      block_valid <= {8{enable}} & in_valid;
      fault       <= {4{enable}} & in_fault;
    end
  end

endmodule
