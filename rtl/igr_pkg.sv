package igr_pkg;

  // breakout modes
  localparam logic [1:0] MODE_2X400G = 2'd0;
  localparam logic [1:0] MODE_4X200G = 2'd1;
  localparam logic [1:0] MODE_8X100G = 2'd2;

  // decoded block kinds
  localparam logic [2:0] KIND_IDLE  = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_DATA  = 3'd2;
  localparam logic [2:0] KIND_TERM  = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  // sync headers, b[1:0] with b[0] first on the wire
  localparam logic [1:0] SH_DATA    = 2'b10;
  localparam logic [1:0] SH_CONTROL = 2'b01;

  // lane word fields
  localparam int WORD_BLOCK0   = 0;
  localparam int WORD_BLOCK1   = 66;
  localparam int WORD_VALID    = 132;
  localparam int WORD_MARKER   = 133;
  localparam int WORD_BIP_ERR  = 134;
  localparam int WORD_HDR_ERR0 = 135;
  localparam int WORD_HDR_ERR1 = 136;
  localparam int WORD_LOCK     = 137;
  localparam int WORD_BITS     = 138;

  // marker bytes of numbers 0 to 7 as payload bits 23:0, M0 in 7:0
  localparam logic [23:0] MARKER_M [8] = '{
    24'h2168C1,
    24'h8E719D,
    24'hE84B59,
    24'h7B954D,
    24'h0907F5,
    24'hC214DD,
    24'h264A9A,
    24'h66457B
  };

  // configuration word carried by the handshakes
  localparam int CFG_BITS = 27;

endpackage
