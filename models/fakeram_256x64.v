// Simulation model of the fakeram_256x64 memory: one port, read data registered on the
// rising edge, old contents read during a write, output held while disabled
module fakeram_256x64 (
  output reg  [64-1:0] rd_out,
  input  wire [8-1:0] addr_in,
  input  wire          we_in,
  input  wire [64-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [64-1:0] memory [0:256-1];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
