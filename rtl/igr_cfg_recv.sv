module igr_cfg_recv #(
  parameter int               WIDTH   = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             req_async,
  input  logic [WIDTH-1:0] data_async,
  output logic             ack,
  output logic             pull,
  output logic [WIDTH-1:0] cfg,
  output logic             loaded
);

  logic req_sync;

  igr_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  // after its own reset this side asks once for the running configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      ack    <= 1'b0;
      pull   <= 1'b1;
      cfg    <= DEFAULT;
      loaded <= 1'b0;
    end else begin
      loaded <= 1'b0;
      if (req_sync && !ack) begin
        cfg    <= data_async;
        ack    <= 1'b1;
        pull   <= 1'b0;
        loaded <= 1'b1;
      end else if (!req_sync && ack) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
