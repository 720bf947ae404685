// Clock gate of an SRAM macro, with the drive for the macro's clock pin
module cls_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
