module igr_desc_queue #(
  parameter int DEPTH = 4,
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          write,
  input  logic          open,
  input  logic          close,
  input  logic          err,
  input  logic [5:0]    mty,
  input  logic [2:0]    rot,
  input  logic [AW-1:0] addr,
  input  logic          free,
  output logic          head_valid,
  output logic          head_complete,
  output logic          head_err,
  output logic [5:0]    head_mty,
  output logic [2:0]    head_rot,
  output logic [AW-1:0] head_last
);

  localparam int HW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // An entry keeps the address of its packet's newest written word. The first word
  // follows the last word of the entry before.
  logic [DEPTH-1:0]         valid;
  logic [DEPTH-1:0]         complete;
  logic [DEPTH-1:0]         error;
  logic [DEPTH-1:0][5:0]    last_mty;
  logic [DEPTH-1:0][2:0]    first_rot;
  logic [DEPTH-1:0][AW-1:0] last;
  logic [HW-1:0]            head;
  logic [HW-1:0]            tail;

  function automatic logic [HW-1:0] step(input logic [HW-1:0] index);
    step = (index == HW'(DEPTH - 1)) ? '0 : index + HW'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      valid    <= '0;
      complete <= '0;
      head     <= '0;
      tail     <= '0;
    end else begin
      if (free) begin
        valid[head] <= 1'b0;
        head        <= step(head);
      end
      if (open) begin
        valid[tail]    <= 1'b1;
        complete[tail] <= close;
      end else if (close) begin
        complete[tail] <= 1'b1;
      end
      if (close)
        tail <= step(tail);
    end
  end

  always_ff @(posedge clk) begin
    if (open)
      first_rot[tail] <= rot;
    if (write)
      last[tail] <= addr;
    if (close) begin
      error[tail]    <= err;
      last_mty[tail] <= mty;
    end
  end

  assign head_valid    = valid[head];
  assign head_complete = complete[head];
  assign head_err      = error[head];
  assign head_mty      = last_mty[head];
  assign head_rot      = first_rot[head];
  assign head_last     = last[head];

  // checks hold only once a reset has acted, since the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  a_open_free_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen) open |-> !valid[tail] && write);
  a_grow_open_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (write || close) && !open |-> valid[tail] && !complete[tail]);
  a_free_complete: assert property (@(posedge clk) disable iff (rst || !reset_seen) free |-> head_valid && head_complete);

endmodule
