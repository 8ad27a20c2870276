module igr_cfg_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] cfg_in,
  input  logic             update,
  input  logic             ack_async,
  input  logic             pull_async,
  output logic             req,
  output logic [WIDTH-1:0] data,
  output logic             busy
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   pending;
  logic   ack_sync;
  logic   pull_sync;

  igr_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({ack_async, pull_async}),
    .q   ({ack_sync, pull_sync})
  );

  // request and acknowledge are both low in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      req     <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (update) begin
        pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (pending || update || pull_sync) begin
            req     <= 1'b1;
            pending <= 1'b0;
            state   <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            req   <= 1'b0;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // data has no reset: a reset of this side in mid-transfer must not
  // change the word under a request that the receiver still sees high
  always_ff @(posedge clk) begin
    if (state == IDLE && !rst && (pending || update || pull_sync)) begin
      data <= cfg_in;
    end
  end

  assign busy = pending || (state != IDLE);

endmodule
