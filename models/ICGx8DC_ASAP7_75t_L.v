// Simulation model of the kit's strong integrated clock gate, which drives
// an SRAM clock pin: a latch open while the clock is low, then an AND with
// the clock
module ICGx8DC_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
