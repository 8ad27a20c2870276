module igr_count_sync #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Two stages per bit, no reset. The second stage holds the complement, so that it takes the
  // first stage's inverted output straight and no gate sits between the two flops.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2_n;

  always_ff @(posedge clk) begin
    stage1   <= d;
    stage2_n <= ~stage1;
  end

  assign q = ~stage2_n;

endmodule
