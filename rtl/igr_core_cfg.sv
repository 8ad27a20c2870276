module igr_core_cfg
  import igr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                cfg_req_async,
  input  logic [CFG_BITS-1:0] cfg_data_async,
  output logic                cfg_ack,
  output logic                cfg_pull,
  output logic                cfg_valid,
  input  logic [1:0]          half_empty,
  output logic [7:0]          lane_enable,
  output logic [15:0]         am_spacing,
  output logic [1:0]          active_mode,
  output logic                active_enable
);

  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {16'd16384, 8'hFF, MODE_2X400G, 1'b0};

  logic [CFG_BITS-1:0] cfg;
  logic [1:0]          target_mode;
  logic                target_enable;
  logic                mode_change;
  logic [2:0]          closed_age;
  logic                drained;

  igr_cfg_recv #(
    .WIDTH   (CFG_BITS),
    .DEFAULT (CFG_DEFAULT)
  ) u_recv (
    .clk        (clk),
    .rst        (rst),
    .req_async  (cfg_req_async),
    .data_async (cfg_data_async),
    .ack        (cfg_ack),
    .pull       (cfg_pull),
    .cfg        (cfg),
    /* verilator lint_off PINCONNECTEMPTY */
    .loaded     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // partition configuration
  assign am_spacing  = cfg[26:11];
  assign lane_enable = cfg[10:3];

  // datapath configuration
  assign target_mode   = cfg[2:1];
  assign target_enable = cfg[0] && (target_mode != 2'd3);
  assign mode_change   = target_mode != active_mode;

  // the halves see the enable through their own copy register, and their
  // empty flags are registered too, so the flags are trusted only once the
  // datapath has been closed for three cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_age <= 3'b000;
    end else begin
      closed_age <= {closed_age[1:0], !active_enable};
    end
  end

  assign drained = closed_age[2] && (&half_empty);

  // the mode is switched one cycle ahead of the enable, so that a status
  // read in hclk which sees the datapath open also sees its mode
  always_ff @(posedge clk) begin
    if (rst) begin
      active_mode   <= MODE_2X400G;
      active_enable <= 1'b0;
    end else if (active_enable) begin
      if (mode_change || !target_enable) begin
        active_enable <= 1'b0;
      end
    end else if (drained) begin
      active_mode   <= target_mode;
      active_enable <= target_enable && !mode_change;
    end
  end

  // the copy holds the running configuration once hclk has answered the pull
  assign cfg_valid = !cfg_pull;

endmodule
