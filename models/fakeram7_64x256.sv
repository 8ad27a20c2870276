module fakeram7_64x256 (
  input  logic         clk,
  output logic [255:0] rd_out,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in
);

  logic [255:0] memory [64];

  // one port, a write leaves the read data as it was
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
