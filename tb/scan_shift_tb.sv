// Scan shift through every chain of the willemite_cls netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;
  localparam int MAX_MESSAGES = 5;

  // Both clock ports run together at 100 MHz in shift mode.
  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  willemite_cls dut (
    .core_clk      (clock),
    .axil_clk      (clock),
    .core_rst_n    (1'b1),
    .axil_rst_n    (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .result_data   (),
    .result_valid  (),
    .result_ready  (1'b0),
    .s_axil_awaddr ('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  ('0),
    .s_axil_wstrb  ('0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_araddr ('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  length [CHAINS];
  int  arrival [CHAINS];
  int  errors [CHAINS];
  bit  pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int  cycles;
  int  failed;
  string lengths;

  // expected lengths from the stitching report, +length0=N and so on
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift  no length for chain %0d", chain);
        $fatal(1);
      end
      cycles = length[chain] + CHECKED_BITS > cycles ? length[chain] + CHECKED_BITS : cycles;
      arrival[chain] = -1;
      errors[chain] = 0;
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
  end

  // Data goes in a quarter period before each rising edge and is read a
  // quarter period after it. The flops start unknown, so a chain's output
  // turns known on the edge that brings the first bit through all of it.
  initial begin
    #(PERIOD / 4);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, edge_count);
      end
      #(PERIOD / 4) clock = 1'b0;
      #(PERIOD / 4);
    end
    report();
  end

  task automatic check(int chain, int edge_count);
    logic expected;
    logic seen = scan_out[chain];
    if (arrival[chain] < 0) begin
      if ($isunknown(seen)) return;
      arrival[chain] = edge_count;
    end
    if (edge_count - arrival[chain] >= CHECKED_BITS) return;

    // every flop inverts, as SDFH has only QN
    expected = edge_count < length[chain] ? 1'bx : pattern[chain][edge_count - length[chain]] ^ length[chain][0];
    if (seen !== expected) begin
      if (errors[chain] < MAX_MESSAGES) begin
        $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, seen, expected);
      end
      errors[chain]++;
    end
  endtask

  task automatic report();
    failed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] < 0) begin
        $display("chain %0d: scan_out stays unknown after %0d edges, expected length %0d", chain, cycles, length[chain]);
        failed++;
      end else if (arrival[chain] != length[chain] || errors[chain] > 0) begin
        $display("chain %0d: length %0d, expected %0d, %0d of %0d bits wrong", chain, arrival[chain], length[chain],
                 errors[chain], CHECKED_BITS);
        failed++;
      end else begin
        $display("chain %0d: length %0d, %0d bits through", chain, arrival[chain], CHECKED_BITS);
      end
      lengths = {lengths, $sformatf(" %0d", arrival[chain])};
    end
    if (failed > 0) begin
      $display("scan_shift  %0d of %0d chains fail, lengths%s", failed, CHAINS, lengths);
      $fatal(1);
    end
    $display("scan_shift  %0d chains, lengths%s, %0d bits each", CHAINS, lengths, CHECKED_BITS);
    $finish;
  endtask
endmodule
