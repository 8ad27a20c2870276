module igr_cfg_send #(
  parameter int WIDTH        = 8,
  parameter int QUIET_CYCLES = 8,
  parameter bit RESEND       = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] cfg_in,
  input  logic             update,
  input  logic             allow,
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
  logic   start;
  logic   acked;
  logic   resend;
  logic [$clog2(QUIET_CYCLES+1)-1:0] quiet_count;
  logic   quiet;

  igr_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({ack_async, pull_async}),
    .q   ({ack_sync, pull_sync})
  );

  // A new word is loaded only after the request has been low for
  // QUIET_CYCLES, which outlasts the receiver's synchronizer. After a reset of
  // either side the acknowledge can fall before the receiver has seen the
  // request fall, and the word must not change under a request it still sees.
  always_ff @(posedge clk) begin
    if (rst || req) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign quiet = (quiet_count == ($clog2(QUIET_CYCLES+1))'(QUIET_CYCLES));
  assign start = (state == IDLE) && allow && quiet && !ack_sync && (pending || pull_sync);

  // request and acknowledge are both low in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      req     <= 1'b0;
      pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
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

      // an update in the cycle of a start is sent again, since cfg_in may
      // not show it yet
      if (update || resend) begin
        pending <= 1'b1;
      end
    end
  end

  // With RESEND the word is sent again after a reset of this side, once
  // allowed, until the receiver has acknowledged one. The reset can cut a
  // transfer that the receiver never saw while data already holds its word,
  // so a user that compares cfg_in with data would find nothing to send.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      acked <= 1'b0;
    end else if (state == WAIT_ACK && ack_sync) begin
      acked <= 1'b1;
    end
  end

  assign resend = RESEND && allow && !acked && (state == IDLE) && !pending;

  // data has no reset: a reset of this side in mid-transfer must not
  // change the word under a request that the receiver still sees high
  always_ff @(posedge clk) begin
    if (start && !rst) begin
      data <= cfg_in;
    end
  end

  assign busy = pending || (state != IDLE);

endmodule
