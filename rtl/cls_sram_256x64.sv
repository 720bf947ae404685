// Parse-graph memory
`ifndef CLS_SRAM_CLOCK_GATES
`define CLS_SRAM_CLOCK_GATES 0
`endif

module cls_sram_256x64 (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro samples its pins only at an edge with its enable high, so
  // gating its clock with that same registered enable changes nothing but
  // the clock power, which the macro draws at every edge it sees.
  if (`CLS_SRAM_CLOCK_GATES) begin : g_clock_gate
    cls_sram_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (macro_clk)
    );
  end else begin : g_free_clock
    assign macro_clk = clk;
  end

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
