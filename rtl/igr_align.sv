module igr_align (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            mode,
  input  logic                  enable,
  input  logic [15:2]           am_spacing,
  input  logic [3:0][137:0]     lane_word,
  output logic [3:0][7:0]       dec_valid,
  output logic [3:0][7:0][2:0]  dec_kind,
  output logic [3:0][7:0][2:0]  dec_nbytes,
  output logic [3:0][7:0][63:0] dec_data,
  output logic [3:0]            dec_fault,
  output logic [3:0]            unit_aligned,
  output logic [3:0]            ev_deskew_err
);

  // read stage
  logic [3:0][131:0] row_blocks;
  logic [3:0]        row_valid;
  logic [3:0]        row_marker;
  logic [3:0][1:0]   lane_number;
  logic [3:0]        row_fault;
  logic [3:0][57:0]  seed;
  logic [3:0]        seed_load;

  igr_deskew u_deskew (
    .clk         (clk),
    .rst         (rst),
    .mode        (mode),
    .enable      (enable),
    .am_spacing  (am_spacing),
    .lane_word   (lane_word),
    .row_blocks  (row_blocks),
    .row_valid   (row_valid),
    .row_marker  (row_marker),
    .lane_number (lane_number),
    .aligned     (unit_aligned),
    .fault_event (row_fault),
    .seed        (seed),
    .seed_load   (seed_load)
  );

  assign ev_deskew_err = row_fault;

  // reorder stage
  logic [3:0][1:0][65:0] ordered_blocks;
  logic [3:0][1:0]       ordered_valid;
  logic [3:0]            ordered_fault;

  igr_reorder u_reorder (
    .clk         (clk),
    .rst         (rst),
    .mode        (mode),
    .enable      (enable),
    .row_blocks  (row_blocks),
    .row_valid   (row_valid),
    .row_marker  (row_marker),
    .row_fault   (row_fault),
    .lane_number (lane_number),
    .blocks      (ordered_blocks),
    .block_valid (ordered_valid),
    .fault       (ordered_fault)
  );

  // descramble stage
  logic [3:0][1:0][65:0] plain_blocks;
  logic [3:0][1:0]       plain_valid;
  logic [3:0]            plain_fault;

  igr_descramble u_descramble (
    .clk         (clk),
    .rst         (rst),
    .mode        (mode),
    .enable      (enable),
    .in_blocks   (ordered_blocks),
    .in_valid    (ordered_valid),
    .in_fault    (ordered_fault),
    .seed        (seed),
    .seed_load   (seed_load),
    .blocks      (plain_blocks),
    .block_valid (plain_valid),
    .fault       (plain_fault)
  );

  // decode stage
  igr_decode u_decode (
    .clk         (clk),
    .rst         (rst),
    .mode        (mode),
    .enable      (enable),
    .blocks      (plain_blocks),
    .block_valid (plain_valid),
    .in_fault    (plain_fault),
    .dec_valid   (dec_valid),
    .dec_kind    (dec_kind),
    .dec_nbytes  (dec_nbytes),
    .dec_data    (dec_data),
    .dec_fault   (dec_fault)
  );

endmodule
