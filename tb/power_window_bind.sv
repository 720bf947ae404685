// Per-cycle traffic trace of the workload run, for the power window
`timescale 1ns / 1ps
module power_window_trace (
  input logic core_clk,
  input logic core_rst_n,
  input logic stream_valid,
  input logic stream_ready,
  input logic stream_last,
  input logic result_valid,
  input logic result_ready,
  input logic axil_busy
);

  int     file = 0;
  longint cycles = 0;
  bit     packet_start = 1'b1;
  bit     beat;
  bit     first_beat;
  bit     result;

  initial begin
    string path;
    if (!$value$plusargs("power_window_trace=%s", path))
      path = "power_window_trace.txt";
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "power_window_trace: cannot write %s", path);
    $fdisplay(file, "cycle time_ns beat first_beat result axil");
  end

  // Cycles count from the first core_clk edge with the reset released. A
  // handshake is taken at the edge that ends it, as the bench counts beats.
  always @(posedge core_clk)
    if (core_rst_n === 1'b1) begin
      cycles++;
      beat = stream_valid === 1'b1 && stream_ready === 1'b1;
      first_beat = beat && packet_start;
      if (beat)
        packet_start = stream_last === 1'b1;
      result = result_valid === 1'b1 && result_ready === 1'b1;
      $fdisplay(file, "%0d %0.3f %0d %0d %0d %0d", cycles, $realtime, beat, first_beat, result, axil_busy !== 1'b0);
    end
    else begin
      cycles = 0;
      packet_start = 1'b1;
    end

  final
    $fclose(file);

endmodule

// Any valid on an AXI4-Lite channel counts as a transfer in that cycle.
bind willemite_cls_tb power_window_trace u_power_window (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .stream_valid(s_axis_tvalid),
  .stream_ready(s_axis_tready),
  .stream_last (s_axis_tlast),
  .result_valid(result_valid),
  .result_ready(result_ready),
  .axil_busy   (s_axil_awvalid | s_axil_wvalid | s_axil_bvalid | s_axil_arvalid | s_axil_rvalid)
);
