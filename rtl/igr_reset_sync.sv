module igr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // asserted at once, released after STAGES edges of clk
  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stages[STAGES-1];

endmodule
