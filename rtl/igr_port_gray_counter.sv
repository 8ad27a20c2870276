module igr_port_gray_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             inc,
  output logic [WIDTH-1:0] gray
);

  // The count is kept in Gray code only, with the parity of the code word held beside it.
  // An even word steps bit 0, an odd one steps the bit above its lowest one, and the top
  // bit steps when the lowest one is the top bit itself, so the count wraps to zero.
  logic             parity;
  logic [WIDTH-1:0] below;
  logic [WIDTH-1:0] lowest;
  logic [WIDTH-1:0] flip;

  always_comb begin
    below[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++)
      below[i] = below[i-1] || gray[i-1];
    lowest = gray & ~below;

    flip[0] = !parity;
    for (int i = 1; i < WIDTH; i++)
      flip[i] = parity && lowest[i-1];
    flip[WIDTH-1] = flip[WIDTH-1] || (parity && lowest[WIDTH-1]);
  end

  // the Gray register is the launch flop of the crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      gray   <= '0;
      parity <= 1'b0;
    end else if (inc) begin
      gray   <= gray ^ flip;
      parity <= !parity;
    end
  end

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  a_parity: assert property (@(posedge clk) disable iff (rst || !reset_seen) parity == ^gray);
  a_one_bit: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0(gray ^ $past(gray)));

endmodule
