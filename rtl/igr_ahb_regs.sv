module igr_ahb_regs
  import igr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [31:0]         hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  output logic                cfg_req,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                cfg_ack_async,
  input  logic                cfg_pull_async,
  input  logic [7:0]          block_lock_async,
  input  logic [7:0]          am_lock_async,
  input  logic [7:0]          aligned_async,
  input  logic [1:0]          active_mode_async,
  input  logic                active_enable_async,
  output logic                count_unit_select,
  output logic [2:0]          count_number,
  output logic [1:0]          count_field,
  input  logic [31:0]         count_value
);

  localparam logic [31:0] ID_VALUE = 32'h4947_5201;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_LANE_EN     = 10'h002;
  localparam logic [9:0] WORD_AM_SPACING  = 10'h003;
  localparam logic [9:0] WORD_STATUS      = 10'h004;
  localparam logic [9:0] WORD_LANE_STATUS = 10'h005;
  localparam logic [9:0] WORD_PORT_STATUS = 10'h006;

  logic        dphase_active;
  logic [9:0]  dphase_word;
  logic        dphase_write;
  logic        write_enable;
  logic        dp_enable;
  logic [1:0]  mode;
  logic [7:0]  lane_enable;
  logic [15:1] am_spacing;
  logic        update;
  logic        update_busy;
  logic [7:0]  block_lock;
  logic [7:0]  am_lock;
  logic [7:0]  aligned;
  logic [1:0]  active_mode;
  logic        active_enable;
  logic        count_hit;
  logic        read_ready;
  logic [31:0] read_value;

  // address phase, no reset: a transfer seen while the reset synchronizer
  // still holds is kept and carried out after release
  always_ff @(posedge clk) begin
    if (hready) begin
      dphase_active <= hsel && htrans[1];
      dphase_word   <= haddr[11:2];
      dphase_write  <= hwrite;
    end
  end

  // reads take one wait state, which registers the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= dphase_active && !dphase_write && !read_ready;
    end
  end

  assign hreadyout    = !rst && (!dphase_active || dphase_write || read_ready);
  assign hresp        = 1'b0;
  assign write_enable = dphase_active && dphase_write && !rst;

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_enable   <= 1'b0;
      mode        <= MODE_2X400G;
      lane_enable <= 8'hFF;
      am_spacing  <= 15'h2000;
    end else if (write_enable) begin
      case (dphase_word)
        WORD_CTRL: begin
          dp_enable <= hwdata[0];
          mode      <= hwdata[5:4];
        end
        WORD_LANE_EN: begin
          lane_enable <= hwdata[7:0];
        end
        WORD_AM_SPACING: begin
          am_spacing <= hwdata[15:1];
        end
        default: ;
      endcase
    end
  end

  assign update = write_enable && (dphase_word inside {WORD_CTRL, WORD_LANE_EN, WORD_AM_SPACING});

  // update handshake
  igr_cfg_send #(.WIDTH(CFG_BITS)) u_send (
    .clk        (clk),
    .rst        (rst),
    .cfg_in     ({am_spacing, 1'b0, lane_enable, mode, dp_enable}),
    .update     (update),
    .allow      (1'b1),
    .ack_async  (cfg_ack_async),
    .pull_async (cfg_pull_async),
    .req        (cfg_req),
    .data       (cfg_data),
    .busy       (update_busy)
  );

  // status from the core
  igr_sync #(.WIDTH(27)) u_sync_status (
    .clk (clk),
    .d   ({active_enable_async, active_mode_async, aligned_async, am_lock_async, block_lock_async}),
    .q   ({active_enable, active_mode, aligned, am_lock, block_lock})
  );

  // counter reads, 0x100 lanes and 0x200 port units, 16 bytes apart
  assign count_unit_select = dphase_word[7];
  assign count_number      = dphase_word[4:2];
  assign count_field       = dphase_word[1:0];
  assign count_hit         = !dphase_word[5] && ((dphase_word[9:6] == 4'h1) || (dphase_word[9:6] == 4'h2));

  always_comb begin
    read_value = '0;
    if (count_hit) begin
      read_value = count_value;
    end else begin
      case (dphase_word)
        WORD_ID:          read_value = ID_VALUE;
        WORD_CTRL:        read_value = {26'd0, mode, 3'd0, dp_enable};
        WORD_LANE_EN:     read_value = {24'd0, lane_enable};
        WORD_AM_SPACING:  read_value = {16'd0, am_spacing, 1'b0};
        WORD_STATUS:      read_value = {26'd0, active_mode, 2'd0, active_enable, update_busy};
        WORD_LANE_STATUS: read_value = {16'd0, am_lock, block_lock};
        WORD_PORT_STATUS: read_value = {24'd0, aligned};
        default:          read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    hrdata <= read_value;
  end

endmodule
