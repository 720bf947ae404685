// Simulation model of the fakeram7_64x256 memory: one port, read data registered on the
// rising edge, old contents read during a write, output held while disabled
module fakeram7_64x256 (
  output reg  [256-1:0] rd_out,
  input  wire [6-1:0] addr_in,
  input  wire          we_in,
  input  wire [256-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [256-1:0] memory [0:64-1];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
