module igr_gray_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             inc,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(1);

  // the Gray register is the launch flop of the crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      gray  <= '0;
    end else if (inc) begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
