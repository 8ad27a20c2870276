module igr_count_read (
  input  logic                  clk,
  input  logic [7:0][31:0]      hdr0_gray,
  input  logic [7:0][31:0]      hdr1_gray,
  input  logic [7:0][31:0]      bip_gray,
  input  logic [7:0][31:0]      block_loss_gray,
  input  logic [7:0][31:0]      am_loss_gray,
  input  logic [7:0][3:0][31:0] unit_gray,
  input  logic                  unit_select,
  input  logic [2:0]            number,
  input  logic [1:0]            field,
  output logic [31:0]           value
);

  logic [7:0][31:0]      hdr0_sync;
  logic [7:0][31:0]      hdr1_sync;
  logic [7:0][31:0]      bip_sync;
  logic [7:0][31:0]      block_loss_sync;
  logic [7:0][31:0]      am_loss_sync;
  logic [7:0][3:0][31:0] unit_sync;
  logic [31:0]           first_gray;
  logic [31:0]           second_gray;

  // prefix form, five XOR levels instead of a 32-bit chain
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary = gray;
    for (int shift = 1; shift < 32; shift *= 2) begin
      binary = binary ^ (binary >> shift);
    end
    return binary;
  endfunction

  // lane counters, one synchronizer per bus
  for (genvar i = 0; i < 8; i++) begin : g_lane
    igr_count_sync #(.WIDTH(32)) u_sync_hdr0 (
      .clk (clk),
      .d   (hdr0_gray[i]),
      .q   (hdr0_sync[i])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_hdr1 (
      .clk (clk),
      .d   (hdr1_gray[i]),
      .q   (hdr1_sync[i])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_bip (
      .clk (clk),
      .d   (bip_gray[i]),
      .q   (bip_sync[i])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_block_loss (
      .clk (clk),
      .d   (block_loss_gray[i]),
      .q   (block_loss_sync[i])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_am_loss (
      .clk (clk),
      .d   (am_loss_gray[i]),
      .q   (am_loss_sync[i])
    );
  end

  // port-unit counters
  for (genvar g = 0; g < 8; g++) begin : g_unit
    igr_count_sync #(.WIDTH(32)) u_sync_pkt (
      .clk (clk),
      .d   (unit_gray[g][0]),
      .q   (unit_sync[g][0])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_drop (
      .clk (clk),
      .d   (unit_gray[g][1]),
      .q   (unit_sync[g][1])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_cut (
      .clk (clk),
      .d   (unit_gray[g][2]),
      .q   (unit_sync[g][2])
    );

    igr_count_sync #(.WIDTH(32)) u_sync_deskew_err (
      .clk (clk),
      .d   (unit_gray[g][3]),
      .q   (unit_sync[g][3])
    );
  end

  // Each lane's counters are picked by field next to that lane, and the lanes are joined in a chain
  // along the partition row from lane 7 to lane 0, which ends by the register logic at the west end.
  // Both chains are kept, so that layout can put each link by its lane and one word per lane crosses
  // the row instead of five.
  logic [7:0][31:0]      lane_first;
  logic [7:0][31:0]      lane_second;
  (* keep *) logic [7:0][31:0] chain_first;
  (* keep *) logic [7:0][31:0] chain_second;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (field)
        2'd0: lane_first[i] = hdr0_sync[i];
        2'd1: lane_first[i] = bip_sync[i];
        2'd2: lane_first[i] = block_loss_sync[i];
        default: lane_first[i] = am_loss_sync[i];
      endcase
      lane_second[i] = (field == 2'd0) ? hdr1_sync[i] : '0;
    end
  end

  always_comb begin
    chain_first[7]  = (number == 3'd7) ? lane_first[7] : '0;
    chain_second[7] = (number == 3'd7) ? lane_second[7] : '0;
    for (int i = 6; i >= 0; i--) begin
      chain_first[i]  = chain_first[i+1] | ((number == 3'(i)) ? lane_first[i] : '0);
      chain_second[i] = chain_second[i+1] | ((number == 3'(i)) ? lane_second[i] : '0);
    end
  end

  // select in Gray, convert only the selected words
  always_comb begin
    if (unit_select) begin
      first_gray  = unit_sync[number][field];
      second_gray = '0;
    end else begin
      first_gray  = chain_first[0];
      second_gray = chain_second[0];
    end
  end

  assign value = gray_to_binary(first_gray) + gray_to_binary(second_gray);

endmodule
