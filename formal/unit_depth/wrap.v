module wrap #(
  parameter LIMIT = 1
) (
  input clk, input rst, input enable, input [3:0] dec_valid, input [11:0] dec_kind,
  input [11:0] dec_nbytes, input dec_fault
);
  reg init = 1'b1;
  wire [4:0] unread;
  always @(posedge clk) init <= 1'b0;
  always @* if (init) assume (rst);
  always @* if (!init && !rst) assert (unread <= LIMIT);
  harness u (.clk(clk), .rst(rst), .enable(enable), .dec_valid(dec_valid), .dec_kind(dec_kind),
             .dec_nbytes(dec_nbytes), .dec_fault(dec_fault), .unread(unread));
endmodule
