module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"
  `include "scan_seed.svh"

  localparam int EXTRA = 64;

  logic              scan_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #5.0 scan_clk = ~scan_clk;

  // a random bit stream into each chain, compared at its far end once the chain is full
  bit       history [CHAINS][$];
  int       shifts;
  int       total;
  int       compared [CHAINS];
  int       mismatches [CHAINS];
  logic [31:0] state [CHAINS];

  initial begin
    automatic int longest = 0;
    foreach (LENGTH[c]) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
      state[c] = 32'h9E3779B9 ^ (c * 32'h01000193) ^ ((SEED - 1) * 32'h2545F491);
      // an all-zero start would shift zeros alone
      if (state[c] == '0) begin
        state[c] = 32'h1;
      end
    end
    total = longest + EXTRA;
  end

  // strobe and drive late in the low phase, so that a lockup latch at a chain's end has opened
  always @(negedge scan_clk) begin
    #4.0;
    for (int c = 0; c < CHAINS; c++) begin
      if (shifts >= LENGTH[c]) begin
        logic expected;
        expected = history[c][shifts - LENGTH[c]] ^ INVERTED[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3) begin
            $error("chain %0d, shift %0d: scan_out is %b, expected %b", c, shifts, scan_out[c], expected);
          end
        end
      end
      state[c] = state[c] ^ (state[c] << 13);
      state[c] = state[c] ^ (state[c] >> 17);
      state[c] = state[c] ^ (state[c] << 5);
      scan_in[c] <= state[c][0];
      history[c].push_back(state[c][0]);
    end
    shifts++;
    if (shifts > total) begin
      finish_run();
    end
  end

  task automatic finish_run();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %5d flops, %4d bits compared, %4d wrong", c, LENGTH[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < EXTRA) begin
        failed++;
      end
    end
    if (failed) begin
      $error("%0d of %0d chains failed the flush", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, seed %0d", CHAINS, SEED);
    end
    $finish;
  endtask

endmodule
