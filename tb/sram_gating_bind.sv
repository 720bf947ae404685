// Macro clocks against chip enables, bound into every SRAM macro
`timescale 1ns / 1ps

package sram_gating_pkg;
  localparam int MAX_MESSAGES = 20;

  int     macros = 0;
  longint edges = 0;
  longint enabled_edges = 0;
  int     misses = 0;
  string  first_miss = "";
  longint enabled_by_macro [string];

  function automatic void report_miss(string text);
    misses++;
    if (first_miss == "")
      first_miss = text;
    if (misses <= MAX_MESSAGES)
      $display("sram_gating miss: %s", text);
  endfunction
endpackage

// One probe sits in each macro. We count the macro clock's rises from one
// falling edge of core_clk to the next, so a rise that the clock tree moves
// early or late, or that lands in the same time step as core_clk, still falls
// in its own period. The chip enable and scan_en are read at the falling edge
// before, since they hold from there to the rising edge where the gate's
// latch closes. Periods before the first release of core_rst_n are not
// judged, because a two-state simulator starts the registers and the gate's
// latch at random values.
module sram_gating_probe (
  input wire macro_clk,
  input wire chip_enable
);
  import sram_gating_pkg::*;

  wire core_clk = willemite_cls_tb.core_clk;
  wire core_rst_n = willemite_cls_tb.core_rst_n;
  wire scan_en = willemite_cls_tb.scan_en;

  string name;
  int    rises = 0;
  bit    unknown_clock = 1'b0;
  logic  last_clk;
  logic  enable_held = 1'bx;
  logic  scan_held = 1'bx;
  logic  reset_held = 1'b0;
  bit    released = 1'b0;
  real   edge_time = 0.0;

  // path below the DUT, without the probe
  function automatic string macro_name(string path);
    int last_dot = path.len();
    int start = 0;
    string prefix = "willemite_cls_tb.dut.";
    for (int index = 0; index < path.len(); index++)
      if (path[index] == ".")
        last_dot = index;
    if (path.substr(0, prefix.len() - 1) == prefix)
      start = prefix.len();
    return path.substr(start, last_dot - 1);
  endfunction

  initial begin
    name = macro_name($sformatf("%m"));
    macros++;
    enabled_by_macro[name] = 0;
  end

  // A rise from anything but 0 is not counted and makes the period unknown.
  always @(macro_clk) begin
    if (macro_clk === 1'b1) begin
      if (last_clk === 1'b0)
        rises++;
      else
        unknown_clock = 1'b1;
    end else if (macro_clk !== 1'b0) begin
      unknown_clock = 1'b1;
    end
    last_clk = macro_clk;
  end

  always @(posedge core_clk)
    edge_time = $realtime;

  // close the period, then hold what the next rising edge will see
  always @(negedge core_clk) begin
    string where;
    where = $sformatf("%s cycle %0d (%0.3f ns)", name, willemite_cls_tb.cycle, edge_time);
    if (!released) begin
      released = core_rst_n === 1'b1;
    end else if ($isunknown({enable_held, scan_held}) || unknown_clock) begin
      if (reset_held === 1'b1)
        report_miss($sformatf("%s: unknown %s", where, unknown_clock ? "macro clock" : "chip enable or scan_en"));
    end else begin
      edges++;
      if (enable_held) begin
        enabled_edges++;
        enabled_by_macro[name]++;
      end
      if (rises > 1)
        report_miss($sformatf("%s: clock rose %0d times", where, rises));
      else if (enable_held && rises == 0)
        report_miss($sformatf("%s: clock stayed low with the chip enable high", where));
      else if (!enable_held && !scan_held && rises == 1)
        report_miss($sformatf("%s: clock rose with the chip enable low", where));
    end

    enable_held = chip_enable;
    scan_held = scan_en;
    reset_held = core_rst_n;
    rises = 0;
    unknown_clock = 1'b0;
  end
endmodule

// Summary at the end of the run. +sram_macros=N sets the number of macros
// that must be bound and each be enabled at least once, and
// +gating_check=NAME the check's name.
module sram_gating_summary;
  import sram_gating_pkg::*;

  final begin
    string check = "sram_gating";
    string idle = "";
    string figure;
    int expected = 0;
    int bench_errors = willemite_cls_tb.errors;
    bit failed;

    void'($value$plusargs("gating_check=%s", check));
    void'($value$plusargs("sram_macros=%d", expected));
    foreach (enabled_by_macro[macro]) begin
      $display("sram_gating: %s enabled at %0d edges", macro, enabled_by_macro[macro]);
      if (enabled_by_macro[macro] == 0)
        idle = idle == "" ? macro : {idle, ", ", macro};
    end

    figure = $sformatf("%0d macros, %0d edges checked (%0d with the chip enable high), %0d misses", macros, edges,
                       enabled_edges, misses);
    failed = 1'b1;
    if (macros == 0)
      figure = "no SRAM macro bound";
    else if (expected > 0 && macros != expected)
      figure = $sformatf("%0d macros bound, %0d expected", macros, expected);
    else if (edges == 0)
      figure = $sformatf("%0d macros, no edges checked", macros);
    else if (misses > 0)
      figure = {figure, ", first ", first_miss};
    else if (expected > 0 && idle != "")
      figure = {figure, ", never enabled: ", idle};
    else if (bench_errors != 0 || !willemite_cls_tb.finished)
      figure = {figure, $sformatf(", but the bench did not pass (%0d errors)", bench_errors)};
    else
      failed = 1'b0;

    $display("%s  %s", check, figure);
    if (failed)
      $fatal(1);
  end
endmodule

bind fakeram7_64x256 sram_gating_probe u_gating_probe (.macro_clk(clk), .chip_enable(ce_in));
bind fakeram_256x64 sram_gating_probe u_gating_probe (.macro_clk(clk), .chip_enable(ce_in));
bind fakeram7_256x32 sram_gating_probe u_gating_probe (.macro_clk(clk), .chip_enable(ce_in));
bind willemite_cls sram_gating_summary u_gating_summary ();
