// Enabled core_clk cycles of every SRAM macro, bound into the testbench's run
module sram_activity (
  input logic core_clk,
  input logic core_rst_n,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;

  // Cycles are counted at core_clk, not at the macro's own clock pin,
  // because with the clock gates in the macro sees only its enabled edges.
  always @(posedge core_clk)
    if (core_rst_n === 1'b1) begin
      cycles++;
      if (enable === 1'b1)
        enabled++;
      else if (enable !== 1'b0)
        unknown++;
    end

  final
    $display("sram_activity %m enabled %0d unknown %0d cycles %0d", enabled, unknown, cycles);

endmodule

bind fakeram7_64x256 sram_activity u_activity (
  .core_clk  (willemite_cls_tb.core_clk),
  .core_rst_n(willemite_cls_tb.core_rst_n),
  .enable    (ce_in)
);

bind fakeram_256x64 sram_activity u_activity (
  .core_clk  (willemite_cls_tb.core_clk),
  .core_rst_n(willemite_cls_tb.core_rst_n),
  .enable    (ce_in)
);

bind fakeram7_256x32 sram_activity u_activity (
  .core_clk  (willemite_cls_tb.core_clk),
  .core_rst_n(willemite_cls_tb.core_rst_n),
  .enable    (ce_in)
);
