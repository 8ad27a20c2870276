module igr_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1fs;

  int  errors;
  int  transfers;
  bit  busy;
  bit  trace;

  initial trace = $test$plusargs("trace_bus");

  initial begin
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hburst    = 3'b000;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
    hwdata    = '0;
  end

  // interconnect: the data phase of an unselected or idle transfer is
  // answered by a default slave, so hready is high while the slave is in reset
  logic data_phase_dut;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) data_phase_dut <= 1'b0;
    else if (hready) data_phase_dut <= hsel && htrans[1];
  end

  assign hready = data_phase_dut ? hreadyout : 1'b1;

  // slave in reset
  bit hresetn_seen;
  bit reset_acted;

  // judged from the edge after the first one in reset
  always @(posedge hclk) begin
    if (!hresetn) reset_acted <= 1'b1;
    if (reset_acted && !hresetn && hreadyout) begin
      if (errors < 10) $display("%0t ns AHB ERROR hreadyout high in reset", $realtime);
      errors++;
    end
    if (reset_acted && hresetn && !hresetn_seen && hreadyout) begin
      if (errors < 10) $display("%0t ns AHB ERROR hreadyout high at the first edge after reset", $realtime);
      errors++;
    end
    hresetn_seen <= hresetn;
    if (reset_acted && data_phase_dut && hreadyout && hresp) begin
      if (errors < 10) $display("%0t ns AHB ERROR hresp not OKAY", $realtime);
      errors++;
    end
  end

  task automatic acquire();
    while (busy) @(posedge hclk);
    busy = 1'b1;
  endtask

  // one transfer, address phase driven at once
  task automatic transfer(input logic is_write, input logic [11:0] addr,
                          input logic [31:0] wdata, output logic [31:0] rdata);
    hsel   <= 1'b1;
    haddr  <= addr;
    htrans <= 2'b10;
    hwrite <= is_write;
    @(posedge hclk);
    while (!hready) @(posedge hclk);
    // drive away from the edge: a process resumed by the edge runs ahead of the flops
    #0.5;
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= is_write ? wdata : 32'hDEAD_BEEF;
    @(posedge hclk);
    while (!hready) @(posedge hclk);
    rdata = hrdata;
    transfers++;
    if (trace) $display("%0t ns bus %s %03x %08x", $realtime, is_write ? "write" : "read ", addr, is_write ? wdata : rdata);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    acquire();
    @(posedge hclk);
    #0.5;
    transfer(1'b1, addr, wdata, unused);
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    acquire();
    @(posedge hclk);
    #0.5;
    transfer(1'b0, addr, '0, rdata);
    busy = 1'b0;
  endtask

  // back-to-back reads, each address phase under the data phase before it
  task automatic read_list(input logic [11:0] addr [$], output logic [31:0] rdata [$]);
    rdata.delete();
    if (addr.size() == 0) return;
    acquire();
    @(posedge hclk);
    #0.5;
    hsel   <= 1'b1;
    haddr  <= addr[0];
    htrans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    while (!hready) @(posedge hclk);
    for (int k = 0; k < addr.size(); k++) begin
      #0.5;
      if (k + 1 < addr.size()) begin
        haddr <= addr[k + 1];
      end else begin
        hsel   <= 1'b0;
        htrans <= 2'b00;
      end
      hwdata <= 32'hDEAD_BEEF;
      @(posedge hclk);
      while (!hready) @(posedge hclk);
      rdata.push_back(hrdata);
      transfers++;
      if (trace) $display("%0t ns bus read  %03x %08x", $realtime, addr[k], hrdata);
    end
    busy = 1'b0;
  endtask

  // a transfer whose address phase is the first cycle after hresetn rises
  task automatic first_after_reset(input logic is_write, input logic [11:0] addr,
                                   input logic [31:0] wdata, output logic [31:0] rdata);
    acquire();
    wait (!hresetn);
    wait (hresetn);
    transfer(is_write, addr, wdata, rdata);
    busy = 1'b0;
  endtask

endmodule
